Run 30: port skew, view timing against flat timing, scan order and spare cells
=============================================================================

Run 30 is a set of measurements on release 1.1's complete build (run 29) and
three partial partition builds, which decided the flow changes of 69de71a and
4dda54c. No build of those commits has reached routing, so none of their
sign-off figures exists yet. The partial builds ran from synthesis to the clock
tree stage at eight threads: one of 062ec06 (run 29's first start, with 520
spare cells), one of the scan change alone on top of b3ee6b4, and one of
5237935 with all of them.

Port skew after routing
-----------------------

Run 29's first start failed sign-off's partition port skew at 0.677 ns
(``u_regs.count_q[74]`` 2.967 ns against a mean of 2.29 ns). At the clock tree
stage, with placement parasitics, the same build has no register more than
0.5 ns from the mean: the register block's clock pins arrive 2.021 to
2.459 ns (release 1.1: 2.021 to 2.407 ns), and every unit's range lies within
0.47 ns. The spread comes later. On release 1.1's own database, the
registers' clock arrivals at the slow corner (``openroad`` with
``constraints/fdlm_part_func.sdc``, placement parasitics at the tree stage,
global-route parasitics at 5_1_grt and sign-off's slow SPEF at the end) are:

============ ================ ================ ================
unit         tree stage (ns)  global route     final, extracted
============ ================ ================ ================
u_hist       1.993 - 2.383    2.126 - 3.216    2.080 - 3.285
u_seq        1.999 - 2.346    2.145 - 3.343    2.074 - 3.359
u_lane[2]    1.998 - 2.341    2.254 - 2.952    2.196 - 2.981
u_state      2.014 - 2.290    2.116 - 2.970    1.996 - 2.898
u_regs       2.021 - 2.407    2.138 - 2.709    2.033 - 2.732
u_lane_sum   2.171 - 2.337    2.191 - 2.385    2.092 - 2.318
============ ================ ================ ================

2,386 of the 7,462 clock pins come more than 0.1 ns later after routing than
at the tree stage, and 220 more than 0.5 ns. Global routing already shows the
spread, so a tree change can be judged there. The late ones are registers and
clock gates in the channels between the memories. The partition's four SRAMs
are bands 784 and 596 um wide (x = 168 to 952 um and 168 to 764 um) with
channels of 46 um (between ``u_seq.u_coef.u_sram`` and ``u_hist.u_hist.u_sram``)
and 66 um (between the two state banks). The tree builder joins sinks in a
channel to buffers on the other side of a memory and balances the wire as a
straight line across it, while the router takes it round the memory's end:

================================ ================ ============ ===========
clock net (release 1.1)           span, straight   routed (um)  load (pF)
                                  (um)                          tree/final
================================ ================ ============ ===========
``clknet_leaf_47_core_clk``       about 330        1,120        0.074/0.273
``clknet_1_1_0_core_clk``         about 220        722          0.051/0.173
================================ ================ ============ ===========

``clkbuf_leaf_47_core_clk`` at (581, 1497) drives the clock gate
``_163163_`` at (579, 1656), inside the 46 um channel, whose branch feeds
``u_hist.read_data_q``. That branch's registers arrive 0.75 ns later after
routing than at the tree stage. 0.45 ns of it is the heavier routed wire, and
0.29 ns is the clock-reach buffer that the repair after routing then puts in
front of the gate for its slew (``clkreach_330501``). Which channel registers
count as port registers depends on the placement, so 170 more spare cells
were enough to move ``u_regs.count_q`` into the late set.

The fix belongs in the tree plan: build each channel's sinks from a buffer at
the channel's open end, so that the tree builder's straight-line estimate is
true, or give the builder the routed length. Neither was tried in this run.
The partition's port-skew goal of 0.40 ns (``signoff/fdlm_part.toml``) stands
in ``signoff/pending`` with release 1.1's 0.433 ns.

The top's view-based timing against flat timing
------------------------------------------------

``write_timing_model`` writes the partition's setup and hold arcs without the
partition's 5% derates. The top's 5% cell derate does reach the view's
clock-to-output arcs, so outputs are timed as flat timing times them, but no
derate reaches a check arc, and every path into a partition reads 0.11 to
0.15 ns too good. The rest of the gap has two parts outside the views'
derates: flat timing's port budgets count from a register inside a partition
(``u_part1/u_direct.vm_q[20]``, 0.056 ns later than sign-off's
``u_link_tx.near_data_q[56]``), and the views' scalar check arcs are timed at
ideal input slews, while the scan inputs arrive at ``u_part3`` with about
0.30 ns of slew after 3.5 mm of strip wire.

Since 4dda54c, ``flow/fdlm_part/abstract.tcl`` times each input's worst setup
and hold path with the partition's own constraints after the view is written,
rewrites the check arcs with the derated figures, and stops (FLW 992) unless
the same paths timed without derates reproduce what ``write_timing_model``
wrote. Fed a fast view in place of a slow one, it stopped with ``the hold arc
of cfg_valid, rise edge, is 0.55809 ns in the view and 1.20006 ns timed``.
The table below is ``make boundary-timing`` (``scripts/boundary_timing.tcl``)
on run 29's top with its own views (before) and with views rewritten by the
new script from run 29's final partition (after), slow corner, functional
mode, slack in ns:

=============== ===================================== ====== ====== ====== ====== ====== ======
startpoint      endpoint                              top    top    flat   ref    derate model
                                                      before after
=============== ===================================== ====== ====== ====== ====== ====== ======
scan_in[13]     u_part3/cfg_wdata_q[26] SCD           0.349  0.226  0.040  -0.056 -0.131 -0.122
scan_in[12]     u_part3/cfg_wdata_q[3] SCD            0.407  0.280  0.130  -0.056 -0.133 -0.088
scan_in[14]     u_part3/iout_data_q[23] SCD           0.442  0.307  0.154  -0.056 -0.142 -0.091
scan_in[15]     u_part3/win_step_q[3] SCD             0.650  0.547  0.378  -0.056 -0.110 -0.107
u_part3 Q       scan_out[12]                          0.547  0.547  0.573  0.056  0.000  -0.029
u_part3 Q       scan_out[13]                          0.773  0.773  0.799  0.056  0.000  -0.029
scan_in[10]     u_part2/iout_data_q[23] SCD           1.164  1.028  0.824  -0.056 -0.144 -0.141
scan_in[9]      u_part2/cfg_wdata_q[26] SCD           1.238  1.115  0.906  -0.056 -0.132 -0.145
scan_in[8]      u_part2/cfg_wdata_q[3] SCD            1.275  1.147  0.967  -0.056 -0.135 -0.117
scan_in[6]      u_part1/iout_data_q[23] SCD           1.371  1.235  0.998  -0.056 -0.145 -0.171
=============== ===================================== ====== ====== ====== ====== ====== ======

The last three columns split the difference between the top before and flat
timing. The model column is what remains, so each row adds up by
construction. The rewritten views moved the top by 0.004 to 0.009 ns less than
the derate column predicts. Full reports: ``runs/30/boundary_before.rpt`` and
``runs/30/boundary_after.rpt``.

The residual after the fix is 0.150 to 0.237 ns on these paths, so the top's
setup margin cannot return to the flow's 0.1 ns. It is 0.35 ns (0.237 ns plus
0.1 ns), derived in ``flow/fdlm/config.mk``. The reference register and the
input slew remain. The first lies in the project's flat timing script, the
second in what the views can carry. Neither was changed.

Scan order by clock leaf
------------------------

Since 69de71a, the partition's four chains are stitched again after the clock
tree is built (``restitch_by_leaf`` in ``flow/lib/scan.tcl``, called from
``flow/lib/cts.tcl`` where ``SCAN_RESTITCH`` is 1). Registers are grouped by
the clock net at their clock pin, the leaves by their parent, and the parents
are walked in the stripes used at placement, then cut into four chains of
1,864 and 1,865 registers. A build of this change alone on b3ee6b4, at the
clock tree stage (``scripts/hold_buffers.tcl``; full tables in
``runs/30/hold_buffers_cts_*.txt``):

======================================== ============ ============
clock tree stage                         release 1.1  re-stitched
======================================== ============ ============
chain steps across clock leaves          6,244        1,586
hold buffers                             760          336
hold-buffer chains ending at SCD         488          25
setup WNS after the repair (ns)          +0.027       -0.008
hold WNS (ns)                            0.075        0.081
design area (um2)                        1,309,443    1,302,548
max-slew violators before routing        271          308
======================================== ============ ============

The 1,586 steps are close to the least possible, since the scan registers hang
on 1,588 leaves. Run 28's routed table (678 chains ending at SCD) has no
re-stitched counterpart yet. The floorplan check passes on the build's
placement. On the tree-stage database it fails as it does on release 1.1's,
because the tree's new cells are joined to the supplies only later in the flow.

Spare cells
-----------

Since 69de71a, each level's spare sets are counted for the level as a whole
(``spare_plan`` in ``flow/lib/spares.tcl``). A flop set holds a tie cell,
``sg13g2_sdfrbp_1`` and ``sg13g2_a21oi_1``. A gate set holds a tie cell,
``sg13g2_mux2_1``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_inv_2``.
Each set has exactly eight inputs on its tie cell. The share is taken of the
instance count expected at the end of the flow (``SPARE_GROWTH``, 1.09 in the
partition and 1.40 at the top, from run 29's counts). The top's own tie cells
are now shared, as the partition's are. ``make checklist-spares`` takes 0.8 to
1.2%. Release 1.1's partition fails it::

    spare_cells: 350 spare cells in 70 groups, 0.61% of the instances (bounds 0.80% to 1.20%)
    FAIL fdlm_part spare_cells: spare share 0.61% outside 0.80% to 1.20%

(release 1.1's script with the new bounds). The new script also rejects
release 1.1's sets, which are neither kind. No build has yet placed the new
spare cells through routing.

The three changes together
--------------------------

A clean clone of 5237935 ran ``make build/fdlm_part/stamps/cts.done`` and
``global_place.checked`` (eight threads, 14:35 to 14:43 UTC). Its logs::

    Ties: 4121 loads of 4121 sg13g2_tiehi cells now on 855 cells (groups of at most 8 loads, 40.0 um across); ...
    Spares: 568 cells in 70 groups against 52197 instances, a 7 x 10 grid of 158.7 x 179.2 um tiles and 0 more in its gaps
    Scan: 6245 hops between clock leaves on the chains as stitched at placement
    Scan: 1588 hops between clock leaves on the chains stitched by leaf
    [INFO RSZ-0032] Inserted 464 hold buffers.

The floorplan check of the global placement passes (four chains of 1,864 and
1,865 registers holding all 7,458 scan registers, 70 spare groups with every
cell within 150 um). ``scripts/spare_cells.tcl`` on the tree-stage database
counts 568 spare cells, 1.02% of its instances, in 71 flop sets and 71 gate
sets. The repair after the tree ends at setup WNS +0.037 ns and hold WNS
+0.081 ns with 464 hold buffers, 26 of them at a scan data input
(``runs/30/hold_buffers_cts_integrated.txt``). At the tree stage the
registers' clock arrivals spread from 1.971 to 2.537 ns (mean 2.263 ns). That
says nothing yet about the port skew after routing, which is where the spread
arises.

The same clone then placed the top (``make build/fdlm/stamps/place.done``,
14:47 to 14:57 UTC)::

    Ties: 2308 loads of 2308 sg13g2_tiehi cells now on 395 cells (groups of at most 8 loads, 40.0 um across); 1913 loads moved, 1913 cells removed
    Spares: 107 cells in 33 groups, one row 138.5 um apart

``scripts/spare_cells.tcl`` on its placement counts 8,434 instances and 107
spare cells (29 flop sets, 4 gate sets), 1.27%, so it fails there, as a
placement must: the tree and the repairs still add their buffers. Release
1.1's top grew from 10,322 instances at placement to 12,877 at the end. The
same growth, by ratio or by count, takes this top to 10,500 to 11,000
instances and its spares to 0.97 to 1.02%. That is an estimate until a build
reaches the end. At the top, whose 33 groups hold one set each, most groups
hold a flop set, and four of them a gate set.

The partition of the same clone was then routed globally
(``make build/fdlm_part/stamps/global_route.done``, 14:58 to 15:06 UTC; setup
WNS -0.505 ns after the repair, release 1.1 -0.361 ns; 116 more hold buffers).
Timed with global-route parasitics as above, its registers' clock arrivals
show the late channel branches again, and worse than release 1.1's:

================================== ================= =================
global route, slow corner          release 1.1       5237935
================================== ================= =================
mean clock arrival (ns)            2.394             2.462
clock pins over mean + 0.5 ns      78                521
of them ``u_regs.count_q``         0                 72
``u_regs`` range (ns)              2.138 - 2.709     2.129 - 3.093
================================== ================= =================

So this placement would very likely fail sign-off's port skew as run 29's
first start did, and the tree fix must come before a release build.

Not run
-------

No build of 69de71a or later has reached the partition's global routing, sign-off, flat
timing or ``make sim-scan``. The tree change for the port skew was not tried.
The typical view and the tree-stage views were not written through the new
abstract script. Only the ten worst boundary paths were split by cause.
