Arbelos-FDLM sign-off note
==========================

Main's head is not signed off. It carries one RTL repair after release 1.2,
the wave history's marks per slot (067d04b), which keep every partner wave that
arrives after a restart beat and the restart step's slot at the partition's
ports (``doc/verification.rst``, the five-lane test's ``lanes5_restarts``).
Its builds are run 36 (``runs/36-release-1.3.rst``), whose partitions
overflowed at global route or were stopped before it ended, and run 37
(``runs/37-balance-target.rst``), which caps the partition's clock balance at
the 0.9 quantile of the clock pins' arrivals (aa72796) and lightens its
global-route layer adjustments (fa44c41): rel46 routed the partition
globally at 0 overflow, and the end of a working session stopped its detailed
route in the third iteration. One item is open at the head
(``signoff/pending``): the marks take the partition's starting utilization to
55.2% in the outline that the locked outline limit holds, against the
requirement's 53%. The project's floorplan check reports it as a listed
miss (``flow/listed_misses.txt``), and fails on any other figure. The verdict below is release 1.2's, whose RTL
(bdedcfa) lacks that repair.

Verdict: the ``signoff`` command gives SIGNOFF PASS at both levels for release
1.2, run 35 (``runs/35-release-1.2.rst``, build rel41): ``make -j2 signoff``
from a clean clone of c7a6b45 in an empty build folder, moved to 19940f9 and
c5c0a82 (which change no stage's input), stopped once by the end of a working
session in the top's repair after routing and started again in the same
clone and folder, where make reran only that stage and those after it.
``fdlm_part`` SIGNOFF PASS (29 passed, lock 3 of 3, with ``--record``; setup
+0.118 ns, hold +0.031 ns, port skew 0.336 ns, static drop 0.416%, goals 4 of
4: 20.886 mW at most 22.8, 1,032,292 um2 of cells at most 1,041,000);
``fdlm`` SIGNOFF PASS (30 passed, lock 3 of 3, the kit's main and extra rules
on the merged top, with ``--record``; setup +0.269 ns, hold +0.116 ns, port
skew 0.109 ns, static drop 0.537%, goals 9 of 9: 99.379 mW at most 110). No
ECO follows the flow. All nine project checks pass (scan shift, four-state
reset, flat timing, clock skew, fill, spares, decap, the DRC marker check and
the kit's full deck on the merged GDS), and the last step reads "verdicts: all
11 runs passed". ``make handoff`` built the package, its checks passing and
each rejecting its case, once the hand-off model's calibration gave each
output one shift for setup and hold together (its first start failed the
model's check on ``ahb_hrdata[4]``, hold 12.1 ps below flat timing against a
tolerance of 10 ps; ``doc/integration.rst``). ``signoff/pending`` holds no open row.

Release 1.2 carries the RTL repairs of ``runs/32-release-1.2.rst`` and
``runs/34-release-1.2.rst`` (bdedcfa) and the flow changes of runs 30, 31, 33
and 34, at the same clocks, outlines, pins and margins as release 1.1. The
partition's cell-area goal is 1,041,000 um2 for it (release 1.1's was
1,030,000), since the repairs add 3,826 synthesized cells. Open weaknesses:
the mutant draws leave four survivors at the top (14, 22, 91 and 98) and two
in the partition (26 and 105). ``doc/verification.rst`` (Surviving mutants)
argues that the top cannot reach or see any of them; these are arguments, not
proofs. The five-lane test fails with each of the partition's two. A
clean build takes about eight hours, nearly twice release 1.1's.

The record of release 1.1 follows.

Verdict: the ``signoff`` command gives SIGNOFF PASS at both levels for release
1.1, run 29 (``runs/29-release-1.1.rst``): ``make -j2 signoff`` from a clean
checkout of 990f56b in an empty build folder, not stopped. ``fdlm_part``
SIGNOFF PASS (28 passed; setup +0.064 ns, hold +0.055 ns, static drop 0.527%,
goals 3 of 3: 21.145 mW at most 22.8, 1,004,426 um2 of cells at most
1,030,000); ``fdlm`` SIGNOFF PASS (29 passed, the kit's main and extra rules on
the merged top; setup +0.349 ns, hold +0.141 ns, static drop 0.499%, goals 7
of 7: 99.353 mW at most 110). No ECO follows the flow. All nine
project checks pass (scan shift, four-state reset, flat timing, clock skew,
fill, spares, decap, the DRC marker check and the kit's full deck on the
merged GDS), and the last step reads "verdicts: all 11 runs passed". ``make
handoff`` built the package, its checks passing and each rejecting its case.
``signoff/pending`` holds no open row.

Release 1.1 changes the flow only, at the same RTL (d32d073), function,
clocks, outline, pins and margins: a clock tree of ``sg13g2_buf_8``, shared
tie cells in the partition, the top's TopMetal1 and TopMetal2 drawn for the
kit's extra rules (run 28), the top's setup repair to a 0.4 ns margin, which
covers the gap between its view-based timing and flat timing, and signal vias
kept out of the partition's outer 3.36 um on three edges, so that sign-off's
black-box band keeps no lone via pad (run 29). Open weaknesses: the
partition's spare cells are 0.61% of its instances against the requirement's
"about 1%" (within the checklist's 0.5 to 1.5%); a change that raised them to
520 failed sign-off's port skew in run 29's first start, and the partition's
port skew leaves 0.067 ns to its limit; ``scan_in[13]`` into ``u_part3``
keeps +0.040 ns in flat timing.

The record of release 1.0.3 follows.

Verdict: the ``signoff`` command gives SIGNOFF PASS at both levels for release
1.0.3 (commit 5417f46), run 26 (``runs/26-release-1.0.3.rst``), and ``make handoff`` built the
package. The layout is release 1.0.2's. ``make -j3 signoff`` ran on a copy of
run 25's build folder, reusing every stage whose input digests were unchanged
and rerunning the ECO and all three sign-off runs: ``fdlm_part`` SIGNOFF PASS
(28 passed), ``fdlm_eco`` SIGNOFF PASS (30 passed, the kit's main and extra
rules on the merged top), ``fdlm`` SIGNOFF PASS (29 passed). Of the nine
project checks, ``drc-markers`` fails, so the last step reads "1 of 12 runs
did not pass". It finds six M3.d markers that the kit's extra rules print in
sign-off's black-box view of the merged top. That view keeps three via pads
of ``u_part1`` and ``u_part3``, 2.255 um inside their west edges, without the
Metal3 wires they sit on. Sign-off does not count them, and the merged GDS has
no such fault. The item stands in ``signoff/pending`` with a ``tool:`` reason.
``make drc-merged`` stands in for it: the kit's full deck on the merged GDS,
partitions and memories included, prints ``Rule M3.d: 0 error(s)`` and finds
only the memories' own pin off-grid markers.

The record of release 1.0.2 follows.

Verdict: both levels are signed off. Release 1.0.2 is commit 512a6d2, run 25
(``runs/25-release-1.0.2.rst``): ``make -j2 signoff`` from a clean checkout of
20b7f04 in an empty build folder, not stopped, ended ``verdicts: all 10 runs
passed``. Its verdicts are the partition's (``signoff/fdlm_part.toml``,
SIGNOFF PASS, 28 passed) and the ECO's (``signoff/fdlm_eco.toml``, SIGNOFF
PASS, 30 passed: the kit's main and extra rules on the merged top, the frozen
check against release 1.0.1's routed top, no cell added, removed, resized or
moved). The top's run on the ECO's start (``signoff/fdlm.toml``, SIGNOFF PASS,
29 passed) shows the frozen flow rebuilt release 1.0.1 with run 24's figures.
Every project check passes on the ECO's database, and ``make handoff`` built
the package from it. Static drop at the top: 0.605% before the ECO, 0.657%
after (VSS), against 0.8%. Release history: ``doc/releases.txt``.

The record of release 1.0.1 follows.

Verdict: both levels are signed off. Release 1.0.1 is run 24
(``runs/24-release-1.0.1.rst``): ``make -j2 signoff`` from a clean checkout in
an empty build folder ended ``verdicts: all 9 runs passed``, SIGNOFF PASS at
both levels and every project check passing, and ``make handoff`` then built
the package with its checks passing and each check rejecting its case.
Releases are named by commit in ``doc/releases.txt``: release 1.0 is dcce65b
(partition run 22, top run 23), release 1.0.1 is da3fa80 (run 24), which
changes no RTL and no layout intent.

What was run
------------

Run 24 started from ceb8089. It was stopped once, at 01:04 UTC, right after
the partition's detailed routing, and started again on 6ef22c8, whose repair
stage refills the free sites from the database; every stage whose input
digests were unchanged was kept (the partition up to detailed routing and its
clock-tree views, the top up to placement), and the partition's repair and
everything after it ran on 6ef22c8. No stage failed. The later commits change
no input of a ``make signoff`` stage, so the build is what a clean build of
the release commit gives at eight threads a job. Each stage's time and peak
memory are in the run record; the whole build took 2 h 52 min.

Release 1.0 was never built end to end: run 22 was restarted three times with
fixes, and its ``make signoff`` could not have passed as written, since
``scripts/verdicts.tcl`` read ``SIGNOFF PASS fdlm_part: 29 passed; ...`` as a
failure. Release 1.0.1 fixes the reader (``tests/cases/verdicts/``, ``make
verdicts-cases``).

Verdicts
--------

===================== =============================== ========================================
level                 run                             verdict
===================== =============================== ========================================
partition, fdlm_part  24, ``signoff run --record``    SIGNOFF PASS: 28 checks pass (setup
                      from ``make signoff``           +0.0676 ns, hold +0.0511 ns, ir 0.601%,
                                                      drc with the extra rules, lvs)
partition, fdlm_part  24, ``signoff run --release``   SIGNOFF PASS: 29 checks pass; the
                      at aed335b                      record equals run 24's row
top, fdlm             24, ``signoff run --record``    SIGNOFF PASS: 29 checks pass (setup
                      from ``make signoff``           +0.1696 ns, hold +0.1112 ns, ir 0.605%,
                                                      drc, lvs, levels)
top, fdlm             24, ``signoff run --release``   SIGNOFF PASS: 30 checks pass; the
                      at c5337c0                      record equals run 24's row
===================== =============================== ========================================

The ``lock`` check is not applicable in the release build's clone, which has
no locked limits beside it; CI runs it on every commit. At the top, drc takes
each partition as a black box signed off by the partition's own run on the
same GDS, and runs the kit's main rules on the merged GDS. The kit's extra
rules are left out there (``[decks] extra_rules = false``, as a release of
over 10,000 cells does); their one run on the merged top is in run 24's record
(``make drc-extra-top``). The partition's runs take them in full.

Checklist
---------

Measured on run 24 by ``make signoff`` (``make checklist-fill
checklist-spares checklist-decap``, ``make sim-scan sim-reset``, ``make
flat-timing`` and ``make clock-skew``):

================== ================================================ =======
item               figure                                           verdict
================== ================================================ =======
antenna            none at either level (``signoff`` antenna)       pass
fill density       every layer within the kit's rules at both       pass
                   levels (``signoff`` drc); gradient within 20
                   points at both levels and in the top's five
                   regions
spare cells        partition 700 (1.14%), farthest cell 134.7 um;   pass
                   top 165 (1.26%), farthest cell 141.3 um
decap              every free site but those in runs narrower than  pass
                   the smallest decap (42,496 in the partition,
                   11,025 at the top)
scan shift, reset  every chain of both levels delivers; no unknown  pass
                   output after reset
flat timing        setup +0.014 ns (slow), hold +0.051 ns (fast),   pass
                   both modes; boundary hold +0.174 ns
clock skew         partition 0.797 ns with its memories, top        pass
                   core_clk 0.551 ns; crossing paths -0.447 to
                   +0.419 ns, all met
================== ================================================ =======

Open items and known weaknesses
-------------------------------

- The repair stage can hang in the tool. A failed legalization followed by
  the stage's in-session retry corrupts OpenDB's instance name table, and the
  session's next instance creation loops (run 24 reproduced run 22's loop
  with run 22's first clearing of 12 by 4 um). The first clearing of 36 by
  12 um avoids the failure on runs 22 and 24; should a later build fail its
  first legalization anyway, the stage's bound of 7,200 s stops it with a
  message. Which part of the repair session's state corrupts the table was
  not found.
- The top's hierarchical sign-off reads the partitions' views, whose setup
  and hold arcs, like every ``write_timing_model`` arc, leave out the
  partitions' derates (about 5% of the port's data and clock delays); flat
  timing across the hierarchy, which passes, covers those paths. The hand-off
  model folds the block's derates into its arcs at the package constraints'
  operating point (``scripts/handoff_calibrate.tcl``), so its data-arc check
  against flat timing tests the transcription, not an independent
  derivation; its clock-tree paths are checked independently.
- Closed in release 1.0.2 by the metal-only ECO (run 25): the kit's extra
  DRC rules on the merged top failed Slt.c.TM1 (3) and TM2Fil.b (44) on
  release 1.0.1's layout, which a full build of the frozen flow draws again
  (causes and fixes for a derivative: run 25's record). The ECO's cut plates
  raise the top's VSS drop from 0.605% to 0.657%.
- Traced in run 26: the ``Rule M3.d: 6 error(s)`` of the extra rules on the
  merged top comes from sign-off's black-box view, not from the layout
  (``drc-markers`` row in ``signoff/pending``, ``make drc-merged`` stands in).
- The stall of the top's repair routing in the clean build of dcce65b (45
  minutes on one thread) did not recur in run 24 (26 minutes for the whole
  stage); its cause was not found.
- The repair stage reports "0 wires dropped" at both levels: the nets that
  it touches have no wires left by the time it looks; the detailed routing
  after it routes them, and sign-off's routing, LVS and DRC pass. Why the
  wires are already gone was not traced.

What chip assembly must provide or respect
------------------------------------------

The details are in ``doc/integration.rst``.

- Supply taps: six per rail, where the chip's TopMetal2 straps cross the
  block's TopMetal1 spines on the horizontal centre line, and nowhere else.
  The straps alternate VDD and VSS at a pitch of 300 um about the block's
  vertical centre line, over the whole height of the die. The tap positions
  of each build are in ``build/fdlm/outline.mk``; the static drop figures hold
  only for that feed.
- Strap corridors: the block keeps TopMetal2 clear 20 um either side of each
  strap's centre line and fills it everywhere else, over the partitions too.
  The chip's TopMetal2 over the block stays within the corridors.
- Clocks: ``core_clk`` at 135 MHz and ``hclk`` at 100 MHz, asynchronous to each
  other. The block's clock trees start at its two clock ports on the west
  edge; the chip's tree drives each port once, and takes the insertion delay
  from the timing model's clock-tree paths (release 1.1, run 29, slow:
  core_clk 3.172 to 5.144 ns derated; release 1.0.1, run 24: 2.748 to 4.082
  ns).
- Resets: ``core_rst_n`` may be asserted at any time; ``hresetn`` must be
  released synchronously to ``hclk``, as AHB-Lite requires. In scan shift,
  hold ``test_mode`` at 1 and keep both resets released.
- Density of the surroundings: every layer of the block meets the kit's
  window rules on its own, and the block's edge windows also take the chip's
  shapes beside it, which must stay within the same window limits.
- Hand-off views: ``make handoff`` writes the merged GDS, the abstract with
  the corridors, Liberty models at the slow and fast corners from the flat
  session, netlists with and without supply pins, SPEF, and plain SDC for
  each mode and corner, from one build; their checks are in
  ``doc/integration.rst``.
