Run 29: release 1.1, both levels rebuilt from a clean checkout, flat timing and the black-box markers at their causes
=====================================================================================================================

Release 1.1 is rebuilt from run 28's flow (``runs/28-release-1.1.rst``) with
two changes, each at a cause that run 28 found, and a third that was tried and withdrawn:

- The top's setup repair works to a margin of 0.4 ns in place of 0.1 ns
  (``SETUP_SLACK_MARGIN`` in ``flow/fdlm/config.mk``, 99fcc11). Run 28's flat
  timing missed by 0.069 ns at the slow corner in functional mode, on
  ``scan_in[14]`` and ``scan_in[12]`` into chain heads of ``u_part3``, which
  sign-off's hierarchical top run passed at +0.180 ns or better.
- Signal vias are kept out of the partition's outer 3.36 um on its west, east
  and north edges (``flow/fdlm_part/spines.tcl``, 062ec06). Run 28's ``make
  drc-markers`` found 16 M3.d markers: lone via pads, 2.255 and 2.310 um
  inside the partitions' west edges, in sign-off's black-box band of the top.
- Tried and withdrawn: the spare cells' sets counted for the whole partition
  and spread over its groups (``flow/lib/spares.tcl``, a9c3180). Run 28's
  ``make checklist-spares`` counted one set a group, 350 spares or 0.61%,
  since the sets were rounded group by group.

The spare-cell change was withdrawn within the run (990f56b, below), so the
release keeps run 28's spare cells.

``make -j2 signoff`` (eight threads a job) ran from a clean clone of 990f56b
into an empty build folder, started at 04:46:58 UTC on 2026-12-24 and not
stopped; it ended at 08:57 (4 h 10 min) with ``verdicts: all 11 runs passed``. The partition's stages up to global routing repeat run 28's figures
to the digit (760 hold buffers at the clock tree; setup WNS -0.361 ns, TNS
-11.5 ns after the repair at global routing), since the via blockages act
only on detailed routing.

A first start
-------------

Run 29 was first started from 062ec06, which also held the spare-cell change
(a9c3180), at 03:12 UTC. Its partition placed 520 spares (350 before) and
routed clean, and the via blockages kept every signal via at least 3.745 um
from the west, east and north edges (a KLayout count of Via1 to Via4 on its
GDS). Its sign-off run failed the clocks check::

    FAIL  clocks       9 of 10 items passed, 238 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.67687 ns (at most 0.5),
            u_regs.count_q[74]$_DFFE_PN0P_/CLK at 2.967, mean 2.29; 97 of 3708 port registers over

(run 28: 0.425 ns). The 170 more spare cells move the placement that the
clock tree builder balances; the register block's gated subtree came out
late. With no time for a tree fix and a second full build in the session, the
spare-cell change was reverted (990f56b) and the build started again from an
empty folder, so that the partition's placement and tree are run 28's.

Stage times
-----------

Ends from the stamps' and logs' times (UTC, 2026-12-24).

=================================== ============= =========
stage                               UTC           time
=================================== ============= =========
partition synthesis to clock tree   04:47 - 04:54   7 min
partition global routing            04:54 - 05:01   7 min
partition detailed routing          05:01 - 05:50  49 min
partition extraction and repair     05:50 - 06:25  35 min
partition fill, GDS, views          06:25 - 06:32   7 min
partition sign-off (--record)       06:32 - 07:01  29 min
top synthesis to placement          04:54 - 04:57   3 min
top clock tree, global routing      06:32 - 06:34   2 min
top detailed routing                06:34 - 06:52  18 min
top extraction, repair and refill   06:52 - 07:19  27 min
top fill, extraction, GDS           07:19 - 07:21   2 min
top sign-off, fdlm.toml (--record)  07:21 - 07:58  37 min
kit's full deck, make drc-merged    07:21 - 08:36  75 min
project checks                      08:36 - 08:57  21 min
=================================== ============= =========

The top's repair stage took 27 minutes (14 in run 28): the repair added
buffers toward the 0.4 ns margin, and each of its three antenna rounds
reruns the router's first passes. Besides the build ran, by hand and in the
same checkout, flat timing of the functional mode at both corners (07:27), the
other project checks but the two DRC ones (07:34 to 07:52), ``make
drc-markers`` (08:02) and ``make handoff`` (from 08:02), so that their
results were known before ``make signoff`` reached them; the times above are
not those of a quiet machine.

Verdicts
--------

- ``signoff run signoff/fdlm_part.toml --record``: ``SIGNOFF PASS fdlm_part:
  28 passed``; goals 3 of 3 (die area, ``power_mw`` 21.145 at most 22.8,
  ``cell_area_um2`` 1,004,426 at most 1,030,000). ``clock_power_mw`` is
  10.416 in ``report.json``; the goal has no bound and sign-off lists no item
  for it. Setup +0.064 ns (slow), hold +0.055 ns (fast), static drop 0.527%
  (VDD) and 0.385% (VSS), port skew 0.433 ns (at most 0.5), clock skew 1.002
  ns, 57,361 placed cells.
- ``signoff run signoff/fdlm.toml --record``, with the kit's main and extra
  rules on the merged top, the partitions as black boxes: ``SIGNOFF PASS fdlm:
  29 passed``; goals 7 of 7 (``power_mw`` 99.353 at most 110.0). Setup +0.349
  ns, hold +0.141 ns, static drop 0.499% (VSS) and 0.469% (VDD). The extra
  rules print ``Rule M3.d: 0 error(s)`` (16 in run 28), ``Rule Slt.c.TM1: 0
  error(s)`` and ``Rule TM2Fil.b: 0 error(s)``.
- Project checks: sim-scan, sim-reset, flat-timing, clock-skew, checklist-fill, checklist-spares,
  checklist-decap, drc-markers and drc-merged all pass; the last step prints
  ``verdicts: all 11 runs passed`` (``runs/29/verdicts.txt``) at 08:57. Flat
  timing: setup +0.040 ns (slow, functional), +0.557 ns (slow, shift); hold
  +0.055 ns (fast, both modes, inside the partitions). Spares: partition 350
  (0.61%, farthest cell 128.1 um), top 165 (1.28%, 141.0 um).

Flat timing
-----------

The top's repair reached the scan inputs into ``u_part3`` at +0.347 ns in its
own, view-based timing after routing (``runs/29/top_eco_setup_repair.txt``:
four endpoints under the 0.4 ns margin at +0.268 ns, sized up to +0.347 ns;
sign-off's top run: setup WNS +0.349 ns). Flat timing
(``runs/29/flat_slow_func_excerpt.txt``), slow corner, functional mode:

================================================ ============ ============
path                                             run 28       run 29
================================================ ============ ============
``scan_in[14] -> u_part3/iout_data_q[23]/SCD``   -0.069       +0.154
``scan_in[12] -> u_part3/cfg_wdata_q[3]/SCD``    -0.051       +0.130
``scan_in[13] -> u_part3/cfg_wdata_q[26]/SCD``   +0.039       +0.040
``scan_in[15] -> u_part3/win_step_q[3]/SCD``     +0.401       +0.378
boundary setup WNS                               -0.069       +0.040
partition setup / hold WNS                       +0.094/0.227 +0.064/0.228
================================================ ============ ============

The gap between the top's view-based slack and flat slack on these paths is
about 0.2 to 0.3 ns: the views carry no derates on the partition's internal
data and clock paths, and flat timing takes the port budgets from the mean
clock arrival over every register of the block rather than over the top's
own. ``scan_in[13]`` did not gain: its top path was at +0.4 ns or better in
the top's own timing, so the repair did not work on it, and it keeps +0.040
ns flat. A margin set from the flat gap of each port, or flat timing inside the
top's repair, would close it further; neither was tried.

The black-box markers
---------------------

Run 28's 16 M3.d markers were via pads 2.255 um inside the partitions' west
edges, which sign-off's black-box band of the top keeps without the wires they
sit on (``runs/26-release-1.0.3.rst`` traced them). The partition now carries
obstructions on Via1 to Via4 over its outer 3.36 um at the west, east and
north edges (``flow/fdlm_part/spines.tcl``; the south edge holds the pins,
and the cell rows start 4.8 um in). In run 29's first start, which routed the
same way, a KLayout count on the partition's GDS found no signal via closer
than 3.745 um to those edges. Sign-off's extra rules on the top then print
``Rule M3.d: 0 error(s)``, and ``make drc-markers`` finds no marker in any of
the ten reports (``runs/29/drc_markers.txt``).

The kit's full deck on the merged GDS (``make drc-merged``, 4,489 s, from
07:21 beside the top's sign-off run) prints ``Rule M3.d: 0 error(s)`` and 0
errors on every rule of the extra deck; its only markers are the 2,560
``metal1_pin_Offgrid`` inside the 16 memory copies, as at releases 1.0.3 and
run 28.

Hand-off
--------

``make handoff`` ran in the same checkout from 08:02 to 08:10
(``runs/29/handoff_NOTE.txt``, ``runs/29/handoff_SHA256SUMS``): from the top's
final database with no ECO, the abstract and corridor checks pass, the budget
checks (563 port slacks within 0.5 ps, both modes) and the harness (every port
slack and clock-tree path within 10 ps of flat timing) pass at both corners,
and each rejects its case. The model's core_clk clock-tree paths at the slow
corner are 3.172 to 5.144 ns, derated. The note names 990f56b "with
uncommitted changes": the sign-off runs' ``--record`` rewrites
``runs/signoff.csv`` in the checkout, which the record commit then carries.

Before and after
----------------

Sign-off's figures, release 1.0.2 (run 25), run 28 and run 29. Cells by class
were not counted again for run 29: the partition's placement and tree are run
28's (``runs/28-release-1.1.rst`` holds that table).

=============================================== ============ ============ ============
figure                                          1.0.2 (25)   run 28       run 29
=============================================== ============ ============ ============
partition power, mW                             26.820       21.139       21.145
  clock                                         16.107       10.410       10.416
  sequential                                    7.510        7.490        7.490
  combinational                                 2.670        2.708        2.707
  macro                                         0.532        0.532        0.532
  leakage                                       0.043        0.046        0.046
partition cell area, um2                        1,084,717    1,004,450    1,004,426
partition placed cells                          61,410       57,364       57,361
partition setup WNS, slow, ns (TNS)             +0.068 (0)   +0.094 (0)   +0.064 (0)
partition hold, fast, ns                        +0.051       +0.048       +0.055
partition static drop, VDD / VSS                0.601% / -   0.527% /     0.527% /
                                                             0.385%       0.385%
partition clock latency, skew, port skew, ns    1.985, 0.681 2.296,       2.299,
                                                0.235        0.985, 0.425 1.002, 0.433
top power, mW                                   125.59       99.34        99.35
  the top's own cells                           18.31        14.78        14.78
  the top's clock network                       11.28        7.80         7.79
top cell area, um2 (own cells)                  312,959      294,132      294,301
top setup WNS, slow, ns (TNS)                   +0.170 (0)   +0.180 (0)   +0.349 (0)
top hold, fast, ns                              +0.111       +0.129       +0.141
top static drop, VSS / VDD                      0.657% /     0.498% /     0.499% /
                                                0.579%       0.466%       0.469%
flat timing, slow func setup, ns                +0.014       -0.069       +0.040
extra rules on the merged top, M3.d             6            16           0
=============================================== ============ ============ ============

Release 1.0.2's top figures are after its ECO.

Pictures
--------

.. image:: pictures/fdlm_final_29.png
   :width: 60%

.. image:: pictures/fdlm_part_final_29.png
   :width: 25%

The merged top and the partition (``scripts/layout_picture.py`` on each
``6_final.gds``).

What was not done, and what was noticed
---------------------------------------

- Spare cells stay at 350 in the partition (0.61% of its instances, within
  the 0.5 to 1.5% that ``make checklist-spares`` allows), against the
  requirement's "about 1%". ``place_spare_groups`` rounds the sets of each
  group separately, and one set a group is what that gives at this instance
  count. Counting the sets for the whole partition (a9c3180) gave 520 spares,
  and its partition failed sign-off's port skew (above); a tree fix for the
  register block's subtree, which would let the count rise, was not
  attempted.
- The port skew of the partition (0.433 ns against 0.5) has little margin,
  and run 29's first start shows that a small change of placement can break
  it.
- ``scan_in[13]`` into ``u_part3`` keeps +0.040 ns flat.
- No RTL changed; the RTL items of the power plan that run 28's record lists
  as not attempted stay so.
- The top's own tie cells are still not shared.
