Run 28: release 1.1, power and area recovery of the partition, both levels rebuilt without an ECO
================================================================================================

Release 1.1 rebuilds both levels from RTL d32d073 (unchanged) with a clock tree
of ``sg13g2_buf_8`` in place of the tree builder's ``sg13g2_buf_16``, shared
tie cells in the partition, and the top's TopMetal1 and TopMetal2 drawn for the
kit's extra rules by the flow itself, so that no ECO follows it. Each change
acts on a row of run 27's breakdown of release 1.0.2 (``runs/27-power-breakdown.rst``).

``make -j2 signoff`` (eight threads a job) ran from a clean clone of 257ba16
into an empty build folder, started at 19:04 UTC on 2026-12-23 and not
stopped; it ended at 23:02 (3 h 58 min) with ``verdicts: 2 of 11 runs did not pass`` (flat-timing and drc-markers; the verdict lines are in ``runs/28/verdicts.txt``). ``make handoff`` was started in the
same checkout at 23:52; its result is not in this record. Besides it ran the forerunner below (six threads,
until 20:45), the report scripts of this record and the layout pictures
(niced), so the times are not those of a quiet machine.

Changes and the rows they act on
--------------------------------

================================================ ===================================================== ======================
change (commit)                                  row of run 27 it acts on                              figure there
================================================ ===================================================== ======================
``CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4       power by group: clock buffers, every one              14.74 of 26.82 mW
sg13g2_buf_8`` (``flow/lib/backend.mk``,         ``sg13g2_buf_16``; cells by class: clock tree         102,822 um2
85bcb23); the builder takes ``sg13g2_buf_8``     buffers
everywhere
tie cells shared after global placement, at most cells by class: tie cells, one a reset-less flop      4,622 cells, 33,545 um2
8 loads and 40 um across (``flow/lib/ties.tcl``,
``flow/fdlm_part/place.tcl``, 85bcb23)
channel VSS over the strip drawn as straps of     release 1.0.2's ECO: Slt.c.TM1 (3 plates), VSS drop  0.605% -> 0.657%
21.39 um with 2 um gaps, bridged every 30 um      raised by the open gaps (``runs/25-release-1.0.2.rst``)
(``flow/fdlm/spines.tcl``, 08a018a)
abutting TopMetal2 fill areas kept 1.5 um back    release 1.0.1's TM2Fil.b pairs                        44
from their shared edges (``flow/fdlm/fill.tcl``,
08a018a)
no power recovery at global routing (257ba16)     logic and repair buffers                              2.64 mW
================================================ ===================================================== ======================

``RECOVER_POWER = 30`` was tried in the forerunner: the flow's own step stops
with ``STA-0103 -scene keyword required with multi-scene analysis`` in the
``report_power`` ahead of ``repair_timing -recover_power``, once two corners
are loaded (``5_1_grt.log``). It is off in the release; the row stays as it
was (2.71 mW of combinational power).

The forerunner
--------------

The partition was first built from 85bcb23 in a scratch build folder at six
threads (18:38 to 20:45), to judge the tree and the ties at the clock tree and
at global routing before the release started:

- ties: 4,121 ``sg13g2_tiehi`` loads on 855 cells and 501 ``sg13g2_tielo``
  loads on 71 (``3_3_place_gp.log``), the same on run 25's placed database;
- clock tree stage, after the repair: setup WNS +0.027 ns with the 0.1 ns
  margin (run 25: +0.066), 760 hold buffers (865);
- global routing, after the repair: setup WNS -0.361 ns (run 25: -0.132),
  TNS -11.5 ns; then the power recovery stopped with STA-0103. The worst paths
  were the lanes' multiplier registers, whose launch and capture clocks sit on
  different gated branches 0.35 ns apart at the clock tree stage. Run 25
  gained 0.25 ns from its global-routing estimate to its first extraction, so
  the release was started on 257ba16 (recovery off) at 19:04; the forerunner's
  repair after routing then ended at a setup WNS of +0.075 ns.

Stage times
-----------

Ends from the logs' times.

=================================== ============= =========
stage                               UTC           time
=================================== ============= =========
partition synthesis to clock tree   19:04 - 19:11   7 min
partition global routing            19:11 - 19:18   7 min
partition detailed routing          19:18 - 20:03  45 min
partition extraction and repair     20:03 - 20:37  34 min
partition fill, GDS, views          20:37 - 20:43   6 min
partition sign-off (--record)       20:43 - 21:09  26 min
top synthesis to placement          19:12 - 19:15   3 min
top clock tree, global routing      20:43 - 20:45   2 min
top detailed routing                20:45 - 20:56  11 min
top extraction, repair and refill   20:56 - 21:10  14 min
top fill, extraction, GDS           21:10 - 21:12   2 min
top sign-off, fdlm.toml (--record)  21:12 - 21:51  39 min
  of which drc, main and extra                     38 min (2,294 s)
kit's full deck, make drc-merged    21:13 - 22:39  86 min
project checks                      22:39 - 23:02  23 min
make handoff                        from 23:52     not read
=================================== ============= =========

Verdicts
--------

- ``signoff run signoff/fdlm_part.toml --record``: ``SIGNOFF PASS fdlm_part:
  28 passed``; goals 3 of 3 (die area, ``power_mw`` 21.139 at most 22.8,
  ``cell_area_um2`` 1,004,450 at most 1,030,000). The ``clock_power_mw`` goal
  has no bound, and sign-off lists no item for it; its figure is 10.410 mW in
  ``report.json``.
- ``signoff run signoff/fdlm.toml --record``, with the kit's main and extra
  rules on the merged top, the partitions as black boxes: ``SIGNOFF PASS fdlm:
  29 passed``; goals 7 of 7 (``power_mw`` 99.34 at most 110.0). The extra
  rules print ``Rule Slt.c.TM1: 0 error(s)`` and ``Rule TM2Fil.b: 0 error(s)``
  (release 1.0.1: 3 and 44), and ``Rule M3.d: 16 error(s)`` (below).
- Project checks: sim-scan, sim-reset, clock-skew, checklist-fill, checklist-spares
  (partition 350 spares, 0.61%, farthest cell 128.1 um; top 165, 1.28%, 141.0 um),
  checklist-decap and drc-merged pass. Two fail:

  - flat-timing: slow corner, functional mode, setup WNS -0.069 ns, TNS -0.120
    ns on 2 endpoints, both from a scan-in port to the first flop of a chain in
    ``u_part3``: ``scan_in[14] -> u_part3/iout_data_q[23]$_DFFE_PP_/SCD``
    (-0.069) and ``scan_in[12] -> u_part3/cfg_wdata_q[3]$_DFFE_PP_/SCD``
    (-0.051) (``runs/28/flat_slow_func_excerpt.txt``). The other sections
    pass: in the partitions setup +0.094 ns and hold +0.227 ns (slow), hold
    +0.048 ns (fast, both modes). Sign-off's hierarchical run of the top passes
    these paths. The scan-in ports' budgets count from the top's mean register
    clock arrival, which grew with the buffer change (sign-off's top clock
    latency 3.833 ns against 3.454 ns at release 1.0.2); the cause was not
    traced further and no fix was tried. Open in ``signoff/pending``.
  - drc-markers: the 16 M3.d markers below (open, ``tool:`` row).

Before and after
----------------

Release 1.0.2 (run 25's build, figures of runs 25 and 27) against release 1.1
(this run). Sign-off's figures; cells from ``scripts/cell_classes.tcl`` on
each final database (``runs/27/cell_classes.txt``, ``runs/28/cell_classes_part.txt``,
``runs/28/cell_classes_top.txt``).

=============================================== ================= =================
figure                                          release 1.0.2     release 1.1
=============================================== ================= =================
partition power, mW                             26.820            21.139 (-21.2%)
  clock (buffers, gates, dummy loads)           16.107            10.410
  sequential                                    7.510             7.490
  combinational                                 2.670             2.708
  macro                                         0.532             0.532
  leakage                                       0.043             0.046
partition cell area, um2                        1,084,717         1,004,450 (-7.4%)
partition placed cells                          61,410            57,364
  clock tree buffers and inverters              2,542 / 102,822   2,555 / 54,817
  tie cells                                     4,622 / 33,545    926 / 6,721
  repair_design buffers                         8,307 / 72,832    8,302 / 72,899
  hold buffers                                  1,518 / 24,825    1,562 / 25,588
  spare cells                                   700 / 12,447      350 / 6,223
  antenna diodes                                206 / 1,121       154 / 838
  registers, logic and clock gates              43,208 / 834,894  43,208 / 835,132
partition setup WNS, slow, ns (TNS)             +0.068 (0)        +0.094 (0)
partition hold, fast, ns                        +0.051            +0.048
partition static drop, VDD / VSS                0.601% / -        0.527% / 0.385%
partition clock latency, skew (sign-off), ns    1.985, 0.681      2.296, 0.985
top power, mW                                   125.59            99.34 (-20.9%)
  the top's own cells                           18.31             14.78
  the top's clock network                       11.28             7.80
top cell area, um2 (own cells)                  312,959           294,132
  clock tree buffers and inverters              826 / 30,876      849 / 16,972
  hold buffers                                  1,904 / 30,888    1,601 / 25,853
top setup WNS, slow, ns (TNS)                   +0.170 (0)        +0.180 (0)
top hold, fast, ns                              +0.111            +0.129
top static drop, VSS / VDD                      0.657% / 0.579%   0.498% / 0.466%
                                                (after the ECO)
=============================================== ================= =================

A cell row gives count / area in um2. Release 1.0.2's partition drop is the
worst rail only (0.601%).

Power by unit (``runs/28/power_by_unit_part.txt``, ``runs/28/power_by_unit_top.txt``):
the 2,200 clock buffers, all ``sg13g2_buf_8``, draw 9.42 mW (14.74 in 2,184
``sg13g2_buf_16``); the tree's shared levels 4.26 mW; the register block's
subtree, 690 buffers and 154 gates, 1.36 mW (1.99); the flops' clock pins an
estimated 5.91 mW, as before.

Clock tree (``runs/28/clock_tree_part.txt``): 8 to 14 levels to the registers
(8 to 13 before), 274.9 mm of wire and 54.8 pF (277 mm, 55.4 pF), 7.1 fF a
sink. The memories' clocks arrive 0.786 ns after the registers' on average at
the slow corner (0.42 before): the tree balances the memories less well with
the smaller buffer, and sign-off's clocks check still passes at both levels.

Hold buffers by cause
---------------------

``scripts/hold_buffers.tcl`` follows each chain of hold buffers to the pins it
ends at (``runs/28/hold_buffers_part.txt``; the same script on release
1.0.2's partition: ``runs/28/hold_buffers_part_release102.txt``):

========================================== ============== ==============
end pins, partition                        release 1.0.2  release 1.1
========================================== ============== ==============
flop scan data inputs (SCD)                741            678
flop data inputs (D)                       71             52
memory inputs                              18             52
buffers toward an end                      403            494
logic cell inputs                          412            406
chains started by a flop / a port          1,082 / 156    1,022 / 154
========================================== ============== ==============

Scan shift is the largest single cause: about half of the chains end at a
scan data input, where the next flop on the chain sits on another leaf of the
tree. The chains are stitched by position in vertical stripes before the tree
is built (``flow/fdlm_part/place.tcl``); ordering each chain by clock leaf
would remove most of them and was not tried. Memory inputs take more hold
buffers than before (52 against 18): their clocks now arrive later against
the registers that drive them.

The DRC markers of the extra rules
----------------------------------

The extra rules' M3.d markers of sign-off's black-box view are back, 16 of
them, sorted by ``make drc-markers`` (``runs/28/drc_markers.txt``): 7 in each
of ``u_part1`` and ``u_part3`` at 2.255 um inside the west edge, and one in
each of ``u_part0`` and ``u_part2`` at 2.310 um. They are the same kind as run
26's: partition via pads kept by the black-box band without the Metal3 wires
they sit on (``runs/26-release-1.0.3.rst``); the new partition layout has more
landings at that distance. The kit's full deck on the merged GDS as streamed (``make drc-merged``,
5,183 s) prints ``Rule M3.d: 0 error(s)``; its only markers are the 2,560
``metal1_pin_Offgrid`` inside the 16 memory copies, as at release 1.0.3. No flow change of this release moves
the partition's landings away from its edge; a routing keep-out for vias in
the partition's outer 2.5 um would, and was not tried.

Pictures
--------

.. image:: pictures/fdlm_final_28.png
   :width: 60%

.. image:: pictures/fdlm_part_final_28.png
   :width: 25%

.. image:: pictures/top_strip_bridges_28.png
   :width: 20%

The merged top, the partition, and TopVia1, TopMetal1 and TopMetal2 fill at
the channel between partitions 0 and 1 (x = 1,060 to 1,180 um, y = 0 to 290 um,
``scripts/layout_picture.py --box 1060,0,1180,290 --show 126/0,134/22,125/0``):
three straps with the bridges across their gaps.

What was not done, and what was noticed
---------------------------------------

- No RTL changed. The register block's branch gate (``fdlm_clkgate`` at the
  root of its subtree, 1.36 mW), gates for the sequencer's per-cycle entry
  registers and ``hm_value_q``, duplicated broadcast registers, and a tree
  planned by cluster size, levels and skew target were not attempted in this
  release: the buffer change alone met the power target with 1.66 mW to
  spare. No design review row is added, since no architecture changed.
- The memories' chip selects and write enables needed no change: run 27's
  memory table shows no wasted access beyond 123 state reads after a restart.
- Spare cells: 350 (0.61% of the partition's instances; 700, 1.14% before),
  because ``place_spare_groups`` sizes the groups from the instance count
  after the ties are shared; ``make checklist-spares`` bounds the share to
  0.5 to 1.5% and passes. Counting before the sharing would restore about 1%.
- The top's own 2,308 tie cells (16,751 um2) are not shared: the top's
  placement hook does not call ``share_ties``.
- The partition's clock skew reads 0.985 ns (0.681) and its port skew 0.425 ns
  (0.235); both pass sign-off's clocks check.
