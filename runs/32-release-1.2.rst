Run 32: release 1.2, the repaired RTL laid out again
=====================================================

Run 32 is release 1.2's build: ``make -j2 signoff`` and ``make handoff`` from a
clean clone of d3a9003 in an empty build folder. The RTL changes from d32d073,
which every earlier release carries, to the repairs below, and the flow is run
31's with buffering in the repair after routing (13b3496). The commits after
d3a9003 change tests, documents and records only, and were pulled into the
clone before the sign-off runs.

A first build of 166ff5c was stopped in the partition's clock-tree stage: its
placement missed setup by 0.912 ns on a path that the repairs had made, from
``u_seq.drain_q`` through the sequencer's accept, the beat and the restart's
override of the waves into lane 0's first operand (38 cells), and the tree
stage's repair began at -4.758 ns on global-route parasitics. d3a9003 cuts the
beat out of those paths (the final cycle registered, the override dropped since
no lane takes an input in the beat's cycle, lane 0's first operand formed by a
subtractor of its own) without a change of function.

RTL repairs
-----------

Each repair comes with a case that fails on the RTL of d32d073 and passes now.
The top-level cases are parts of one new run, ``schedule``, since the bench
takes at most 12 runs and the testbench and the eleven earlier command files
are locked. Each part was also played alone against the old RTL.

============================================= =========================== ============================================
defect                                        repair                      old RTL on its case
============================================= =========================== ============================================
coefficient write granted in the cycle of a   ``fdlm_seq``: such a write  writes beside a pass start: command 2097,
pass start restarted the prefetch walk inside leaves the walk alone        end 0's current differs
the pass
a pass shorter than the direct unit's work    ``fdlm_reduce`` rounds a    short passes: command 653 (641 once end 2
replaced the group values before their last   pass's group values only    runs empty), end 0 Ih_0 0x3339a8 expected,
read                                          outside cycles 6 to 24      0x3337b5 taken
                                              (``group_hold``)
step count since a restart added 257 at a     ``fdlm_hist``: the step gap step wraps: command 2731, end 2 in step 257
wrap of the step number                       is formed at 8 bits
a partner wave in the cycle of the restart    ``fdlm_hist``: ``keep``     five-lane test: 0 passed, 1 failed at command
beat was erased                               also sees the wave of the   762
                                              beat's own cycle
lanes starting with Yc or Ti entries held the direct unit forms vm, am   packing: longest saturated step 284 cycles,
every lane up to 18 cycles: step 284          and im first (im of all     then paced latency 35 cycles, which fails
                                              modes in cycle 9); the
                                              pass starts once its first
                                              inputs are present; the
                                              credit returns at the
                                              drain and a beat that
                                              arrives then waits in the
                                              port registers
a one-domain reset could complete or repeat   ``fdlm_bridge``: each side  ``tests/bridge``: 167 passed, 35 failed
a register access                             uses the other's tag two
                                              stages after its
                                              synchronizer
============================================= =========================== ============================================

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
