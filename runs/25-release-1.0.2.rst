Run 25: release 1.0.2, the metal-only ECO on release 1.0.1's top, from a clean checkout
======================================================================================

``make -j2 signoff`` (eight threads a job) from a clean clone of 20b7f04 into an
empty build folder, started at 06:56 UTC on 2026-12-23 and not stopped; it
ended at 09:54 with ``verdicts: all 10 runs passed`` (2 h 58 min). ``make
handoff`` then ran in the same checkout (10:09 to 10:17) and ``make
eco-cases`` after it. The clone's only change when the package was written
was ``runs/signoff.csv``, which the ``--record`` runs write (its NOTE.txt says
"with uncommitted changes" for that reason). The commits after 20b7f04 change
records, documents and ``scripts/layout_picture.py``; none is a stage input.
Beside the build ran: CI on 20b7f04 (niced, 07:00 to 07:26, 10 passed, 0
failed), a scratch GDS comparison (09:04 to 09:12) and
``scripts/gds_layer_diff.py`` (09:13 to 09:36, niced), and ``make
drc-extra-top`` on the base (09:35 to 10:07), so the sign-off and project
check times below are not those of a quiet machine.

Stage times (ends from the logs' times, peaks from ``scripts/memory_watch.py``)
------------------------------------------------------------------------------

=================================== ============= ========= ========
stage                               UTC           time      peak GB
=================================== ============= ========= ========
partition synthesis to clock tree   06:56 - 07:05   9 min     0.76
partition global routing            07:05 - 07:13   8.7 min   1.52
partition detailed routing          07:13 - 07:53  39.9 min   4.38
partition extraction and repair     07:53 - 08:14  20 min     5.10
partition fill, GDS, views          08:14 - 08:19   5 min     1.87
partition sign-off (--record)       08:17 - 08:43  26 min     6.39
top synthesis to placement          07:05 - 07:08   3 min     0.53
top clock tree, global routing      08:19 - 08:20   1.2 min   0.71
top detailed routing                08:20 - 08:32  11.5 min   2.25
top extraction, repair and refill   08:32 - 08:57  25 min     (n/r)
top fill, extraction, GDS           08:57 - 08:59   2 min     1.24
ECO stage (make eco)                08:59 - 09:01   2.1 min   1.31
  of which eco/fdlm_metal.py        08:59 - 08:59   6 s       0.76
top sign-off, fdlm.toml (--record)  08:59 - 09:31  32 min     9.37
ECO sign-off, fdlm_eco.toml         09:01 - 09:34  32.4 min   9.70
  of which drc, main and extra                     32.5 min
project checks, seven               09:34 - 09:54  20.5 min   2.41
make handoff                        10:09 - 10:17   8 min
=================================== ============= ========= ========

(n/r: not read.) The ECO sign-off's drc, with the kit's extra rules on the
merged top, took 1,948 s against 1,557 s for the partition's.

The ECO
-------

``eco/fdlm_metal.py`` on ``build/fdlm/results/6_final.odb``
(``runs/25/eco_report.txt``):

- TopMetal1: three VSS shapes of 68.17 x 256.94 um at x = 1,080.35, 2,230.40
  and 3,380.45 um, y = 2.01 um, each cut into three straps of 21.39 um with
  gaps of 2.00 um (33 vias on each; two places barred to a gap: the channel
  strap and a strip-grid strap with its vias). Both supply nets keep their
  9,771 vias each; every via on TopMetal1 keeps its landing.
- TopMetal2: 7,434 top fill shapes, 44 pairs closer than 3.00 um (closest
  0.540 um), 44 shapes trimmed, none removed; fill area 743,400.0 to
  742,757.6 um2 (0.086% less). None within 3.00 um of the partitions' 5,957
  fill shapes, read at the four instances.
- The ECO's own checks after the change: no supply net's TopMetal1 covers a
  30 um square, no fill pair under 3.00 um. The same checks on the release
  database (``make eco-cases``, ``runs/25/eco_case_release.txt``) fail with
  the three plates and the 44 pairs, and nothing is written.

``scripts/gds_layer_diff.py`` on the two merged GDS files
(``runs/25/gds_layer_diff.txt``, 22 min, 15.3 GB): 2 of 41 layers differ,
TopMetal1 (126/0, 2,927.52 um2 in 6 pieces, the gaps) and TopMetal2 fill
(134/22, 642.40 um2 in 44 pieces, the trims); every other layer, the
partitions' included, has an empty exclusive or.

.. image:: pictures/eco_strip_before_25.png
   :width: 30%

.. image:: pictures/eco_strip_after_25.png
   :width: 30%

TopVia1, TopMetal1 and TopMetal2 fill at the channel between partitions 0 and
1, x = 1,060 to 1,180 um, before and after (``scripts/layout_picture.py
--box 1060,0,1180,290 --show 126/0,134/22,125/0``).

Verdicts and figures
--------------------

============================ ============================== ==============================
figure                       before: fdlm.toml (base)       after: fdlm_eco.toml (ECO)
============================ ============================== ==============================
verdict (--record)           SIGNOFF PASS fdlm: 29 passed   SIGNOFF PASS fdlm_eco: 30 passed
setup, slow                  +0.1696 ns                     +0.1696 ns
hold, fast                   +0.1112 ns                     +0.1112 ns
static drop, VSS             0.605% (7.26 mV)               0.657% (7.88 mV)
static drop, VDD             0.579%                         0.579%
power                        125.59 mW                      125.59 mW
placed cells (sign-off)      14,461                         14,461
extra rules, Slt.c.TM1       3 markers (make drc-extra-top) 0
extra rules, TM2Fil.b        44 markers                     0
frozen                       not run                        20 of 20 items: ports, netlist,
                                                            clock tree, logic, placement,
                                                            base layers, pins, pin order,
                                                            outline, Metal1 to TopVia2
goals                        -                              cells added, removed, resized,
                                                            moved 0; nets_rerouted 2 (VSS
                                                            and fill)
============================ ============================== ==============================

The tool's own lines are in ``runs/25/drc_extra_before.txt`` (``signoff run``
of the base with the extra rules, ``--only drc``: ``fail rule/Slt.c.TM1: 3``,
``fail rule/TM2Fil.b: 44``, SIGNOFF FAIL, 32 min, 3.4 GB) and
``runs/25/drc_extra_after.txt`` (the ECO's run: ``Rule Slt.c.TM1: 0
error(s)``, ``Rule TM2Fil.b: 0 error(s)``, ``PASS drc 3 of 3``). Both decks
also print ``Rule M3.d: 6 error(s)``, before and after: six via pads at x =
1,167.6 and 3,467.6 um inside partitions 1 and 3, which sign-off does not
count (inside the black boxes) and which the partition's own run with the
extra rules does not show. Their cause was not traced.

The ECO raised the VSS drop by 0.05 points, at the same cell
(``clkbuf_5_2_0_core_clk_regs``, 1,507.92, 188.61 um): the gaps run the
plates' whole height, so the two western straps of each plate reach the
channel strap only through the strip spine below them. Slits with bridges
would keep that path; not tried. 0.657% is within the 0.8% a level.

Base against run 24: the partition's sign-off figures (setup +0.067622,
hold +0.05108 ns, drop 0.601%, 61,410 placed cells) and the top's (+0.169601,
+0.111221 ns, 0.605%, 125.587 mW) equal run 24's rows of ``runs/signoff.csv``.

Project checks on the ECO's database (``make signoff``): sim-scan (all 4 and
all 19 chains deliver), sim-reset, flat timing (slow func setup +0.014 ns
boundary, fast func hold +0.051 ns partition, +0.174 ns boundary), clock
skew (partition 0.797 ns, top core_clk 0.551 ns, hclk 0.067 ns, flat 0.983
ns, crossing paths -0.447 to +0.419 ns), checklist-fill (gradient within 20
points on 7 layers, the top's 5 regions within the window rules),
checklist-spares (top: 13,130 instances besides decap, fill and antenna
cells, 4 of them partitions; 165 spares, 1.26%, farthest 141.3 um), and
checklist-decap: all pass, figures as run 24's.

Hand-off: ``make handoff`` from the ECO's database (``runs/25/handoff_NOTE.txt``):
abstract and corridor checks pass, the budget checks (563 ports, 0.5 ps) and
the harness (10 ps) pass at both corners, and each rejects its case.

Causes in the frozen flow, and the fix for a derivative's next full build
-------------------------------------------------------------------------

- Slt.c.TM1: ``flow/fdlm/spines.tcl`` line 97, the second VSS box of each
  channel, ``VSS [list $west $strip_bottom $vss_high ...]``, widens the
  channel strap over the strip's cells west to 2 um short of the next VDD
  strap (lines 89 to 94) as one solid rectangle. Fix: draw it as straps of at
  most 28 um with gaps clear of its vias (as ``plate_splits`` does), or with
  slits that meet Slt.a to Slt.h3, preferably bridged to keep the drop.
- TM2Fil.b: ``flow/fdlm/fill.tcl`` lines 72 to 86: ``subtract_box`` (line 75)
  cuts the strips into rectangles around each partition and ``density_fill``
  (line 85) fills each from its own edges, so fill of two abutting
  rectangles meets across their common edge. Fix: shrink each rectangle by
  1.5 um along every edge that it shares with another before filling, or fill
  the strip less the partitions as one region.

``signoff run signoff/fdlm_eco.toml --release`` at 512a6d2's content in the
same build folder (``--out build/signoff/fdlm_eco_release``, 11:53 to 12:24,
31 min): SIGNOFF PASS fdlm_eco: 31 passed, the record compared with run 25's
rows (20 of 20). As the command does for a release of over 10,000 cells, it
left the extra rules out; the ``--record`` run above ran them.

Not run: LVS with the kit's own deck outside sign-off.
