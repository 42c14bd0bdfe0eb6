Tapeout checklist on run 13's partition and run 15's top
========================================================

The checklist reports of ``scripts/checklist.mk`` were run on the final
databases and GDS of run 13's partition (RTL d32d073, build commit 8f2991a)
and run 15's top (flow commit 8d29323), whose merged GDS holds the four
partitions. The scripts are those added with this record. Antenna and the
kit's own density rules are sign-off's, and come from the whole sign-off runs
of runs 13 and 15.

======================= ================================================== ==========
report                  command                                            verdict
======================= ================================================== ==========
fill                    ``make checklist-fill``                            pass
spare cells             ``make checklist-spares``                          top fails
decap                   ``make checklist-decap``                           both fail
bad inputs              ``make checklist-cases``                           pass
======================= ================================================== ==========

Antenna
-------

``signoff`` check antenna, item ``nets``:

============ ======== ==========================================================
level        run      result
============ ======== ==========================================================
fdlm_part    13       1 net over the rule: lane_inputs[33], ratio 207.86 against
                      200, Metal2
fdlm         15       3 nets: u_cfg.rdata_q[56] (721.91, Metal3),
                      net6997 (798.99, Metal3), u_link_rx.send_data_q[39]
                      (213.51, Metal4)
============ ======== ==========================================================

The top's run notes that the inputs of fdlm_part were not checked, for want
of ANTENNAGATEAREA in the partition's LEF.

Fill
----

The kit's density rules on each level's GDS are judged by the ``signoff``
check drc. In run 13 the partition fails items ``rule/M2.j``,
``rule/M3.j`` and ``rule/TM2.c`` (global density) and passes every window
rule. Run 15 left drc out, so the kit's deck has not judged the merged GDS.

``scripts/density_gradient.py`` gives the figures. Density is drawing plus
fill less slits, as the kit's deck counts it. Windows are 800 um stepped by
400 um (rules MFil.h and MFil.k, SG13G2 Layout Rules, section 5.18), with a
window flush with the upper and right edges. The regions of the top are each
partition's placement and the strip below them. The strip is 275.94 um high,
so its windows are 800 x 275.94 um. A region passes when its windows meet the
window rules (25 to 75% on Metal1 to Metal5) and the project's gradient bound
of 20 points between neighbouring windows. The four partitions give the same
figures but for TopMetal2, which the top fills over them.

Density in percent, whole area and lowest to highest window:

========== ================= ================= ================= =================
layer      fdlm_part GDS     top GDS           each partition    strip
                                               in the top
========== ================= ================= ================= =================
Metal1     40.72 (40.4-41.7) 40.95 (39.8-42.0) 40.91 (40.4-41.8) 42.43 (41.4-43.5)
Metal2     28.47 (25.5-32.0) 31.08 (25.3-36.0) 28.63 (25.5-32.4) 45.59 (33.8-56.5)
Metal3     30.38 (27.9-33.1) 31.72 (27.3-35.2) 30.58 (27.9-33.5) 38.04 (31.4-49.9)
Metal4     40.85 (37.6-45.6) 41.91 (36.9-47.1) 41.01 (37.6-46.0) 49.04 (43.9-54.3)
Metal5     54.36 (51.2-55.3) 52.12 (47.1-57.8) 54.56 (51.2-55.3) 40.36 (33.9-49.7)
TopMetal1  40.82 (40.1-41.8) 39.42 (38.3-41.8) 40.82 (40.1-41.8) 35.93 (35.5-36.6)
TopMetal2  none (the chip's) 40.78 (38.9-43.2) 40.70 to 41.26    41.18 (39.5-43.5)
========== ================= ================= ================= =================

Largest gradient between neighbouring windows, in points:

========== ============= ======== ================ ======
layer      fdlm_part GDS top GDS  each partition   strip
========== ============= ======== ================ ======
Metal1     0.85          1.47     0.85             1.38
Metal2     3.04          10.68    3.04             7.72
Metal3     2.54          7.85     2.54             6.08
Metal4     3.82          5.90     3.82             4.13
Metal5     2.73          7.42     2.73             5.56
TopMetal1  0.78          2.85     0.78             1.02
TopMetal2  none          3.80     0.06 to 1.17     3.83
========== ============= ======== ================ ======

Every window and gradient passes. The global density of Metal2 and Metal3 is
under the 35% of rules M2.j and M3.j on the partition, as its sign-off run
says, and also on the whole merged GDS (31.08% and 31.72%), which no
sign-off run has judged yet. The steepest step of the whole top lies on
Metal2 between the lowest row of windows, which holds the strip, and the row
above it.

Spare cells
-----------

``scripts/spare_cells.tcl`` counts the spare cells against every instance
but decap, fill and antenna cells, checks that each set is whole and that
every input of a spare is tied off (one driver, a tie cell, and no cell but
spares on the net), and measures every standard cell's centre to the centre
of its nearest spare group. Macros and partitions are not measured.

================================= =================== ===================
figure                            fdlm_part           fdlm
================================= =================== ===================
instances                         61,117              10,351
spare cells                       700 (140 sets)      260 (52 sets)
groups                            70                  52
share (0.5 to 1.5%)               1.15%               2.51%, fails
inputs tied off                   1,120 of 1,120      416 of 416
cells measured                    60,413              10,087
farthest cell (150 um)            129.2 um            112.2 um
                                  (place24686)        (hold6630)
widest group, cell to its centre  43.2 um (spare_0_2) 16.9 um (spare_20_1)
================================= =================== ===================

The top's share is over its bound because ``flow/lib/spares.tcl`` places
at least one set in each tile of its grid, and the strip's rows make a
26 x 2 grid of 175.5 x 122.8 um tiles at the pitch of 180 um (placement log
of run 15). The rows are only 245.7 um high, so a single line of groups
along their middle would keep every cell within 150 um with about half the
groups.

Decap
-----

``scripts/decap_sites.tcl`` walks every row site by site. A site is free
when no logic cell, spare, antenna diode or macro covers it. Free sites that
hold no decap cell form runs between the other cells, and each run gets one
reason.

================================================ ============= =============
free sites                                       fdlm_part     fdlm
================================================ ============= =============
free after logic, spares, diodes and macros      280,222       469,780
with decap                                       226,483       446,508
                                                 (80.82%)      (95.05%)
runs narrower than sg13g2_decap_4 (4 sites)      41,192 sites  9,568 sites
                                                 (23,681 runs) (5,244 runs)
cleared for antenna repair after routing         12,480 (1,003 13,678 (810
                                                 runs)         runs)
bare sites (no cell)                             0             0
wide enough, no reason found                     67 (5 runs)   26 (2 runs)
================================================ ============= =============

Both levels fail, because ``flow/lib/antenna.tcl`` takes the decap cells out
within 12 um across and 4 um up and down of every gate of a net over the
antenna limit and puts back only fill cells after routing. A run is counted
there when it lies in such an area around a gate of a net that carries a
diode. The one run with no reason that was looked at (26 sites at
(485.76, 332.64) um in the partition) lies a row below two antenna diodes,
so these runs may be clearings around nets that the router mended without a
diode. The other six were not looked at.

The dense rows are measured by ``scripts/decap_rows.py`` on the GDS.
The reference document "Density Requirements at 28 nm" (the part on window
and step size) shows how a row of dense cells moves a stepped window's density
when the step nears the row height. The script therefore steps the 800 um
window by 3.774 um, about one row, over the whole layout and reads every
window that touches a band. Decap bands are runs of rows at least half decap,
macro edges are the rows just outside each macro's blockage (the memories in
a partition, the partitions in the top), and the pin row is five rows above
the south pins.

============ ====== ========== ================= ================= ================
level        bands  layer      densest band %    windows over the  largest one-step
                                                 bands %           change, points
============ ====== ========== ================= ================= ================
fdlm_part    22     Activ      45.41             35.88 to 42.00    0.209
                    GatPoly    34.36             19.29 to 22.66    0.117
                    Metal1     44.62             40.43 to 42.31    0.206
fdlm         7      Activ      41.80             38.37 to 40.85    0.202
                    GatPoly    34.64             20.39 to 26.83    0.130
                    Metal1     44.37             40.02 to 42.78    0.202
============ ====== ========== ================= ================= ================

Activ stays within 25 to 65% (AFil.g2 and AFil.g3, SG13G2 Layout Rules,
section 5.6) and Metal1 within 25 to 75% in every window over the bands. A
row of 3.78 um is under half a percent of an 800 um window, so even a full
row of decap cells moves the window by a fraction of a point. GatPoly has no
window rule, only the global minimum of 15% (GFil.g).

Bad inputs
----------

``make checklist-cases`` passed. Each case ended its log with a FAIL line
that names its own fault, and no database case shows a fault that the
unchanged database already has.

========================== ==============================================================
case                       closing line
========================== ==============================================================
fill_strip_thin            FAIL: windows under the window rule's minimum on strip Metal2
fill_block_dense           FAIL: windows over the window rule's maximum on east Metal3
fill_extra_placement       FAIL: ... 3 placements of block under checklist_case, 2 names
                           given
fill_no_strip              FAIL: ... no room below the placements of block for the strip
decap_rows_dense_activ     FAIL: windows over dense rows break the window rules on band_0
                           Activ, memory_south Activ, pins_south Activ
decap_rows_no_pin_row      FAIL: ... names no pin row
decap_rows_outside         FAIL: ... band pins_south reaches outside the extent
spare_corner_bare          FAIL ... 3313 cells farther than 150 um from every spare group
spare_input_open           FAIL ... 1 spare inputs are not tied off (spare_6_8_0_nand2_2/A,
                           open)
spare_share_doubled        FAIL ... spare share 2.26% outside 0.50% to 1.50%
spare_tied_to_logic        FAIL ... 1 spare inputs are not tied off
                           (spare_6_8_0_inv_2/A, driven by _082040_)
decap_hole                 FAIL ... 42 free sites in runs with bare sites hold no decap
decap_pins_moved           FAIL ... no pin on the south edge of fdlm_part
========================== ==============================================================

The clean controls passed: the two-block layout with its strip, the clean
rows, and the spare report on run 13's partition.

Not checked
-----------

- The kit's density deck on run 15's merged GDS, which sign-off's drc left
  out. The figures above put Metal2 and Metal3 under the global 35% there.
- Antenna rules at the partitions' inputs in the top (no gate area in the
  partition's LEF).
- Density of Activ and GatPoly outside the dense rows, other than the
  whole-layout scan printed in the decap logs.
- The ECO stage that the flow now has (``flow/lib/eco.tcl``) was not in
  runs 13 and 15, so its cleared sites are not in these figures.
