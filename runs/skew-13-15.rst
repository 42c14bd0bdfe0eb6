Clock skew across the partition boundary on runs 13 and 15
==========================================================

The flat skew of 0.790 ns that ``make clock-skew`` gives on run 13's partition
and run 15's top spans every register of both levels, so it mixes the
partition's own tree with the boundary. ``scripts/boundary_skew.tcl``, now the
last step of ``make clock-skew``, times the flat design instead. It reads both
sign-off netlists and slow-corner extractions, the partition's once for each of
the four copies, with the functional constraints and the mode pins held. Each
path that starts outside a partition and ends inside it (in), or the other way
(out), counts with its endpoint's worst setup path. Its skew is the capture
register's clock arrival less the launch register's, each taken midway between
early and late as the insertion figures of ``scripts/clock_skew.tcl`` are, so
the skew leaves out the 5% derates that the slacks include.

Figures
-------

Run 13's partition in run 15's top, slow corner, functional mode, times in ns:

========= ==== ====== ========= ========== ========== ========== ======= =======
partition dir  check  endpoints skew min   skew max   skew mean  setup   hold
========= ==== ====== ========= ========== ========== ========== ======= =======
u_part0   in   data   165       -0.492     -0.194     -0.409     1.370   1.182
u_part0   in   reset  3,428     -0.578     -0.107     -0.306     2.429   1.807
u_part0   out  data   146       0.194      0.394      0.343      2.566   0.522
u_part1   in   data   165       -0.536     -0.154     -0.445     0.777   1.338
u_part1   in   reset  3,428     -0.463     0.007      -0.191     2.575   1.662
u_part1   out  data   146       0.161      0.354      0.293      1.776   0.340
u_part2   in   data   165       -0.561     -0.336     -0.485     0.570   1.488
u_part2   in   reset  3,428     -0.656     -0.186     -0.384     2.367   1.879
u_part2   out  data   146       0.237      0.486      0.405      1.400   0.515
u_part3   in   data   165       -0.506     -0.215     -0.322     0.643   1.251
u_part3   in   reset  3,428     -0.553     -0.082     -0.280     1.455   2.684
u_part3   out  data   146       0.217      0.414      0.347      0.686   0.360
========= ==== ====== ========= ========== ========== ========== ======= =======

Reset rows are the recovery and removal checks from each partition's reset
synchronizer in the top. Seven inbound and four outbound endpoints run from or
to a top port and have no skew. No path crosses between clocks. The worst
setup (0.570 ns) and hold (0.340 ns) slacks are those of the boundary class of
``make flat-timing`` on the same data. The largest skews::

  u_part2  in   reset  -0.656  u_rst_dist_part2.sync_q[1]$_DFF_PN0_/CLK at 3.723 -> u_part2/u_direct.wu_next_q[44]$_DFFE_PN0P_/CLK at 3.067
  u_part2  in   data   -0.561  part_cfg_addr[20]$_DFFE_PP_/CLK at 3.718 -> u_part2/u_seq.coef_half$_DFFE_PN0P_/CLK at 3.157
  u_part2  out  data    0.486  u_part2/iout_valid$_DFF_PN0_/CLK at 3.236 -> u_link_tx.near_valid_q[2]$_DFF_PN0_/CLK at 3.722

The skew has one sign in each direction: the top's registers at the boundary
are late against the partition's. Over the data paths the 300 top registers of
each partition average 3.687 to 3.757 ns and the 297 partition registers 3.252
to 3.383 ns, a gap of 0.334 (u_part3) to 0.448 ns (u_part2). Measured from the
top's buffer that drives each partition's clock pin (1.265 to 1.505 ns), the
partition's port registers sit 1.875 to 1.987 ns in on average for each
partition, and 1.910 ns over all four.

Cause
-----

The top's tree balances its register tree against the partitions' clock pins.
The partition's slow view gives its clock pin a max_clock_tree_path of 2.030
(rise) and 2.079 ns (fall) and a min_clock_tree_path of 1.573 and 1.557 ns.
``clock_tree_synthesis`` reads only the maximum, averaged over rise and fall
(2.055 ns), as the pin's insertion delay (see the trials below), and puts the delay buffers that make
up the difference ahead of the register tree (run 15: 120 buffers for
core_clk, a chain of 20 from delaybuf_100_core_clk to clkbuf_regs_0_core_clk of
about 0.10 ns each). Two effects leave the top late:

- The view's maximum is the latest sink with the late derate, 0.145 ns above
  the 1.910 ns of the port registers.
- At the tree, the placement estimate puts the partitions' pins at 2.135 to
  2.227 ns and the top's registers at 4.179 ns on average. After extraction
  they arrive at 1.288 to 1.493 and 3.640 ns (top level of ``make
  clock-skew``), so the long branch to the partitions shrinks by about 0.2 ns
  more than the register tree.

The top's tree step was repeated on run 15's placed database in a work folder,
with views that differ only in the clock pin's figures, and without the
project's clock split and repair that follow it:

============================================= ============= ==================
partition view                                delay buffers top registers, mean
============================================= ============= ==================
run 13 as written (max 2.030 / 2.079 ns)      120           4.179 ns
max set to 1.910 ns                           109           4.006 ns
max raised by 0.5 ns                          152           4.665 ns
min raised by 0.5 ns, max as written          120           4.179 ns
rise of max alone raised by 0.5 ns            138           4.457 ns
``-no_insertion_delay``                       0             2.574 ns
============================================= ============= ==================

Proposed change
---------------

No flow file was changed. Two steps would bring the top's boundary registers
to the partition's insertion:

1. Write the partition's clock pin with the mean insertion of its port
   registers as max_clock_tree_path (1.91 ns for run 13 in place of 2.030 and
   2.079 ns). The trial above shows 11 fewer delay buffers and 0.17 ns less
   latency at the top's registers.
2. Once the top is extracted, take the rest (about 0.2 ns) out of the delay
   chain ahead of clkbuf_regs_0_core_clk, one buffer for every 0.10 ns of
   gap between the mean arrival of the top's boundary registers and that of
   the partition's, as ``scripts/boundary_skew.tcl`` measures them.

On run 15 the whole gap is worth 3 or 4 chain buffers. With the top's registers
0.334 ns earlier, the inbound data skew would average -0.15 to +0.01 ns and the
outbound -0.04 to +0.07 ns. Outbound setup slack would fall by about as much
(u_part3 out from 0.686 ns) and inbound hold slack likewise (1.182 ns at
worst). The spread that remains between the partitions comes from their
pins (u_part2 is fed 0.18 to 0.24 ns before the others), which a single chain
cannot remove. One delay buffer ahead of u_part2's clock pin would close the
rest there.

Bad input
---------

``tests/cases/skew_boundary_cut.mk`` reads constraints that cut every path
through a partition pin. The report stops with ``FAIL boundary_skew: no
crossing path at u_part0 in, u_part0 out, ...`` and ``make clock-skew`` fails.

Not checked
-----------

- The fast corner and shift mode. The script times the slow corner in
  functional mode only.
- The parasitic annotation of every driver. The script counts the entries
  that do not match the netlist, and leaves the driver-by-driver check to
  ``make flat-timing``.
- The other cases of ``make report-cases``. The new case was run alone, as
  that target runs it.
- The proposed change itself. The trials above cover the tree step on
  placement parasitics. No top was routed or extracted with either change.
