Top rebuilt from its clock tree, balanced to the partition's port registers
==========================================================================

Run 23 rebuilds the top from its clock tree on run 22's partition. The build
folder is a copy of run 22's; ``make top-final`` at commit 0d1a014 kept every
stage whose inputs were unchanged by their digests: the whole partition, whose
final database and GDS are run 22's, and the top's synthesis, floorplan and
placement, whose early views came out byte for byte the same. The partition's
six view sessions ran again, since ``flow/fdlm_part/abstract.tcl`` changed, and
the top reran from its clock tree to its GDS (about 70 minutes at eight
threads).

Cause
-----

In run 22 the top's registers were clocked 0.49 to 1.04 ns after the
partitions' registers that they meet across the boundary
(``scripts/boundary_skew.tcl``), and flat timing missed hold by 0.093 ns on 64
port paths into ``u_link_rx``, whose budgets count from the mean clock arrival
over every register of the flat design. The tree builder balances a macro's
clock pin to the late clock-tree path of its Liberty view, and
``write_timing_model`` takes that from the latest sink, a memory. The top was
built on the clock-tree views, whose placement parasitics also put the
partition's sinks later than its extraction does:

============================================ ============= =============
partition core_clk arrival, slow corner (ns)  clock tree    final
============================================ ============= =============
every sink, min / max / mean                 1.693 / 2.191 1.459 / 2.303
                                             / 1.992       / 1.697
port registers (297), min / max / mean       1.750 / 2.096 1.511 / 1.740
                                             / 2.010       / 1.619
max_clock_tree_path of the view, rise / fall 2.191 / 2.202 2.303 / 2.366
============================================ ============= =============

Fix
---

The abstract writes the arrival of every sink and of the port registers (the
fan-out of the data inputs and the fan-in of the data outputs) beside each view
(``fdlm_part_CORNER.tree``). The top's tree builder reads a copy of the early
views in which both clock-tree paths carry the port registers' mean from the
final views (``flow/lib/tree_view.tcl``), 1.619 ns at the slow corner in
place of 2.196 ns, so the top's clock tree waits for the routed partition. The
timing arcs of that copy are unchanged.

A refill after the top's repair (``flow/lib/refill.tcl``) takes out every fill
cell and fills the free runs again, capacitors first, so that fill cells of
different passes join into runs wide enough for a capacitor (run 22 had two
``sg13g2_fill_2`` side by side beside an antenna gate). In run 23 it replaced
7,354 fill cells and found no run to join, so no routing followed it. On run
22's repaired database it had placed one ``sg13g2_decap_4`` there and routed
it clean in 6 minutes.

Results
-------

=================================== ======================= =======================
figure                              run 22                  run 23
=================================== ======================= =======================
top registers at the tree, core_clk 3.904 to 4.537 ns       3.347 to 3.976 ns
(placement parasitics)
partition clock pins (same)         1.863 to 1.954 ns       1.863 to 1.954 ns
extracted after routing, slow       setup -0.387 ns, hold   setup +0.031 ns, hold
                                    -0.108 ns               +0.074 ns
repair after routing                145 hold, 52 slew       166 hold, 69 slew
                                    buffers, 2 antenna      buffers, 2 antenna
                                    rounds                  rounds (12 nets, then 1)
sign-off setup / hold               +0.026 / +0.104 ns      +0.171 / +0.111 ns
sign-off clock-pin slew (typ)       128 ps                  116.2 ps
port skew, core_clk (slow)          0.243 ns of 0.5         0.190 ns of 0.5
cell area                           314,617 um2             312,942 um2
power at the workload               126.3 mW                125.6 mW
static drop                         0.623%                  0.605% (VSS), 0.579% (VDD)
boundary skew, into partitions      -1.036 to -0.511 ns     -0.447 to +0.245 ns
boundary skew, out of partitions    +0.486 to +1.030 ns     -0.168 to +0.417 ns
worst crossing path, setup / hold   +0.401 / +0.465 ns      +0.015 / +0.663 ns
(slow corner, flat)
=================================== ======================= =======================

The boundary figures come from ``scripts/boundary_skew.tcl`` on sign-off's
netlists and extractions, each endpoint with its worst setup path. The
crossing path with the least setup slack is an input path into ``u_part3``:
with the registers balanced, the skew that gave such paths 0.4 ns more in run
22 is gone.

Sign-off
--------

``signoff run signoff/fdlm.toml --record -j 9`` (38 minutes), with the
partition's ``--release`` run of run 22 (SIGNOFF PASS, same GDS) in its
default folder::

    PASS  drc          3 of 3 items passed, 2268 s
            note: black boxes, not checked inside: fdlm_part (passed in build/signoff/fdlm_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: nothing fails under the pending row fdlm:drc in signoff 1.6d: remove the row if its fault is mended
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fdlm:record: remove the row
    SIGNOFF FAIL fdlm (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The release runs followed at commit 5f46992, with those rows removed:
``signoff run signoff/fdlm.toml --release -j 9`` (48 minutes, 9.9 GB at most in
one process) and a second ``signoff run signoff/fdlm_part.toml --record -j 5``
on run 22's partition (47 minutes), run side by side::

    PASS  drc          3 of 3 items passed, 2885 s
            note: black boxes, not checked inside: fdlm_part (passed in build/signoff/fdlm_part/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdlm: 31 passed; not applicable: frozen, rebuilt, faults

    SIGNOFF PASS fdlm_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's figures equal those that run 22 recorded.

The 14,336 off-grid pin markers of run 22 lay inside the kit's memories within
the partitions. This time ``signoff`` took the partition as a black box signed
off by its own run, so the memories were not read, and the main rules found
nothing on the merged GDS. The rows for drc and the record are removed.
``[decks] extra_rules = false`` in ``signoff/fdlm.toml`` leaves out the kit's
extra rules, as a release of this size does.

Project checks
--------------

==================== ========================================================
check                run 23
==================== ========================================================
checklist-spares     pass: top 165 (1.26%) in 33 groups, farthest cell
                     141.3 um; partition as run 22
checklist-decap      pass at both levels: the top's free sites all hold decap
                     but 11,024 in runs narrower than ``sg13g2_decap_4``
checklist-fill       pass: gradient within 20 points on 7 layers, and the
                     windows of the top's five regions within the rules
sim-scan             pass: all 4 chains of the partition, all 19 of the top
sim-reset            pass at both levels
flat-timing          pass: slow setup +0.015 ns (``scan_in[12]`` into
                     ``u_part3``), fast hold +0.053 ns (inside the
                     partitions); boundary hold +0.663 ns slow and +0.177 ns
                     fast; the 64 port paths into ``u_link_rx`` that missed
                     hold in run 22 now pass
clock-skew           pass: partition 0.797 ns with its memories, top core_clk
                     0.551 ns (3.133 to 3.684 ns), flat 0.984 ns; crossing
                     paths as in the table above
==================== ========================================================

What was not checked
--------------------

The view sessions now time the partition before they write the view. That
moved every clock-to-output arc of the final views 0.041 to 0.046 ns later
than run 22's, with setup and hold arcs unchanged: ``write_timing_model``
gives the later figures whenever the database was timed before it (a
``report_worst_slack`` before the call gives the same), and the earlier ones
when it is the first timing command. Against the partition's own path to
``cfg_ack`` at 1 fF, the later figure is about 0.03 ns late in hold, so the
top's hold on paths out of the partitions reads about that much better than
it is. Flat timing reads no view and is the check on those paths. The top
was repaired and signed off on the later views.
