Run 37: the clock balance's target, and two partition builds from it
====================================================================

Run 36's builds of the marks per slot (rel43, rel44, rel45) all stopped at or
before the partition's global route: rel44 (density 0.66) and rel45 (0.64)
overflowed there (410 and 610, GRT-0116), and the tree stage's repair had
ended at -3.9 to -5.3 ns against release 1.2's -1.489 ns. Their tree stages
added 319 to 449 balance buffers, against 91 in release 1.2 (rel41). Run 37
traces the balance on rel45's databases with scripts outside the build, and
changes the balance's rule (aa72796). Two partition builds then start from
clean clones side by side: rel46 with the new rule, and rel47 without the
balance stage (9fd0f8a, a commit outside main). The record is written while
they run; the sections below say what had ended.

All figures are at the slow corner, with the flow's estimates after a global
route (``estimate_parasitics -global_routing``), without the repair that
follows the balance in the flow, unless a line says otherwise.

Where the balance buffers went
------------------------------

``flow/lib/clock_balance.tcl`` balanced each branch point of the tree, from
the leaves up, to the latest of its branches: a branch whose sinks arrived on
average more than 0.15 ns before that latest sibling got a chain of
``sg13g2_buf_2``. A balanced subtree's mean then lies within the tolerance of
its latest pin, and its parent balances to that, so the latest pin of the
whole tree sets the delay at every level.

rel45's tree-stage database (``4_1_cts.odb``) with its 319 balance buffers
removed, routed globally with the platform's global-route settings (the
tree's non-default rule kept), shows it. The root net's two branches came to
3.108 ns (the register tree, 996 sinks) and 3.445 ns (the rest, 6,704 sinks),
and at each level below, down to a leaf net, the latest branch is the one that
holds the coefficient memory: on that leaf net a clock gate's 64 registers
(2.810 ns) sit beside a branch of 6 sinks (3.445 ns once balanced inside)
behind the tree builder's delay chain, which also clocks the coefficient and
history memories. Before any balance, the coefficient memory's clock pin came
to 3.570 ns, the latest of the 7,700 clock pins of registers and memories,
whose mean was 2.955 ns (from 2.485 ns, 0.10 and 0.90 quantiles 2.776 and
3.115 ns). The same pin on rel41's database came to 3.278 ns, against a mean
of 2.850 ns.

The new rule
------------

aa72796 caps the balance at a target: each pass takes the 0.9 quantile of the
register clock pins' arrivals (``CLOCK_BALANCE_QUANTILE``; the script takes
every sequential cell's clock pin, so the four memories' pins count among the
7,700), and no branch is delayed past it. A later sibling, such as a memory's clock pin or a few
registers routed round a band, then sets no delay above the target. A
quantile of 1 takes the latest register pin. A quantile outside (0, 1] stops
the stage (FLW-1016; seen with 1.5, in a session that called the procedure
alone).

On rel45's tree-stage database stripped of its balance buffers, routed with
the flow's own settings (``flow/lib/global_route.tcl``: its layer
adjustments, and the tree's non-default rule taken off):

=========================== ======= ============================================= ================= ============
balance                     buffers clock pins (ns): min / mean / max             setup WNS / TNS   hold WNS
=========================== ======= ============================================= ================= ============
none                        0       2.789 / 3.638 / 5.752 (0.9 quantile 4.112)    -3.547 / -483.8   -1.927
latest sibling (quantile 1) 374     not measured                                  not measured      not measured
quantile 0.9                235     not measured                                  not measured      not measured
=========================== ======= ============================================= ================= ============

That database carries the repair that followed the old balance, so its
figures without the balance are not a tree as the builder leaves it. On
rel45's placement (``3_place.odb``) with the tree built again by the flow's
command (``clock_tree_synthesis`` with the flow's arguments, then the
flow's split of wide clock nets, without the scan restitch):

============================== ========== ============================================ =============== ==============
tree                           tree cells clock pins (ns): min / mean / max            setup WNS / TNS hold WNS / TNS
============================== ========== ============================================ =============== ==============
as built                       2,581      2.453 / 2.959 / 3.735 (p10 2.739, p90 3.186) -4.139 / -844.2 -0.646 / -26.0
as built, ``-balance_levels``  2,581      the same figures                             the same        the same
buffers every 100 um, not 250  2,875      2.980 / 3.404 / 4.321 (p10 3.168, p90 3.634) -4.016 / -787.7 -0.893 / -20.0
as built, then balanced at 0.9 2,678      3.006 / 3.311 / 4.015 (p10 3.173, p90 3.458) -4.728 / -836.3 -0.572 / -15.9
============================== ========== ============================================ =============== ==============

The balance at 0.9 took 97 buffers in its two passes (79 and 18). It narrowed
the middle of the spread (0.10 to 0.90 quantiles from 0.447 to 0.285 ns),
raised the mean by 0.35 ns, and cost the worst setup path 0.59 ns before any
repair, while TNS and hold improved a little. The memories' clock pins came to
3.02 to 3.78 ns as built and 3.38 to 3.99 ns after the balance.

The worst path and the overflow
-------------------------------

On the stripped database the worst setup path runs from
``u_seq.pend_filter_q[4]`` to ``u_seq.g_lane[0].next_entry_q[15]`` (-3.547
ns): 9.37 ns from the launching clock pin to the data pin, against a period of
7.407 ns. Its launching register drives 0.548 pF (a slew of 1.73 ns), and a
``nor3_2`` on it 0.153 pF (1.23 ns), both wires that the global route takes
round the memory bands. Its launching clock passes a clock gate and that
gate's subtree, whose last buffer drives 0.370 pF (0.538 ns of wire to the
register); its capturing clock passes the register tree behind six of the tree
builder's delay buffers.

rel45's global route after the tree stage ended with 610 overflow (Metal2 127,
Metal3 285, Metal4 142, Metal5 56; at most 2 on any edge) over a demand of
572,484, against 0 over 536,379 in rel41. 407 of the 610 lie on gcells of no
capacity, and most of it lies round the state memories' east ends (x 600 to
800 um, y 700 to 1,000 um) and west of them (x 0 to 300 um). The memories
stand where rel41 placed them, and as many signal nets span the state band
(96 with pins below y = 700 um and above y = 1,000 um, against 99 in rel41).

Not done: no global route of rel41's or rel45's placement without a tree
ended (both were stopped after 25 minutes in the routing of the unbuilt clock
net, 1,017 and 1,262 terminals).

Where the overflow comes from
-----------------------------

The 407 units of overflow on gcells of no capacity belong to 24 nets, each
crossing 15 to 29 such gcells. Those read on rel45's tree-stage database
(``4_1_cts.odb``) join cells in the band between the two state memories
(y 845 to 916 um) to cells north of ``u_state_a`` (y 1,075 to 1,306 um), at x
280 to 450 um, where the memory spans x 167.5 to 764.0 um: the router ran
them straight over the memory, where no vertical track exists, rather than
round its ends.

Counted on the placements (``3_place.odb``), nets with pins on both sides of a
memory and all their pins within its x span, which the router must take round
an end:

========== =================== =====
memory     rel41 (release 1.2) rel45
========== =================== =====
u_state_b  213                 198
u_state_a  213                 288
u_coef     108                 155
u_hist     0                   0
========== =================== =====

The named registers of each unit, counted by band (``u_seq`` 117 in the band
between the state memories against 5 in rel41, ``u_hist`` 123 against 5),
point to two moves, read from the counts and not traced further: the
sequencer's coefficient registers followed lane 0, which the placement spread
across ``u_state_a``, and part of the history unit followed the marks, which
sit south by the wave ports. The nets that end
round ``u_state_a`` leave the band between the state memories along it, and
that band's horizontal tracks ran out at its ends (x 600 to 800 um, and west
of 300 um).

Global-route capacity
---------------------

Global routing of rel45's tree-stage database with the flow's settings and 30
congestion iterations, then the extra iterations, reproduced the flow's
overflow, and lighter adjustments on Metal2 and Metal3 routed it:

Global routing of rel47's clock tree database in the same way, the flow's
pin access first (the last row repeats the flow's own global route of it,
whose figures it matched exactly):

============================================== ======= ============== =====================
adjustments (Metal2, Metal3, Metal4, Metal5)   demand  overflow       extra iterations
============================================== ======= ============== =====================
0.2, 0.15, 0.1, 0.0                            549,386 0              30
0.2, 0.1, 0.1, 0.0                             547,486 0              11
0.2, 0.1, 0.1, 0.1                             551,042 1 (Metal5)     30
============================================== ======= ============== =====================

fa44c41 sets 0.2, 0.1, 0.1 and none on Metal5 in ``flow/lib/global_route.tcl``,
which the partition's balance and its global route read (the top has its
own). Metal5 was 8 to 10% used in every route above. The last units of
overflow all lay in the band between the state memories at x 655 to 741 um,
where a TopMetal1 strap's via stacks to the rails take horizontal tracks.
More tracks on Metal2 and Metal3 may slow detailed routing, which the builds
measure.

Builds
------

Both from clean clones in empty build folders, ``make -j2 signoff`` at eight
threads a stage, started at 19:32:

* rel46: aa72796 (main), the balance capped at the 0.9 quantile.
* rel47: 9fd0f8a, the same with ``CLOCK_BALANCE = 0``. Its tree stage,
  repaired on placement parasitics, ended at -0.053 ns; its global route then
  overflowed (628, GRT-0116), as rel45's had with the balance.

Both were then stopped (rel46 in its tree stage), moved in the same clones
and folders to the commits with the new adjustments, 7cc321d (rel46) and
a41f961 (rel47, outside main), and started again at 20:16; make reran the
tree stage and the stages after it, since the adjustments are an input of
both.

* rel46 at 7cc321d: the balance took 77 buffers (50 and 27; targets 2.536 and
  2.573 ns), and the tree stage's repair on the global-route estimate ended
  at -1.805 ns (TNS -66.3 ns) on a clock gate's enable (``_179244_/GATE``),
  against -3.946 ns in rel45. Its global route then ended at 5 overflow
  (GRT-0116).
* rel47 at a41f961: 5 overflow (GRT-0116); moved to a59e648 (0.1 on Metal3):
  1 (GRT-0116).

Both were moved again to the adjustments of fa44c41 (rel46 at fa44c41, rel47
at 07209e4, outside main) and started at 21:16. rel46's earlier
make was still running the top's stages after its partition had failed, and
a second make had started beside it in the same folder; both were stopped
within a minute, before either had finished a stage, and rel46 was started
once more.

Both global routes then ended at 0 overflow (demand 547,150 in rel46 and
547,486 in rel47, against 572,484 in rel45), and the stage's repair on the
global-route estimate left:

===================================== ======================== ==================== ====================
build                                 tree stage, setup (ns)   global route, setup  global route, hold
===================================== ======================== ==================== ====================
rel46, fa44c41 (balance, 63 buffers)  -1.306 (TNS -54.9)       -0.610 (TNS -16.3)   +0.080, met
rel47, 07209e4 (no balance)           -0.053 (placement est.)  -0.665 (TNS -26.6)   -0.295, not repaired
release 1.2 (rel41)                   -1.489                   -0.266               met
===================================== ======================== ==================== ====================

rel46's tree stage took 13 minutes, against 48 at 7cc321d, where its balance
routes had overflowed. rel46 goes on as run 37's build of the head; rel47 was
stopped at 21:49 in its detailed route.

rel46's detailed route (``5_2_route``, eight threads; CI ran beside it from
21:49 to 22:34) had not ended when this record was written, and the end of the
working session stops it, so that it reruns whole when the build is started
again. Its violations after each iteration, against release 1.2's (rel41):

========= ============================= ===================
iteration rel46                         release 1.2 (rel41)
========= ============================= ===================
0th       50,630                        35,192
1st       32,007                        19,242
2nd       30,207                        18,684
3rd       9,029 at 80% of it, at 23:49  1,122
========= ============================= ===================

Its iterations took 32, 33 and 34 minutes by the router's own count (rel41:
22, 21 and 19), with 4.1 to 4.3 hours of processor time each against 2.5 to 2.7.

.. image:: pictures/fdlm_part_grt_37.png
   :width: 450

rel46's partition after its global route (``5_1_grt.odb``, drawn by
``flow/lib/picture.tcl`` at 900 pixels): the history and coefficient
memories at the top, the state memories below the middle, with the supply
spines on the centre line crossing ``u_state_b``.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of f04ea28 with an empty HOME: 10 steps
passed, none failed (model, lanes5, bridge, flow-part, early-top, floorplan,
netlist-cases, verdicts, and sign-off's function checks of both levels). The
floorplan checks of the placed partition printed the starting utilization
(55.2% against 53%) as a listed miss, and every floorplan case, the two
listing cases included, was rejected on a line of its own.
