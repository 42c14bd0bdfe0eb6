Run 26: release 1.0.3, the Metal3 minimum-area markers of the merged top
========================================================================

Both full-deck runs of run 25 on the merged top printed ``Rule M3.d: 6
error(s)`` (minimum Metal3 area, 0.144 um2) at six via pads about 2.3 um inside
the west edges of ``u_part1`` and ``u_part3``. Sign-off did not count them,
and the partition's own run of the same rules showed none. This run traces
them, adds the checks that would have caught them, and rebuilds the release.

Trace
-----

Each marker is a lone 0.29 x 0.21 um Metal3 pad in sign-off's drc input for
the top (``drc/checked.gds``), which takes the partitions as black boxes but
keeps their shapes near each edge so that spacing to them is checked. All six
pads belong to the partition, not to the top. They are the same three via
landings in every copy, because the partition is one GDS cell placed four
times without rotation (``u_part0`` to ``u_part3`` at x = 15.36, 1,165.36,
2,315.36 and 3,465.36 um).

==================  ========  ========  ================================  ============
pad in the          via       net       Metal3 it sits on                 merged area,
partition (um)                          (partition's DEF, um)             um2
==================  ========  ========  ================================  ============
(2.40, 1,173.06)    Via3_XY   net30482  up to y = 1,174.32, east to 7.20  1.281
(2.40, 1,217.58)    Via3_XY   net25843  east to x = 7.20                  1.024
(2.40, 1,249.08)    Via2_YX   net30478  east to x = 6.72                  0.925
==================  ========  ========  ================================  ============

The pads start 2.255 um inside the partition's west edge and the wires they
sit on start at 2.300 um. In ``checked.gds`` the band kept at ``u_part0`` and
``u_part2`` holds shapes that start up to 2.300 um in, so pad and wire are
kept together (0.913 to 1.272 um2, no marker). At ``u_part1`` and ``u_part3``
it holds shapes up to 2.255 um in, so the pads are kept alone (0.058 to 0.061
um2), and the deck marks them. The partitions' offsets against the top's
Metal3 grid and the router's pin access play no part: the top draws no shape
there. The markers are sign-off's view of the layout, not the layout.

.. image:: pictures/m3d_pad_merged_26.png
   :width: 600

The pad at (1,167.76, 1,449.0) um in the merged GDS: Metal3 (blue), Via3
(orange) and Metal4 (red). The pad sits on its Metal3 wire.

.. image:: pictures/m3d_pad_checked_26.png
   :width: 600

The same window of ``checked.gds``: the wire is gone and the pad stands alone.

No metal change of the top can reach the pads, and the partition's GDS holds
no fault, so the release's layout is release 1.0.2's. No line of the frozen
flow draws a faulty shape: the pads are the partition router's ordinary via
landings, and the next full build takes no fix for them. The item stays in
``signoff/pending`` under ``drc-markers`` with a ``tool:`` reason, and the
kit's full deck on the merged GDS stands in (below).

Checks added
------------

``make drc-markers`` now reads all ten report files of the ECO's sign-off drc
(main and extra rules) and fails on any marker outside a kit memory. Its cases
are a marker in the strip, run 25's extra-rule report with the six markers
(``tests/cases/drc_markers_run25_extra5.lyrdb``), and the kit's full deck on a
lone ``sg13g2_inv_1`` (nine fill and metal markers), each of which it rejects.

``make drc-merged`` runs the kit's own runner (main rules, density and extra
rules) in deep mode on the merged GDS as the flow streams it, partitions and
memories included, and applies the same marker check. A deep run reports each
marker in the cell where it lies, so the check places markers of a memory's
cell inside that memory and holds markers of the partition's cell to the
memory outlines in partition coordinates. Its first run read them as top
coordinates and failed on all 2,560 memory pin markers (ca82def fixed it).

Run
---

``make -j3 signoff`` on ede9e64 in a clone whose build folder is a copy of run
25's (``/var/cache`` on the same machine), 15:03 to 16:49 UTC. Stages whose
input digests were unchanged were reused: the whole partition flow and the
top's flow to its final database. The ECO stage reran, since
``eco/fdlm_metal.py`` changed (its summary and its figures as constants), and
wrote the same database (equal SHA-256) and a GDS equal to run 25's apart from
its time stamps. The three sign-off runs ran again. The two marker checks and
the verdicts were then run again on ca82def (17:24), whose only change is the
marker script. CI did not run on these commits in this session.

================================  ==============================================
item                              run 26
================================  ==============================================
``fdlm_part`` (``--record``)      SIGNOFF PASS, 28 passed; setup +0.068 ns, hold
                                  +0.051 ns, static drop 0.601%, 26.82 mW
``fdlm`` (the ECO's start)        SIGNOFF PASS, 29 passed; drop 0.605%
``fdlm_eco`` (``--record``)       SIGNOFF PASS, 30 passed; setup +0.170 ns, hold
                                  +0.111 ns, drop 0.657%; frozen 20 of 20, goals
                                  11 of 11; drc 3 of 3 in 2,384 s
extra rules, ``fdlm_eco``         ``Rule M3.d: 6 error(s)``, no other rule
kit's full deck, merged GDS       ``Rule M3.d: 0 error(s)``, 292 extra rules at
                                  0; only ``metal1_pin_Offgrid`` (2,560, each
                                  inside a kit memory); 5,111 s at four decks
project checks (seven)            pass, with run 25's figures
``drc-markers``                   FAIL, 6 M3.d markers (listed, ``tool:``)
``drc-merged``                    PASS
verdicts                          1 of 12 runs did not pass (``drc-markers``)
================================  ==============================================

Static drop and timing are unchanged from run 25, since the layout is the
same: at the top, VSS 0.657% after the ECO against 0.605% before it, setup
+0.170 ns and hold +0.111 ns both before and after.

Outputs are in ``runs/26/``: the drc lines, the ECO's sign-off checks and the
verdicts. ``make handoff`` then built the package from the ECO's database in
the same clone.
