Partition with the closure fixes of run 13's misses
===================================================

Run 13's whole sign-off run left eight partition items open. Each was traced
to its cause on run 13's databases first, and the fixes went into run 16
(``make part-eco`` and ``make part-abstract`` on eight threads, build commits
from 549adb2 to b61c14e, RTL d32d073 unchanged).

Setup: rebuffer chains and split lanes
--------------------------------------

The worst path of run 13, from ``u_lane[1].u_core.u_q[1]`` to
``u_lane[1].u_core.operand_b_q[7]``, carried 37 ``rebuffer`` cells of fanout
one in series::

  rebuffer27591 (891.8, 941.2)  ...  rebuffer27555 (913.4, 948.8)
  5.0 ns of the 7.4 ns period, each buffer driving 5 to 23 fF

All 37 lie within 20 um, so the chain is no long wire. It was strung by the
setup repair after the clock tree (``rebuffer27591`` is already in run 13's
``4_cts.odb``, 315 rebuffers there, 1,066 at the end), on a side path of a
carry chain whose other branch was the one being repaired. Without the
rebuffering move, the same placement repaired to -0.538 ns after the tree
(-0.433 ns with the hidden chain); removing the chains of three or more from
the repaired tree and repairing again gave -0.542 ns. The flow now repairs setup
with unbuffer, resize, pin swap, cloning and load splitting only
(``SETUP_MOVE_SEQUENCE``).

The units' cells on the placement, coloured by the unit that reaches each cell
first through the netlist (``scripts/placement_groups.tcl`` and ``.py``), run 13
on the left and run 16 on the right; the black squares are the worst path's
ends in run 13:

.. image:: pictures/fdlm_part_units_13.png
   :width: 45%
.. image:: pictures/fdlm_part_units_16.png
   :width: 45%

The three lanes share the east third of the partition and interleave:
``u_lane[1]`` (green) lies in the north-east corner and again east of the state
banks, with ``u_lane[2]`` (blue) between. Its ``u_q`` registers sit near
y = 520 to 660 um, pulled toward the group adder in the south-east, and its
operand registers near y = 1,414 um beside the memories, so the register to
register path spans 800 um. The lanes exchange many nets (1,064 between lanes 1
and 2, 861 between 0 and 1, 674 between 0 and 2 in the first-reached labelling),
so fences that keep each lane in one region would lengthen those instead. They
were not tried in this run. The second-worst paths of run 13, from
``u_hist.mode_q[0]`` to the history pair registers (-1.0 ns), are a high-fanout
select (mode_q drives the 3:1 sample multiplexers of 63 bits and the older
registers' enables) whose buffer tree drove 249 to 414 fF at sign-off.

Flow figures against sign-off's
-------------------------------

The new extraction step (``flow/lib/extract.tcl``) extracts a routed database
with the kit's rules and reads it at each corner with sign-off's capacitance
scale (1.12 slow, 0.88 fast, from the ``C_UNIT`` lines of sign-off's SPEF
files). On run 13's routed partition it gives, against sign-off's run:

=================================== ================= ===============
figure                              flow extraction   sign-off
=================================== ================= ===============
setup WNS, slow, functional         -1.41 ns          -1.412 ns
hold WNS, fast                      -0.01 ns          -0.013 ns
=================================== ================= ===============

Without the scale the flow read -1.212 ns. The flow's memory views differ from
the kit's only in the restated output load limit (one line a file); the hold
tables at ``u_state_b``'s data pins are the same, so the hold miss came from the
estimated parasitics, which the fast corner's 0.88 scale and the repair on the
extraction now cover.

Repair after routing
--------------------

A first trial of the repair stage on run 13's routed database worked the
extraction into repair, routed the 490 touched nets to no violation in seven
router iterations and three antenna rounds (about two hours on six threads),
and left hold at +0.080 ns at the fast corner, but setup at -1.996 ns: the nets
that repair created had no parasitics at all, so a fanout buffer of the smallest
size was left driving what routed as 370 fF::

  fanout30213/X (sg13g2_buf_1)  0.370 pF  2.329 ns slew  1.705 ns

The stage now estimates every net that repair creates or changes from its
placement (``est::set_parasitics_src placement``), while the extracted nets keep
their extraction. Detailed routing no longer repairs antennas itself: the
repair stage clears the capacitors beside every failing net's gates together
with those beside the repaired cells, so one routing pass serves both.

Static drop
-----------

The specification's partition drop budget gives the resistances and the split
of run 13's 0.99% (VDD): 0.29% in the straps, stacks and followpins, 0.28% in
the spine's bridges, the rest in the spine. pdngen refused Metal5 straps across
the cell rows (PDN-0178, PDN-0179) because a strap parallel to the rails
covered a rail of the other net along its whole length, which then found no via
stack to TopMetal1. The straps are now drawn after the spines, each centred on
a rail of its own net (``build_cell_straps``), and the TopMetal1 straps are
10 um wide with stacks of 12 cuts. On run 13's placement and power the project's
analysis gives 0.60% with these changes.

LVS short
---------

The short joined two Via1 cuts of different nets on pins B and C of the NOR3
``_150572_`` at (52.835, 1664.905) and (53.245, 1664.905), 0.220 um apart, the
kit's minimum. The kit's LVS extraction builds Via1 with a grow and shrink of
0.105 um, which merges cuts up to 0.22 um apart into one array; moving one cut
by 10 nm removed the short in a clip of sign-off's extracted GDS. It was the
only pair of cuts on different nets that close in run 13's 724,000 cuts. The
router now keeps cuts of different nets 0.23 um apart on Via1 to Via4
(``flow/lib/cut_spacing.tcl``).

Register names
--------------

The purge after flattening kept one name per net, so every register that drives
a port or a parent's net took that net's name: 3,204 of 7,434 registers, among
them ``u_direct.vm_q`` as ``lane_inputs[144]`` to ``[215]``, ``u_regs.constant_q``
as ``constants``. Synthesis now maps each register bit to its RTL variable in a
separate reading of the RTL and renames the registers after mapping; the
netlist keeps every cell and connection of run 13's.

Fill
----

density_fill stopped near 30% on Metal2 and Metal3 because it slices the free
room into rows and loses the ragged gaps between routed wires; those layers are
now filled on the GDS (``flow/lib/fill_gds.py``). The partition fills its own
TopMetal2 clear of the chip's strap corridors at its four placements; with
40 um channels those corridors stood 2.08 um apart and the fill reached 23.33%,
so the channels are 32.08 um, which leaves 10 um between them (26.91%).

Run 16
------

The floorplan was first built with full-width stacks under the 10 um straps,
which took 15% of the Metal2 and Metal4 tracks, and global routing overflowed;
the stacks were narrowed and the run restarted from the floorplan. Its global
routing then stopped on a clock root net with a heap underflow (GRT-0183) in
the antenna repair, after it had dropped the non-default rule of another root
net (GRT-0273). Global routing now takes those rules off first, and was run
again on the same clock-tree database in a separate folder (four threads)
whose result the run took over; the stage stamps were brought up to date by
hand after the chip figures changed under the running build (the channel
width, which the partition reads only in its fill stage).

================================ ==================== ====================
figure                           run 13               run 16
================================ ==================== ====================
setup after the tree             -0.433 ns            -0.829 ns
setup at global route            -0.837 ns            -1.569 ns
hold buffers (tree, route)       768, 2               791, 512
detailed routing                 0 violations,        0 violations, 1 h 11 min
                                 2 h 06 min with      on eight threads, no
                                 antenna rounds       antenna round
extracted setup / hold, slow     -1.41 / met          -1.098 / +0.136 ns
extracted hold, fast             -0.01 ns             -0.016 ns
extracted slew / capacitance     5 / 5 (sign-off)     6 / 1
repair after routing             none                 566 cells new or resized,
                                                      38 antenna nets given
                                                      diodes, 51 min
after repair, slow / fast        none                 setup -1.166 ns (TNS
                                                      -26.6), hold +0.213 /
                                                      +0.075 ns, 5 slew misses
antenna nets left                1                    0 after one round (3 nets)
decap cells                      37,678               38,026 before routing
================================ ==================== ====================

(setup after the tree and at global route with the 0.1 ns margin, run 16 with
sign-off's capacitance scale; extracted figures from the flow's extraction
step, which agrees with sign-off within 5 ps on run 13)

The scaled capacitance and a placement that left the lanes' carry chains
longer made the global-route figure 0.7 ns worse than run 13's, while the
extracted figure after routing is 0.31 ns better, since no rebuffer chain
remains. The worst path, from ``u_lane[0].u_core.fine_q[3]`` to
``u_lane[0].u_core.upper_1_q[25]``, is a ripple of about 40 two-input gates
(7 ns of logic) behind an ``a221oi_1`` with a 0.96 ns slew. A synthesis with
ABC's delay script (``ABC_AREA = 0``) gave 6.6% more cell area and a worse
start at the clock tree (-1.744 ns against -1.609 ns), and was dropped. The
repair after routing recovered hold, capacitance and total slack, but only
sizing and load splitting are open to it, and the worst path lost 0.07 ns.

.. image:: pictures/fdlm_part_final_16.png
   :width: 40%

(fill, labels and the supply layers above Metal4 left out)

The repair stage's check for touched wires found none to drop (0 of 1,316
nets, after the antenna diodes were placed), so the router cleared the old
wires of the repaired cells by its own repair: 6,895 markers in its first pass,
none after seven. Why the wires were gone is not found yet.

Whole sign-off run
------------------

``signoff run signoff/fdlm_part.toml -j 6 --record``, 43 minutes, passes 21
checks (lock, design, bench, size, structure, placement, coverage, crossings,
parasitics, corners, grid, equiv, exceptions, constrained, sdc, power, macros,
routing, gatesim, mutants, and the clock checks); antenna, ir, lvs and clocks
fail only on pending rows that nothing fails under any more. Against run 13:

==================== ================================== ==================================
item                 run 13                             run 16
==================== ================================== ==================================
setup, slow          -1.412 ns, 220 endpoints, -52.6    -1.166 ns, 106 endpoints, -24.5
recovery, slow       met                                -0.360 ns, 29 endpoints
hold, fast           -0.013 ns at u_state_b's data pins met (+0.049 ns at the worst corner)
slew / capacitance   5 / 5 pins                         5 (u_hist data inputs) / 0
port buffers         scan_out[0] to [2] missing         met
clock-pin slew, typ  1 pin, 165 ps                      met, 130.7 ps
antenna              1 net, ratio 207.9                 none
drop VDD / VSS       0.994% / 0.906%                    0.623% / 0.474%
density              Metal2 28.5, Metal3 30.4,          met on every layer
                     TopMetal2 0%
other DRC            none                               1,063 TV1.a, 465 fill shapes off
                                                        grid, 10 M2Fil.b
LVS                  1 short                            pass
registers to RTL     254 of 7,430 differ                48 of 7,446 differ, 336 undecided
power at workload    27.1 mW                            26.6 mW
==================== ================================== ==================================

::

  setup/func/slow_1p08V_125C: -1.1663 ns, u_lane[0].u_core.fine_q[1]$_SDFFCE_PP0P_/Q to u_lane[0].u_core.upper_1_q[25]$_DFFE_PP_/D
  recovery/func/slow_1p08V_125C: -0.36027 ns, core_rst_n to u_regs.count_q[93]$_DFFE_PN0P_/RESET_B
  slew/func/slow_1p08V_125C: 5 pins over; worst u_hist.u_hist.u_sram/A_DIN[45] 0.699 ns (at most 0.5952)
  rule/TV1.a: 1063 of 'Min. and max. TopVia1 width: 0.42 um' at (551.00, 30.24) ...
  drop/VDD: 0.62283 % (at most 0.8), 7.47 mV at _104937_ (1104.76, 1076.9)

The TopVia1 markers lie where the new Metal5 straps cross a TopMetal1 strap of
their own rail: there the strap's own via array sits on the cuts of pdngen's
stack from the followpin below, on another grid, and the merged cuts break the
width rule. The stack already joins the strap, so the arrays are not needed.
The fill markers come from the GDS fill step, which leaves some pieces off the
5 nm grid and 10 pairs too close at its tile edges. Both are fixed in the flow
after this run (commit 96f50a3): the straps now join through pdngen's stacks,
which the grid stage's connectivity check accepts and the project's drop
analysis of run 13's placement puts at 0.60% as before, and the GDS fill is
snapped to the grid with its notches under 0.42 um dropped, which leaves no
such shape in the project's own check of run 16's merged GDS. Neither has been
through a sign-off run. The flow's extraction step agreed with sign-off's
setup figure to the picosecond (-1.166 ns).
Of the project's own checks only the checklist reports of spare cells and
decap have run on runs 16 and 17: the partition's 700 spares (1.15%) reach
every cell within 129.8 um with every input tied; 25 of its free sites hold no
decap without a reason found (12,480 sites cleared by antenna repair and 67
without a reason in run 13); the top's free sites all hold decap but those in
runs narrower than the smallest decap, and its spare share is 2.33%. Scan
shift, reset, flat timing, skew and fill reports have not run on these runs.
