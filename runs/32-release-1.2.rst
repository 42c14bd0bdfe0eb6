Run 32: release 1.2, the repaired RTL laid out again
=====================================================

Run 32 is the first layout of the repaired RTL, for release 1.2: ``make -j2
signoff`` from clean clones in empty build folders. The RTL changes from
d32d073, which every earlier release carries, to the repairs below, and the
flow is run 31's with buffering in the repair after routing (13b3496). It is
not yet a release: no build of it has reached the top's sign-off.

Builds
------

============ ========= ====================================================================
build        commit    end
============ ========= ====================================================================
first        166ff5c   stopped in the partition's clock-tree stage: its placement missed
                       setup by 0.912 ns on a path that the repairs had made, and the tree
                       stage's repair began at -4.758 ns on global-route parasitics
second       d3a9003   partition routed clean, then its repair after routing stopped in
                       the first antenna round (DPL-0036); the top had been placed
second, from 8c825eb   rerun from the partition's repair after routing in the same build
the repair             folder, with the antenna rounds' clearing widened: stopped in the
                       same place, on the same two diodes
============ ========= ====================================================================

The first build's failing path ran from ``u_seq.drain_q`` through the
sequencer's accept, the beat and the restart's override of the waves into lane
0's first operand (38 cells). d3a9003 cuts the beat out of those paths without a
change of function: the final cycle is registered, the override is dropped
since no lane takes an input in the beat's cycle, and lane 0's first operand is
formed by a subtractor of its own. The second build's partition then placed at
+0.242 ns (``runs/32/timing_place_excerpt.txt``, ``make part-timing`` on a copy
of its placement), ended its tree stage at -0.763 ns and its global routing at
-0.519 ns on global-route parasitics (run 31: -0.611 and -0.404 ns), with 80
balance buffers (68) and no overflow, routed with 0 violations in 1 h 18 min
(33,833 after the first pass, 892 after the fourth), and read -0.059 ns at one endpoint once extracted (lane 0's first
operand, ``u_lane[0].u_core.operand_b_q[17]``), hold +0.052 ns.

Its repair after routing then stopped (``Error: eco.tcl, 191 DPL-0036``). The
first antenna round found 9 nets over the rule, one of them ``net29995`` into
``u_hist.u_hist.u_sram/A_ADDR[7]``, took out the capacitor and fill cells
within 12 by 4 um of each gate, and the legalizer found no site for two of the
round's diodes. 4 um below a memory lies inside its 10 um halo, where no row
is, so nothing was cleared beside that pin. The repair's own first clearing,
36 by 12 um, had passed for the 32 nets before it. 8c825eb gives the rounds the
same 36 by 12 um. The rerun from the repair took out 2,392 cells beside the
nine nets (560 before) and stopped on the same two diodes, ``ANTENNA_149`` and
``ANTENNA_150`` (``runs/32/eco_antenna_round_excerpt.txt``), so the clearing
is not the cause, or not the whole of it; the next commit returns the rounds to
12 by 4 um. Which nets those diodes serve and
where ``repair_antennas`` put them was not found: the session holds them only
in memory, and the run stopped before writing a database. The partition's
sign-off, the top's tree, routing and sign-off, the project checks and
``make handoff`` were not run on the repaired RTL.

Layout picture of the routed partition before its repair:
``runs/pictures/fdlm_part_routed_32.png``. Excerpts:
``runs/32/timing_place_excerpt.txt``, ``runs/32/routed_partition_excerpt.txt``.

After the run, ``make top-early`` (CI) stopped in read_slang's strict
elaboration of the top on ``any_pending`` used before its declaration in
``fdlm_seq``; 32da4cb moves the declaration, and ``make top-early`` then
passes. Every other step of ``.ci/run`` passed on a clean clone of bec04a1.

Open
----

* The antenna round's two diodes: write the database when the round's
  legalization fails, find their nets and places, and mend the round; then one
  clean ``make -j2 signoff`` and ``make handoff`` of the repair commit.
* Lane 0's first operand is the partition's worst routed path (-0.059 ns
  before the repair after routing, whose setup pass then found no violation at
  its 0.1 ns margin); its sign-off slack is not known yet.

RTL repairs
-----------

Each repair comes with a case that fails on the RTL of d32d073 and passes now.
The top-level cases are parts of one new run, ``schedule``, since the bench
takes at most 12 runs and the testbench and the eleven earlier command files
are locked. Each part was also played alone against the old RTL.

* A coefficient write granted in the cycle of a pass start restarted the
  prefetch walk inside the pass. ``fdlm_seq`` leaves the walk alone then. Old
  RTL on the writes-beside-a-start part: command 2097, end 0's current differs.
* A pass shorter than the direct unit's work replaced the group values before
  their last read. ``fdlm_reduce`` rounds a pass's group values only outside
  cycles 6 to 24 of the beat (``group_hold``). Old RTL on the short-pass part:
  end 0 Ih_0 0x3339a8 expected, 0x3337b5 taken.
* The step count since a restart added 257 at a wrap of the step number.
  ``fdlm_hist`` forms the step gap at 8 bits. Old RTL on the step-wrap part:
  command 2731, end 2 in step 257.
* A partner wave in the cycle of a restart beat was erased. ``fdlm_hist``'s
  ``keep`` also sees the wave of the beat's own cycle. Old RTL on the five-lane
  test: 0 passed, 1 failed at command 762.
* Lanes starting with Yc or Ti entries held every lane up to 18 cycles (step
  284). The direct unit forms vm, am and im first (im of all modes in cycle 9),
  the pass starts once its first inputs are present, and the credit returns at
  the drain while a beat that arrives then waits in the port registers. Old
  RTL on the packing part: longest saturated step 284 cycles, then a paced
  latency of 35 cycles, which fails.
* A one-domain reset could complete or repeat a register access.
  ``fdlm_bridge`` uses the other side's tag two stages after its synchronizer.
  Old RTL on ``tests/bridge``: 167 passed, 35 failed.

The step figures of the worst filter mix (the packing part of ``schedule``) and
of the workload, from the testbench and from ``scripts/bench_lanes.sh``:

======= ======================== ================= ================
LANES   packing (worst mix)      workload          latency
======= ======================== ================= ================
3       268 (284 at d32d073)     262 (266)         31 (27)
4       269                      263               31
5       270                      264               31
======= ======================== ================= ================

The latency rises by four cycles, since Ih now follows vm, hm' and am on each
of the three phase accumulators (current in cycle 24 of the beat, 20 before).

Mutants on the new RTL (``signoff --only mutants``): top 28 of 30 and 19 of 20
on 166ff5c, whose survivors are the three that ``doc/verification.rst``
explains (``test_mode`` of ``u_part0``'s lane reset stage,
``u_part1.u_seq.index_q[17]`` inverted, ``u_part2.u_seq.primed_q`` not reset).
The partition's draw on 166ff5c left one control survivor, ``!any_pending``
stuck at 0 in ``u_seq.start``, which stops every pass of an end without
entries; ``schedule`` now runs end 2 without entries in its short-pass part,
the mutant hangs the bench there, and the partition's draw at the commit that
adds it catches 30 of 30 and 20 of 20.
