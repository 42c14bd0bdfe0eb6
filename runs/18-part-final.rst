Partition with recovery timed, a transition limit and registers kept apart
==========================================================================

Run 16's sign-off left setup (-1.166 ns), reset recovery (-0.360 ns), five
slews at the history memory's data inputs and the register comparison of one
accumulator open. Run 18 is the partition built from synthesis with three
fixes (commits 56677c5 and 7afdfcd, RTL d32d073 unchanged), ``make part-cts``
and ``make part-final`` on eight threads in an empty build folder.

Causes and fixes
----------------

Recovery. Sign-off times the reset's recovery checks
(``sta::set_recovery_removal_checks_enabled 1`` in its script); OpenSTA
leaves them off, so the flow had never timed the reset tree. Run 16's missing
path ran from ``core_rst_n`` through ``fanout30328/X (sg13g2_buf_1)`` driving
271 fF at 1.707 ns of slew and ``place28426/X (sg13g2_buf_1)``, 200 fF and
1.260 ns, to ``u_regs.count_q[93]/RESET_B``. The flow now enables the same
checks in every stage (``flow/lib/setup.tcl``).

Transitions. The standard cells' Liberty limit is 2.507 ns, so repair left
slow nets alone. On run 16's final database at sign-off's slow corner 3,696 of
60,233 drivers were above 0.4 ns, 919 above 0.75 ns and 402 above 1.0 ns,
among them two long wires on the worst setup path (``_082338_/Y``, NOR2 into
153 fF at 0.994 ns, and ``_082669_/Y``, XNOR2 into 49 fF at 0.658 ns). The flow
repairs to ``FLOW_MAX_TRANSITION`` = 0.75 ns, a tenth of the clock period, in
every stage (``flow/lib/layer_rc.tcl``); the constraint files that sign-off
reads are unchanged.

Register comparison. ``opt_merge`` merged registers with the same inputs
(``u_direct.b_q`` with its twin among 11 such flops), and the RTL register
left without a cell left 48 bits of ``u_direct.acc_q`` unproved. Synthesis now
marks every register ``keep`` once the processes are turned into registers
(509 register cells); the netlist has 7,461 flops against 7,434 and 1.2% less
cell area, since ABC's result moves with any change of its input.

Figures
-------

================================ ===================== =====================
figure                           run 16                run 18
================================ ===================== =====================
setup at placement (slow)        not recorded          -0.614 ns, TNS -32.9
setup after the tree, 0.1 margin -0.829 ns             -0.336 ns
setup at global route            -1.569 ns (margin)    -1.221 ns
extracted, routed / after repair -1.41 / -1.10 ns      -0.691 / -0.563 ns
detailed routing                 71 min                40 min
repair after routing             51 min                22 min
================================ ===================== =====================

Sign-off
--------

``signoff run signoff/fdlm_part.toml -j 5 --record`` on run 18's final
database:

==================== ================================ ================================
item                 run 16                           run 18
==================== ================================ ================================
setup, slow, func    -1.166 ns, 106 endpoints,         -0.563 ns, 253 endpoints,
                     TNS -24.5                         TNS -62.5
recovery             -0.360 ns, 29 pins                met
hold                 met                               met
slew / capacitance   5 (memory data inputs) / 0        0 / 0
clock-pin slew       130.7 ps                          164.2 ps at two pins (typical
                                                       corner), limit 150 ps
rtl                  48 registers differ               passes
LVS                  passes                            passes
drop, worst rail     0.623%                            0.624%
DRC                  1,063 TV1.a, 465 off-grid fill,   49 M2Fil.a1 and 46 M3Fil.a1
                     10 M2Fil.b                        (fill pieces of 0.99 um)
power                26.6 mW                           27.0 mW
==================== ================================ ================================

The fill pieces under the minimum width came from snapping them to the grid
after their width was checked: the shrink by one grid step took pieces of
exactly 1 um to 0.99 um. The width is now checked again after the snap (commit
c5a2456); on run 18's merged GDS the script then places 46 Metal2 and 22
Metal3 pieces fewer and no piece of either layer is under 1 um, by a KLayout
width check that finds the 49 and 46 pieces in the GDS that sign-off read.
Every other item passed, among them rtl, electrical, ir, antenna, gatesim and
mutants; rtl and electrical fail only on their stale pending rows.

The worst path now runs from ``u_direct.mode_start_q[4]`` through the
accumulator's multiplexer into the 48-bit sum ``base + product`` and on to
``u_direct.acc_q[191]``: 40 NAND2 stages in series, a ripple carry chain, of
3.3 ns of the 7.4 ns period.

The clock-pin slew is a leaf of the clock gate of ``u_seq.coef_rdata_q``: its
net ``clknet_3_7__leaf__081339_`` reaches from (217.9, 899.6) to
(374.4, 1285.2) um, since those registers sit beside two memories, and the
two farthest pins see 164.2 and 164.0 ps at the typical corner.

Why the adders ripple
---------------------

The flow maps the carry units of Yosys's adders as Kogge-Stone trees. Yosys's
``synth`` then runs its own generic ``abc`` pass over the whole netlist before
the mapping to the kit's cells, and that pass rebuilt the carry trees as
ripple chains, which the area-oriented mapping kept. ABC's delay target does not
reach it: the flow's ABC script has no delay step, and a script with
``map -D 4000`` gave the same cell count and area. Synthesis variants on the
same RTL, timed at placement with the flow's own report (slow corner):

================================================ ============ ============ ==============
synthesis                                        cell area    setup WNS    setup TNS
                                                 (um2)        (ns)         (ns)
================================================ ============ ============ ==============
run 18 (every carry unit mapped before abc)      716,430      -0.614       -32.9
all 272 carry units kept from abc, Kogge-Stone   766,887      -0.241       -0.241
the 8 of 40 bits and more kept, Brent-Kung       712,499      -1.044       -106.2
the 45 of 24 bits and more kept, Brent-Kung      724,798      -0.095       -0.095
``synth -noabc`` (no generic pass)               not placed   (1.79e6 um2 before buffer removal)
================================================ ============ ============ ==============

Cell area is the standard-cell area after ABC's buffers are removed, from
which the outline is drawn at the 53% starting utilization. Keeping all 272
units would give a partition of 1,140.96 x 1,844.64 um (2,104,667 um2), over
the outline goal of 2,031,500 um2; keeping only the widest eight left the
multipliers' final adders as ripple chains. The units of 24 bits and more
give a partition of 1,120.32 x 1,806.84 um (2,024,230 um2) and a die of
4,608.48 x 2,097.90 um (9,668,030 um2), both within their goals. That variant
is run 20.
