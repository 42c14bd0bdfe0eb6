Run 27: power and area breakdown of release 1.0.2
=================================================

This record reads release 1.0.2's partition and top as run 25 built them, to
find where the partition's 26.82 mW and 1,084,720 um2 of cell area go before
any of it is recovered. Nothing was rebuilt. Every figure comes from run 25's
build folder and sign-off outputs (power on the bench's workload run, typical
corner), read by the scripts named in each table's first line. The full tables
are in ``runs/27/``.

==================================  ======================================  =================================
table                               generator                               input
==================================  ======================================  =================================
``power_by_unit.txt``               ``scripts/power_by_unit.py``            sign-off's per-instance power,
                                                                            netlist, activity, report.json
``cell_classes.txt``                ``scripts/cell_classes.tcl``            each stage's database of the
                                                                            partition, and the top's final one
``clock_tree.txt``                  ``scripts/clock_tree.tcl``              final netlist, sign-off SPEF,
                                                                            functional SDC, slow corner
``clock_gates.txt``                 ``scripts/gate_activity.py`` and        final and synthesized netlists,
                                    ``make activity-tables``                RTL workload run (seed 1)
``memories.txt``                    ``make activity-tables``                RTL workload run (seed 1)
==================================  ======================================  =================================

Power by group
--------------

The power script's group sums equal sign-off's clock, sequential,
combinational, macro, internal, switching and leakage figures to the
microwatt, at both levels.

==============================================  =======  ========  =======
group, ``fdlm_part``                              cells        mW    share
==============================================  =======  ========  =======
clock buffers (every one ``sg13g2_buf_16``)       2,184    14.736    54.9%
clock gates (``sg13g2_slgcp_1``)                    268     0.625     2.3%
clock-tree dummy loads (``clkload*``)               358     0.746     2.8%
flip-flops, clock pins (estimate)                 7,598     5.905    22.0%
flip-flops, the rest                                        1.605     6.0%
logic and repair buffers                         45,614     2.643     9.9%
SRAM macros                                           4     0.532     2.0%
fill, decap, antenna, ties, spares                          0.026     0.1%
total                                                      26.820
==============================================  =======  ========  =======

Sign-off's ``clock_power_mw`` (16.107) is exactly the buffers, gates and dummy
loads. The flop clock-pin share is an estimate from the Liberty clock-pin
tables at a 0.1 ns slew and each pin's annotated toggle rate, since the timer
gives no per-pin split. Leakage is 0.043 mW and lies inside the groups.

At the top, the top's own cells draw 18.31 mW of the block's 125.59 mW. Its
clock network takes 11.28 mW of that (652 buffers, all ``sg13g2_buf_16``), and
its flops' clock pins about 6.6 mW. Its largest units are the link
transmitter (3.23 mW) and the crossbar (1.55 mW).

Power by unit
-------------

Cells with a unit in their name are placed by name. The 35,482 synthesized
cells with generated names and 7,385 repair buffers (2.59 mW, 9.7%) take the
majority unit of the nearest named cells that their outputs reach, so the
split near unit boundaries is approximate.

============================  =====  ========================================
unit, ``fdlm_part``            mW    of which flop clock pins (estimate), mW
============================  =====  ========================================
lane 0                         2.14  1.08
lane 1                         2.14  1.08
lane 2                         2.10  1.08
sequencer                      1.75  1.54
coefficient memory             0.22
direct unit                    1.09  0.79
lane sum                       0.37  0.13
filter state                   0.27  0.05
filter state memories          0.31
history                        0.11  0.09
history memory                 0.01
register block                 0.08  0.02
port registers                 0.06  0.05
clock tree                    16.11
============================  =====  ========================================

The clock tree split by the unit of its sinks shows 6.38 mW in the 188 shared
buffers near the root, which run at the full rate, and 1.99 mW in the register
block's 688 buffers and 154 gates, which serve 1,823 configuration flops whose
own cells draw 0.08 mW.

Clock tree
----------

``clock_tree_synthesis`` ran with a cluster size of 8, a diameter of 50 um and
250 um between buffers, with no buffer list, so it chose ``sg13g2_buf_16`` for
the root, the sinks and characterization (CTS-0049 to CTS-0052 in
``4_1_cts.log``). The 85 ``delaybuf`` cells that set the port registers'
insertion delay are also ``sg13g2_buf_16`` and draw 2.42 mW at the full rate.

=========================  ======  ============  ===========================
sinks, slow corner          count   levels        late arrival min/avg/max, ns
=========================  ======  ============  ===========================
register clock pins         7,458   8 to 13       1.833 / 2.084 / 2.548
SRAM clock pins                 4   14 to 15      2.395 / 2.505 / 2.718
clock gate clock pins         268   6 to 10       1.172 / 1.552 / 1.819
=========================  ======  ============  ===========================

The tree has 2,453 nets with 277,417 um of routed wire (35.9 um per sink) and
55.43 pF of extracted wire capacitance (7.2 fF per sink, pin capacitance
aside). The SRAMs are clocked 0.42 ns after the registers on average. In the
kit's typical Liberty a ``sg13g2_buf_16`` spends 19.3 uW at the full clock rate
and has 17.0 fF of input capacitance, against 4.9 uW and 3.7 fF for a
``sg13g2_buf_4``.

Clock gates
-----------

All 268 gates are inferred by Yosys (``clockgate`` with a minimum of four
registers) and are ``sg13g2_slgcp_1``. ``fdlm_clkgate`` is not instantiated in
the partition. 6,684 of the 7,598 flops sit behind a gate. Open fractions are
over the 40,940 cycles of the workload run and, in the right column, over the
9,754 cycles from the first voltage beat on.

============================================  =====  ======  ===============
registers                                     gates  flops   open (all/run)
============================================  =====  ======  ===============
register block constants and counts           147    1,632   0.000 / 0.000
lane coefficient, state, hold registers       3x12   3x545   0.04 / 0.155
lane multiplier                               3      3x56    0.23 / 0.96
lane operand B                                3      3x24    0.96 / 0.84
direct unit operand A                         2      64      0.99 / 0.97
direct unit multiply-accumulates              6      416     0.02 / 0.08
lane sum                                      13     864     0.01 / 0.04
sequencer coefficient word                    1      64      0.16 / 0.50
filter state read data                        2      96      0.06 / 0.23
============================================  =====  ======  ===============

914 flops have no gate. 140 are spares with a tied clock. The other 774 have
no load enable in the RTL: 273 in the sequencer (141 of them, the ``g_lane``
first-entry, next-entry and nonzero registers, are written every cycle from
the counts and keep their value after the first beat), 3 x 126 in the lanes'
pipelines (which change on 27% to 94% of cycles), 78 in the direct unit (24 of
them ``hm_value_q``, which changes on 1.7% of cycles), and single-bit control
elsewhere.

Memories
--------

Each normal step reads the coefficient memory 136 times (123 entries, 7
exponents, 6 prefetches), the state memories 126 times and writes them 126
times, and the history 3 times with 3 wave writes, exactly what the schedule
needs. Chip select is driven as read or write and write enable as write, so
neither is asserted without a transfer. The only accesses that serve nothing
are 123 state reads in the step after a restart, whose data the lane replaces
with zero.

Cells by class
--------------

==================================  ========  ==========  ===========================
class, ``fdlm_part`` final            cells      um2       added at
==================================  ========  ==========  ===========================
synthesized registers (scan)          7,458     474,105    synthesis, scan at floorplan
synthesized combinational            35,482     352,523    synthesis
clock tree and dummy loads            2,542     102,822    clock tree
repair buffers, ``repair_design``    8,307      72,832    placement 7,752, later 555
tie cells                             4,622      33,545    floorplan, one for each flop without a reset
hold buffers                          1,518      24,825    clock tree 865, routing 653
spare cells                             700      12,447    placement
clock gates                             268       8,266    synthesis
port and scan port buffers              307       2,232    placement
antenna diodes                          206       1,121    routing
total of sign-off's cell area        61,410   1,084,717
==================================  ========  ==========  ===========================

Scan adds 108,254 um2 over the plain flops. No setup buffers are inserted, and
resizing changed 1,264 cells by 3,226 um2 in all. The top's own cells are
14,461 (312,959 um2), with 3,458 repair buffers, 1,904 hold buffers and 826
clock-tree cells.

What the tables call for
------------------------

The clock tree's buffer size is the largest share: the tree is built of the
kit's largest buffer throughout. A first-order estimate from the Liberty
tables, at the same toggle rates, puts 8.8 mW of the partition's 16.1 mW clock
power and about 60,000 um2 of its 102,822 um2 on the buffer size alone. It
ignores slew, skew and insertion delay and needs a tree built with a buffer
list to be confirmed. Next come the root's shared buffers at the full rate,
the latency chains (2.42 mW), the dummy loads (0.75 mW), and the register
block's gated subtree (1.99 mW for static registers), which a single gate at
its branch point would stop. Gating the sequencer's count-derived registers
and the direct unit's ``hm_value_q`` acts on the flop clock-pin share. For
area, the 4,622 tie cells (33,545 um2) can be shared, and the clock tree's
resizing acts on the rest of the 54,720 um2 that the area goal asks for.

A first tree experiment
-----------------------

To see whether the buffer size holds up once the tree is rebuilt, the
partition's clock tree stage was run again on run 25's placed database with
``CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8`` and nothing else
changed. The tree builder then chose ``sg13g2_buf_8`` for root, sinks and
characterization, and built the same 2,171 buffers. ``flow/lib/clock_power.tcl``
read both trees at the typical corner with placement parasitics. Its activity
file is sign-off's, whose net names match only 13 nets of the clock-tree
database, so other nets take OpenSTA's propagated activity. The figures are
comparable with each other, not with sign-off's.

================================  ==============  ======================
clock-tree stage, partition       run 25's tree   ``sg13g2_buf_8`` tree
================================  ==============  ======================
clock group, mW                   15.6            9.7
total, mW                         27.1            21.2
setup WNS after the repair, ns    +0.066          -0.070
hold buffers added                865             684
================================  ==============  ======================

The tree's power falls by about 6 mW at this stage, and setup loses 0.14 ns,
which the routed stages must recover. This is one experiment at one stage, not
a signed-off result.

Not measured: glitch power (absent from the activity), the flop clock-pin
split from the timer, gate-level confirmation of the gate enables (they are
the synthesized enable logic evaluated on RTL register values), and the
accesses of the configuration phase.
