Run 34: release 1.2 with two more RTL repairs, the tree stage and clock delays
==============================================================================

Run 34 lays out the RTL of bdedcfa, which adds two repairs to release 1.2's
RTL (runs 32 and 33), and changes the partition's tree stage and its repair
after routing. No level is signed off by this run.

RTL repairs
-----------

bdedcfa changes two units and nothing else in the function:

* ``fdlm_hist`` starts the clearing walk of a restart when the restart beat
  reaches the port registers, not when the sequencer takes it at the end of the
  last pass's drain (up to LANES + 4 cycles later). A wave for the slot that
  the walk clears next is written with zeros in the other modes and the walk
  passes over it; a wave of a later step for a slot that the walk has yet to
  reach is written at once, and its modes are held (one slot), so that the walk
  clears only the slot's other modes. Waves that arrived while a restart beat
  waited were cleared before.
* ``fdlm_seq`` no longer makes a pass wait for a prefetch walk that a
  coefficient write between passes restarts. The pass's start stops that walk
  and drops its reads in flight, so each lane keeps whole words, old or new. A
  write granted after the final cycle delayed the start by up to 2 x LANES
  cycles before (273 cycles a step at LANES = 5, 33 to 41 cycles of latency at
  the top).

The interface now states when a coefficient write reaches a pass, and the
specification which waves the walk keeps (``doc/interface.rst``, Registers;
``doc/specification.rst``, Delayed waves and Schedule).

Tests
-----

=========================================== ================================ ==========================
test                                        on c213bda                       on bdedcfa
=========================================== ================================ ==========================
five-lane test, four restarts with waves    fails at command 907 (expected   passes (1 passed, 0 failed)
that arrive while the restart beat waits    018a87fda97d016617)
or in its cycle
``schedule``, coefficient writes of equal   ``BENCH FAIL``: current of end 3 passes: 31 cycles of
values to the running ends, one Ti lane     offered 35 cycles after its      latency, 268 a step
an end, 40 paced and 17 saturated steps     voltage beat, above 32
=========================================== ================================ ==========================

The testbench then also failed a saturated step above 270 cycles (seen to fail on
a copy of ``workload.hex`` with a wait of 300 cycles in its saturated window).
That change was taken out again after this run: the testbench is a locked file
and sign-off's lock check failed on it; the sign-off limits
``bench_max_step_cycles`` and ``bench_max_latency_cycles`` bound the figures of
every run instead.
The packing part of ``schedule`` now restarts its ends through a disabled step,
as the other parts do. All twelve runs of the testbench pass on fd6f7a8 (``signoff run
signoff/fdlm.toml --only lock,design,bench``: bench 16 of 16), and so do
``schedule``, ``restarts``, ``workload`` and ``random`` from three random
initial states under Verilator, the five-lane test and the model's tests. At
LANES = 4 and 5 (``scripts/bench_lanes.sh`` on 43ae710) ``schedule`` takes
269 and 270 cycles a step and ``workload`` 263 and 264, with 31 cycles of
latency, as before the repairs.

The mutant check of ``fdlm_part`` on fd6f7a8 (coverage passed) caught 29 of 30
and 19 of 20, with two survivors in the walk's new logic, which the top cannot
reach (``doc/verification.rst``, Surviving mutants). The five-lane test caught
the first when applied by hand; c01d0b9 adds a restart with the next step's
wave in the beat's own cycle, which catches the second. The model kept, across
a restart, waves of later steps that had arrived before the restart beat; it
now keeps only the restart step's, as the specification does.

Builds
------

============ ========= =====================================================
build        commit    end
============ ========= =====================================================
rel40        bdedcfa   ``make -j2 signoff`` and ``make handoff`` from a clean
                       clone in an empty build folder, started 17:55 UTC;
                       the partition's tree stage stopped at 18:28 on
                       GRT-0232. The clone was moved to 1629ec9 and ``make``
                       resumed at 18:47 (stopped at 19:20 on GRT-0228), then
                       to 1ff0c6d at 19:22, and to 7f5c488 at 20:30, before
                       its partition's repair after routing. The stages up
                       to placement ran once, on bdedcfa, and read no file
                       that changed after it (their digests stayed), so the
                       build is no clean build of one commit
exp41        1629ec9   run 33's routed partition (rel38's) through the repair
                       after routing, fill and ``signoff run
                       signoff/fdlm_part.toml --only electrical,clocks,slack``
exp42        7f5c488   the same with the clock delays taken up to 0.25 ns of
                       setup slack
============ ========= =====================================================

The tree stage
--------------

bdedcfa's partition netlist holds 93,661 cells (1,620,287 um2 in synthesis's
count, ABC's buffers included) against rel38's 92,475 (1,594,865 um2). The three
global routes of the tree stage's balance each ended with congestion (none in
rel38), and the repair that follows, run inside incremental routing, stopped on
GRT-0232 ("Routing congestion too high"). With congestion allowed there
(1629ec9) it stopped on GRT-0228, an edge usage of 65535 at (78, 226). 1ff0c6d
runs that repair on the balance's routes outside incremental routing, as the
global-route stage's repair does; global routing follows in the next stage.
The stage then ended at -1.489 ns setup on its estimate (rel38: -2.692 ns) with
231 hold buffers, and the global-route stage at -0.266 ns (rel38: -0.488 ns),
without overflow.

Repair after routing
--------------------

Run 33's second repair round (exp38) read, in ``signoff run --only
electrical,clocks,slack``: electrical and clocks passed, port skew 0.468 ns at
``u_state.read_q[1]`` (0.468 ns before the mean; the partition's goal is
0.40), and setup -0.085 ns at ``u_seq.g_lane[1].next_entry_q[15]``, whose
clock came 0.537 ns before that of its launching register.

``flow/lib/clock_reach.tcl`` now delays the clock of such registers with a
buffer beside the clock pin (``sg13g2_buf_2``, else ``sg13g2_buf_1`` or
``sg13g2_dlygate4sd1_1``): each port register more than 0.3 ns before the port
registers' mean, and each register within a bound of setup slack after the
setup repair. A buffer stays only where the register's hold slack and the setup
slack of the paths it launches stay at 0.05 ns or more, its clock pin's slew at
0.17 ns or less, and a port register within 0.25 ns after the mean. From
rel38's routed partition:

========================================= ========== ========== ===== =============
repair after routing                      setup (ns) hold (ns)  slew  port skew (ns)
========================================= ========== ========== ===== =============
ea59ce6, one round (exp38, flow's view)   -0.101     -0.031     3
ea59ce6, two rounds (exp38, sign-off)     -0.085     +0.065     0     0.468
1629ec9: 33 port registers, registers     -0.105     -0.006     0     0.430
under 0.1 ns (4), sign-off
7f5c488: 33 port registers, registers     -0.014     -0.005     0     0.433
under 0.25 ns (29), sign-off
========================================= ========== ========== ===== =============

In exp42 the setup miss is ``u_seq.g_lane[1].next_entry_q[15]`` (one
endpoint), a port register whose delay the step refused; the hold miss is
``u_seq.pend_filter_q[8]`` at the fast corner, whose clock runs through a clock
reach buffer 250 ps of slew away from its leaf; and the port skew comes from a
late register, ``u_seq.sum_finish_q`` (4.541 ns against a mean of 4.108 ns),
which the flow can lift only when a clock reach buffer lies in its path. Sign-off
reads the skew from the midpoint of early and late arrival, the flow from the
late one, so the flow's figures stand about 0.25 ns above sign-off's.

The copy's layout after that repair, filled (exp42, before its second round):

.. image:: pictures/fdlm_part_exp42_34.png
   :width: 45%

rel40's partition
-----------------

rel40's partition routed with 0 violations in 1 h 29 min (1 h 16 min in
rel38, with a copy's repair running beside it). Its extraction
(``runs/34/rel40_routed_extraction.txt``) reads much worse than rel38's:

================================ ================ ================
extraction after routing         rel38            rel40
================================ ================ ================
setup, slow corner               -0.051 ns        -0.369 ns
hold, worst corner               -0.069 ns        -0.125 ns (slow)
slew misses (flow's view)        36               19
================================ ================ ================

Both misses are at memory pins, whose hold times at the slow corner are large
(0.851 ns at ``u_hist``'s ``A_BM[15]``) and whose clocks came 0.76 ns after
the launching registers' (``runs/34/rel40_memory_hold.txt``):

* setup -0.369 ns at ``u_seq.u_coef.u_sram/A_ADDR[0]``, from
  ``u_seq.slot_q[1]``, through seven ``sg13g2_dlygate4sd3_1`` hold buffers
  (4.4 ns together), two of them on the shared end of every path to the pin,
  where the fast corner's shortest path, from ``u_seq.walk_step_q[2]``, keeps
  0.419 ns of hold slack;
* hold -0.125 ns at the slow corner on ``u_hist.u_hist.u_sram/A_BM[15]`` to
  ``[19]``, from ``u_hist.ahead_modes_q[0]``, the held modes of bdedcfa's new
  slot ahead of the walk, through four cells.

The repair after routing (7f5c488, ``runs/34/rel40_repair.txt``) then
resized and buffered the ``u_coef`` address path (estimate +0.029 ns), put
clock buffers beside 20 registers short of setup slack (no port register lay
more than 0.3 ns before the mean of 3.646 ns), lifted 4 clock reach buffers,
added 134 hold buffers and routed clean after one antenna round. Its
extraction reads setup +0.117 ns and hold +0.148 ns at the slow corner, hold
+0.050 ns at the fast corner, and 3 slew misses in the flow's own check (which
sign-off's electrical check passed on both copies). This is the first routed
partition of the repaired RTL without a timing miss in the flow's extraction.
Its fill, its sign-off and the top (placed, whose tree stage waits for the
partition's final views) had not ended when this record was written, so the
port-skew goal and the sign-off verdict are unknown.
