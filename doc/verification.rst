Arbelos-FDLM verification
=========================

The block is verified by one self-checking testbench of the top level,
``tb/fdlm_tb.sv``, which replays scenarios that the reference model writes. The
model (``model/fdlm_model.py``) follows the arithmetic of the specification bit
for bit, and ``model/make_cases.py`` turns each scenario into a command file in
``tests/cases/``. The testbench plays the solver and the AHB-Lite master, varies
the timing that the model does not see (beat spacing, back-pressure, resets),
and compares every history-current beat with the model's.

The outputs of the block depend only on the order of the voltage beats and of
the register writes between them, never on their spacing, so the model needs no
cycle timing. The testbench checks the timing bounds itself.

Command files
-------------

A command file holds one 128-bit word per line, as 32 hexadecimal digits, read
with ``$readmemh``. Lines that start with ``//`` are comments. Bits 127:120 hold
the operation. The testbench runs the commands in order. A command that uses the
AHB port or the voltage port finishes before the next one starts, except where
the table says otherwise.

==== ============ ==================================================================
op   name         fields and action
==== ============ ==================================================================
0x01 WRITE        [111:96] address, [31:0] data. AHB write, expects OKAY.
0x02 READ         [111:96] address, [95:64] mask, [31:0] value. AHB read, expects OKAY
                  and equal data under the mask.
0x03 BAD          [116] write, [114:112] size, [111:96] address. Expects ERROR.
0x04 READ_EITHER  [111:96] address, [63:32] other value, [31:0] value. AHB read,
                  expects OKAY and one of the two values.
0x10 BEAT         [116] first, [113:112] end, [71:0] data. Offers a voltage beat and
                  waits until it is taken. It does not wait for the current.
0x11 EXPECT       [113:112] end, [71:0] data. Appends a current beat to the queue of
                  expected beats, which ``iout`` must deliver in order.
0x20 PACE         [31:0] n. Waits until n core cycles have passed since the previous
                  PACE. The first PACE waits for nothing.
0x21 WAIT         [31:0] n. Waits n core cycles.
0x22 DRAIN        Waits until every expected current has arrived (at most 4,000
                  cycles), then 300 cycles more in which no current may arrive.
0x30 CORE_RESET   [31:0] n. Pulls ``core_rst_n`` low between two clock edges for n
                  core cycles, in mid-traffic if beats are in flight. The currents
                  of beats taken before the reset are lost, so the queue of expected
                  beats is emptied. ``vin_ready`` and ``iout_valid`` must stay 0
                  while the reset is low. The next command starts in the first
                  cycle after the release.
0x31 FABRIC_RESET [31:0] n, [112] abort, [113] abort is a write, [111:96] address,
                  [95:64] write data. With abort set, starts that AHB transfer and
                  pulls ``hresetn`` low four ``hclk`` cycles into its data phase,
                  so that the request has reached the core side. The aborted
                  transfer's response is ignored. ``hresetn`` stays low n ``hclk``
                  cycles, and the next command starts in the first ``hclk`` cycle
                  after the release.
0x32 IOUT_STALL   [31:0] n. Holds ``iout_ready`` at 0 for the next n core cycles,
                  while the following commands go on.
0x33 CORE_HOLD    [0] level. Drives ``core_rst_n`` to the level and goes on, so that
                  commands can run while the core is held in reset.
0x40 MARK         [7:0] 1 starts, 2 ends the paced workload window, 3 starts and 4
                  ends the saturated window.
0xFF END          Runs DRAIN, then prints the figures and the verdict.
==== ============ ==================================================================

The first AHB command after a reset or a CORE_HOLD release may be answered with
ERROR while the core side is still synchronizing the release. The testbench
repeats it, at most 16 times, until it gets OKAY. Any other ERROR where OKAY is
expected fails the run.

Testbench
---------

The testbench drives ``core_clk`` at the period given by ``+period_ns`` and
``hclk`` at 10 ns, started at a phase unrelated to the core clock. It resets both
domains at the start and holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0.
It is the only master and the block the only slave on the AHB-Lite bus, so
``ahb_hready`` follows ``ahb_hreadyout``. Inputs change on the falling edges of
their clocks. Between beats and transfers the end, address, data and control
fields carry random values, so the block must qualify them by valid or by the
transfer type. Before the first beat the testbench reads ``PSTATUS`` of
partition 0 once for the lane count, an access that the command file does not
list.

The testbench follows the ``ENABLE`` writes and the ``vin_first`` beats to know
which beats return a current, and so which voltage beat each current answers.
An aborted write to ``ENABLE`` leaves that unknown, and the latency check then
stops until the next core reset.

Every run applies the following checks. The first failure ends the run with
``BENCH FAIL`` and the reason, which gives the cycle and, where they apply, the
index of the command and the expected and received values.

================= =================================================================
check             rule
================= =================================================================
currents          each current beat taken equals the oldest expected beat in end
                  and data, and none is taken while none is expected
held current      a current beat, once offered, stays unchanged until it is taken
latency           each beat taken between ``MARK`` 1 and 2 is offered within 32
                  cycles, unless ``iout_ready`` was 0 in between
core reset        ``vin_ready`` and ``iout_valid`` are 0 while ``core_rst_n`` is 0
fabric reset      ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 while ``hresetn`` is 0
AHB response      OKAY is one cycle with ``ahb_hresp`` at 0, ERROR two cycles with
                  ``ahb_hreadyout`` 0 and then 1, and the bus shows a ready OKAY
                  outside transfers
drain             ``DRAIN`` and ``END`` find every expected current within 4,000
                  cycles and no current in the 300 cycles after
unknown values    no X on ``vin_ready``, ``iout_valid``, ``ahb_hreadyout``,
                  ``ahb_hresp`` and ``scan_out`` after reset, nor on an offered
                  current beat or read data
watchdog          every command ends within 20,000 core cycles beyond its own wait
================= =================================================================

At ``END`` the testbench prints these figures, and ``BENCH PASS`` last.

==================== ==============================================================
figure               measured as
==================== ==============================================================
``latency_cycles``   worst latency of a beat taken between ``MARK`` 1 and 2, from
                     the edge that takes the voltage beat to the edge after which
                     its current is first offered
``step_cycles``      longest interval between two beats of one end, both taken
                     between ``MARK`` 3 and 4, while beats are offered as fast as
                     they are taken
``poles``            entries configured for end 0 by the ``COUNT`` writes of the run,
                     at most 42 for each lane
``lanes``            ``PSTATUS[3:0]`` of partition 0
==================== ==============================================================

The testbench is locked with the sign-off limits and reports these figures
without failing on them; the limits of ``signoff/fdlm.limits.toml`` bound
``step_cycles`` at 270 and ``latency_cycles`` at 32, for the workload run and,
through ``bench_max_step_cycles`` and ``bench_max_latency_cycles``, for every run.

Runs
----

Each run plays one command file, named by ``+test``. All of them also exercise
the register bus and compare every current.

================ ==================================================================
run              what it shows
================ ==================================================================
workload         four ends at full pole capacity, 30 steps paced at 270 cycles,
                 coefficient reads while passes run, then 6 steps as fast as the
                 block takes them, which give the latency and step figures and
                 the activity for power
core_reset       a core reset between two beats of one step, an access in the
                 first cycle after it, dropped beats while no end is enabled,
                 registers cleared and the coefficient memory kept
fabric_reset     ``hresetn`` pulses during a coefficient read of ``u_part3`` and
                 during a write, with the first transfer after each release
                 answered with the addressed value while traffic goes on
backpressure     ``iout_ready`` low for 300 cycles during paced and saturated
                 traffic, so ``vin_ready`` falls and no current is lost
ahb_errors       ERROR for byte and halfword sizes, misaligned and unmapped
                 addresses and a core held in reset, OKAY with 0 for unlisted
                 words, and every count read back after a write to an unused
                 coefficient word that shares its low address bits
delays           D = 3 and D = 255 with fractions, partners leading and lagging
                 by 200 cycles, a delay change on each line, and written values
                 of D = 1 and D = 2 read back as 3
partners         ends enabled in different steps and in mid-traffic, an end that
                 is its own partner, a partner change, beats of disabled ends and
                 a step out of order, with ``ERRORS`` and ``STEP`` read back
slow_poles       poles from 1 Hz to 100 kHz, near full scale on one line and at
                 0.4% of full scale on the other, then steps whose inputs make
                 a real pole's rounding carry into bit 24 of its new state in
                 lane 2 of every end
direct_terms     nonzero direct terms in every filter class, with all 75 constants
                 of every partition read back while the passes run
random           random filter sets, delays, gaps, stalls and register reads, a
                 lane with one entry too many while passes run,
                 ``COUNT_ERROR`` raised and cleared for each lane of each
                 partition, and rounding carries in lanes 0 and 1
restarts         partial lanes with complex poles and empty filters in each lane,
                 and two partner changes in which the new partner's beat follows
                 the old partner's at once, so that two waves meet at one
                 destination. Every end then restarts in a step from 128 to
                 255, after the step number has wrapped, while its partner
                 sends nothing, and must read the slots written before the
                 restart as zero. Line A keeps D = 3 in every mode, and end 3
                 starts its lanes with the H filter of each mode in turn, whose
                 first pole is a fast real one. End 1 then shrinks its filter
                 set, so that words of the old set lie behind its lanes' last
                 entries (unwritten words read as all ones and would add
                 nothing).
schedule         five parts, each loaded before the ends' first step or while
                 they are disabled for a step, so that every end restarts (an enable takes effect at a first
                 beat, and the case's currents hold with any power-up contents
                 of the memories: Verilator with random initial state passes it
                 for seeds 1 to 3). Short passes: at most one Tv or H entry a lane,
                 and no entry at all in end 2, so that a pass ends before the direct unit has read the group
                 values of its beat; end 0 carries vm_0 into Ih_0 through Gm_00
                 alone, so that Ih_0 shows which pass's ptv_0 was read. Writes
                 beside a pass start: end 0's beat of the next step waits in the
                 link for the credit of its last one, and a write of an unused
                 coefficient word follows it at a delay that grows by one cycle
                 a step, so that one write reaches the partition in the cycle in
                 which the pass starts. Packing: four ends at full capacity
                 whose lanes start with entries that wait for vm or im (a last
                 lane of Ti filters only, one Tv entry a lane ahead of Ti
                 entries, every lane on im_2, a lane of Yc filters only); 8
                 steps as fast as taken give the step figure of the worst filter
                 mix, then 12 paced steps the latency. Coefficient writes:
                 four ends at full capacity, each with a last lane of Ti
                 filters and random filters in the other lanes, run 40 paced
                 steps and 17 steps as fast as taken, while AHB writes give
                 the ends' coefficient words the values that they hold. The
                 writes follow each step's beats (in the fast steps, the beats
                 of ends 0 and 1), so that some reach a partition between the
                 final cycle of one pass and the start of the next. Step
                 wraps: six entries an end, beats as fast as taken up to step
                 524, so the step number wraps twice. Line A has D = 3, 3 and
                 4, line B D = 7, 9 and 11. End 2 becomes its own partner in
                 step 254 and takes end
                 3 again in step 511, and after each restart it must read the
                 slots written before it as zero, while the clearing walk has
                 not yet reached them. Ends 0, 1 and 3 run without a restart
                 from the part's start and read their partners' waves across
                 the wrap at step 512, with their step counts at 255.
================ ==================================================================

Partition with five lanes
-------------------------

The testbench cannot override ``LANES``, so ``tests/lanes5`` builds
``fdlm_part`` with ``LANES`` = 5 in its own testbench and plays
``tests/cases/lanes5.hex``. Register commands in end 0's window become
partition register requests at the offset within the window, beats of end 0
become partition beats with the step number and restart that the top would
give, and end 0's outgoing waves return to its own wave input while it is its
own partner. End 0 starts enabled and as its own partner. When ``PARTNER``
gives end 0 another partner, the testbench presents instead the waves of the
command file's WAVE commands, which only this testbench knows. Commands that
have no meaning at this level are counted and skipped: accesses outside end 0's
window other than writes to ``ENABLE`` and ``PARTNER``, ``BAD``,
``FABRIC_RESET`` and ``IOUT_STALL``. The test requires 210 configured entries
and ``PSTATUS`` reading 5 lanes, compares every current, checks that each beat's credit returns within
262 cycles, and requires at least one coefficient read while a pass runs and
at least one WAVE command. It ends with ``1 passed, 0 failed`` or ``0 passed, 1
failed``, and fails when the command file is missing.

==== ============ ==================================================================
op   name         fields and action
==== ============ ==================================================================
0x12 WAVE         [116] with the next beat, [113:112] mode, [103:96] step, [20:0]
                  wave. Presents the wave at the partition's wave input for one
                  cycle, at once or, with [116] set, in the cycle of the next beat.
                  Fails while end 0 is its own partner.
==== ============ ==================================================================

The case ends with three restarts of end 0 at D = 3, in which the new partner's
wave of one mode (0, 1, then 2) arrives in the cycle of the restart beat and
the other two modes a few cycles later, followed by five steps with all three
waves after each beat.

Four more restarts follow, with every beat sent in the cycle after the
partition's credit, so that a restart beat of step r waits in the port
registers while the last pass drains. In the first, the partner's wave of step
r + 1 in mode 2 arrives in the cycle after the restart beat and the three waves
of step r in the next three cycles. In the second, the three waves of step r
come first and the wave of step r + 1 follows them. In the third, an idle
partition takes the restart beat at once and the wave of step r + 1 arrives in
the next cycle. In the fourth, an idle partition takes the restart beat
together with the wave of step r + 1 in mode 1. The remaining waves of each step
follow its beat by a few cycles. Every wave in these restarts arrives in the
restart beat's cycle or after it, so the currents hold only if the clearing walk
keeps all of them.

``tests/lanes5`` then plays ``tests/cases/lanes5_restarts.hex`` in a second run
of the same testbench (``+case=lanes5_restarts``), with the same configuration,
D = 3 in every mode and four restarts that test the history's restart rules at
the partition's ports. In the first, an idle partition takes the restart beat
of step r and the partner's waves w_1(r + 1) and w_1(r + 2) arrive in the next
two cycles, ahead of the clearing walk, followed by the three waves of step r.
In the second, the restart beat waits in the port registers while the last
pass drains, and w_1(r + 1), w_0(r + 2) and w_2(r + 3) arrive in the next three
cycles. In the third, the three waves of step r arrive while the pass of step
r - 1 runs, 60 cycles after its beat, then w_0(r + 1), and then the restart
beat of step r, which the partition takes in the cycle after its credit. The
fourth is the third with w_0(r + 1) and w_2(r + 3). After each restart, the
beats of the following steps come as early as the credit allows, each followed
after four cycles by the partner's waves of its step that were not sent early.
The currents hold only if the walk keeps every wave that arrives after the
restart beat, keeps slot r, and clears the waves of later steps that arrived
before the restart beat, which the partner sends again after their beats. On
the RTL of commit c5c0a82, which kept only the latest wave's step and one slot
ahead of the walk, the case fails at command 696, and each of the four
restarts alone fails as well; on the RTL of commit 067d04b it passes.

Register bus bridge
-------------------

RTL simulation passes every synchronizer of ``fdlm_bridge`` in the same cycle,
so the top-level testbench cannot see the skew between two crossings.
``tests/bridge`` builds ``fdlm_ahb`` and ``fdlm_bridge`` with the reset
synchronizers of ``fdlm`` and a core-side register bus with the timing of
``fdlm_cfg``'s top registers. It delays ``alive_q``, ``fabric_alive_q`` and
``core_ready`` by 3 ns, inside the crossings' 7.4 ns bound, on their way into the
first stages of ``u_sync_alive``, ``u_sync_fabric`` and ``u_sync_echo``. The
testbench forces those first stages to what they would capture from the delayed
wire, so the RTL itself is simulated unchanged.

The test sweeps 80 core resets across the data phase of a read that follows
another read, 80 across that of a write, and 40 ``hresetn`` pulses across the
40 ns from the end of a single write into the next write. It requires that

* a transfer ends with OKAY only after the core side has answered it, and then
  carries that answer's data, so every transfer whose access a core reset cut
  short ends with ERROR,
* each core-side access matches, in order, a request that the fabric side
  issued, with its address, write flag and write data, and none is taken twice,
* the port answers an undisturbed read with OKAY before the sweeps, after each
  reset and at the end.

Each reset and the reads before and after the sweeps count as one result, and
the test ends with ``202 passed, 0 failed`` or a count of failures. It must
also reject ``tests/cases/bridge_tags_unsettled.sv``, a bridge that uses each
synchronized tag in the cycle in which it arrives. The test models a fixed wire
delay and no metastability, so the second settling stage, which covers a
metastable first stage, is not exercised by it.

Surviving mutants
-----------------

On the RTL of commit 067d04b the partition's draw catches 30 of 30 and 20 of
20, and the top's catches 27 of 30 and 19 of 20, with four of the control draw
judged equivalent by the check (``signoff run signoff/fdlm_part.toml --only
lock,design,bench,mutants`` and ``signoff run signoff/fdlm.toml --only
lock,design,bench,mutants,coverage`` on that commit). Three survivors of the top
are arguments of earlier releases, whose rows below still hold for this RTL:
the first three rows (mutants 22, 97 and 14 of this draw), traced by hand and
with a monitor over the runs of commit 00d1bb9.

The fourth survivor, mutant 2, inverts the restart condition of the history's
marks in ``u_part2.u_hist``, so that a mark lasts one cycle, except the restart
slot's. It changes the memory only where, during a walk, a wave or the walk
meets a slot that a wave wrote two or more cycles before. A monitor added to a
scratch copy of this RTL, over the twelve runs of the testbench, found no such
wave, and the walk meeting such a slot twice, both in ``restarts``: in
``u_part2``, the walks of the restarts of steps 140 and 154 reach slot r - 1,
which the partner's waves of step r - 1 wrote after the restart beat. The
mutant clears that slot, as the RTL of commit c5c0a82 did. The slot is read
next for step r + 255, and the walks of the next restarts (steps 147 and 161)
clear it first. This is an argument with a monitor, not a proof. The five-lane
test fails with the mutant applied by hand, at command 907 of ``lanes5`` and at
command 690 of ``lanes5_restarts``.

======================================= =========================================
mutant                                  why no output changes
======================================= =========================================
``u_part1.u_seq.index_q[17]`` inverted  the register then toggles between loads
                                        and shows its true value every second
                                        cycle; its only reader, lane 2's state
                                        write address, is used six cycles after
                                        the load
``u_part2.u_seq.primed_q`` not reset    the register fills with ones during the
                                        reset, and no pass can start in the two
                                        cycles after the release, because the
                                        count walk that must come first takes six
``test_mode`` inverted in ``u_part0``'s part 0 leaves reset two cycles early
lane reset stage                        (functional mode); nothing reaches it
                                        before the bridge's reset handshake,
                                        about ten cycles after the release
``sweep_start`` inverted as the         at the top, a partner's waves of a step
condition of the marks' restart load    arrive in three consecutive cycles, so
in ``u_part2.u_hist``                   each wave of a burst still sees the mark
                                        of the one before; the only slot that
                                        the walk meets after a wave is slot
                                        r - 1, which no read reaches before the
                                        next restart's walk
======================================= =========================================

Running
-------

Run the testbench through sign-off, for example::

  signoff run signoff/fdlm.toml --only lock,design,bench
  signoff run signoff/fdlm_part.toml --only lock,design,bench

The partition level runs the same testbench and judges ``dut.u_part0``. Run
the five-lane test with::

  make -C tests/lanes5

It builds in ``build/lanes5`` unless you give another folder as ``BUILD``.
Run the bridge test and its bad case with::

  make -C tests/bridge run cases

or ``make sim-bridge``, which builds in ``build/bridge``.
