Arbelos-FDLM sign-off note
==========================

Verdict: both levels are signed off. Release 1.0, commit dcce65b, is the
partition of run 22 and the top of run 23 (``runs/22-release.rst``,
``runs/23-top-tree.rst``), each with SIGNOFF PASS from ``signoff run
--release``, and every project check passes on them. Release 1.0.1 (no RTL or
layout intent changed; hand-off views, verdict reader, flow reliability) is
being built from a clean checkout as run 24. Releases are named by commit in
``doc/releases.txt``.

What was run
------------

Run 22 is a ``make -j2 signoff`` from a clean checkout of 98a9612 in an empty
build folder, but not one uninterrupted run: its partition repair stage stopped
three times; each fix was
committed (11dbb52, 3766c46, a8d25a7, 0f7f547) and the same command was
started again, keeping every stage whose inputs were unchanged, so its
partition is what a clean build of 0f7f547 gives. ``signoff run --release``
passed on that partition.

Run 23 rebuilds the top from its clock tree in a copy of run 22's build folder
at commit 0d1a014, whose tree builder balances the top to the partition's port
registers and whose top refills its free sites after the repair. ``make
top-final`` kept the partition and the top's synthesis, floorplan and
placement by their digests, and reran the rest. The top then had ``signoff
run --record`` and ``signoff run --release``, the partition a second
``--record`` run, and the project's checks ran on those results as ``make
signoff`` runs them. No clean ``make signoff`` of the release commit was run
end to end, and release 1.0's ``make signoff`` could not have passed as
written: ``scripts/verdicts.tcl`` read the sign-off verdict line ``SIGNOFF
PASS fdlm_part: 29 passed; ...`` as a failure. Release 1.0.1 fixes the reader
(cases in ``tests/cases/verdicts/``, ``make verdicts-cases``).

Verdicts
--------

===================== =============================== ========================================
level                 run                             verdict
===================== =============================== ========================================
partition, fdlm_part  22, ``signoff run --release``   SIGNOFF PASS: 30 checks pass, levels
                                                      and faults not applicable
partition, fdlm_part  22, ``signoff run --record``    SIGNOFF PASS: 29 checks pass; the
                      at commit 5f46992               figures equal those recorded by run 22
top, fdlm             23, ``signoff run --record``    every check passes; the verdict failed
                                                      only on the rows for drc and the record,
                                                      which found nothing and are removed
top, fdlm             23, ``signoff run --release``   SIGNOFF PASS: 31 checks pass, among
                                                      them slack (setup +0.171 ns, hold
                                                      +0.111 ns), drc, lvs, levels, ir
                                                      (0.605%) and the record
===================== =============================== ========================================

At the top, drc takes each partition as a black box signed off by the
partition's own run on the same GDS, and runs the kit's main rules on the
merged GDS. The kit's extra rules are left out there (``[decks] extra_rules =
false``, as a release of over 10,000 cells does): three of their six decks held
42.6 GB after 39 minutes on run 17's GDS and never finished. The partition's
runs take them in full.

Checklist
---------

Measured on run 23 by ``make checklist-fill checklist-spares checklist-decap``,
``make sim-scan sim-reset``, ``make flat-timing`` and ``make clock-skew``:

================== ================================================ =======
item               figure                                           verdict
================== ================================================ =======
antenna            none at either level (``signoff`` antenna)       pass
fill density       every layer within the kit's rules at both       pass
                   levels, partition TopMetal2 26.83% (``signoff``
                   drc); gradient within 20 points at both levels
                   and in the top's five regions
spare cells        partition 700 (1.14%), farthest cell 134.7 um;   pass
                   top 165 (1.26%), farthest cell 141.3 um
decap              every free site but those in runs narrower than  pass
                   the smallest decap (42,486 in the partition,
                   11,024 at the top)
scan shift, reset  every chain of both levels delivers; no unknown  pass
                   output after reset
flat timing        setup +0.015 ns (slow), hold +0.053 ns (fast),   pass
                   both modes
clock skew         partition 0.797 ns with its memories, top        pass
                   core_clk 0.551 ns; crossing paths -0.45 to
                   +0.42 ns, all met
================== ================================================ =======

Known weaknesses
----------------

- The partition's final views of run 23 were written after the database was
  timed, which makes their clock-to-output arcs 0.041 to 0.046 ns later than
  run 22's with the same database; against the partition's own path the
  later figure is about 0.03 ns late, so the top's hold on paths out of the
  partitions reads about that much better than it is. Flat timing, which
  reads no view, meets hold there by 0.177 ns at the fast corner.
- The top's timing model is more optimistic than flat timing at some port, up
  to 0.160 ns in setup on ``scan_in`` (slow), run 23, and its ``core_clk``
  clock-tree paths stop at the partitions' clock pins (maximum 1.538 ns in the
  model against 3.961 ns flat, slow): take the insertion delays from flat
  timing (``doc/integration.rst``).
- The kit's extra rules have never run on the merged top.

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
  from the timing model or, for the minimum, from flat timing.
- Resets: ``core_rst_n`` may be asserted at any time; ``hresetn`` must be
  released synchronously to ``hclk``, as AHB-Lite requires. In scan shift,
  hold ``test_mode`` at 1 and keep both resets released.
- Density of the surroundings: every layer of the block meets the kit's
  window rules on its own, and the block's edge windows also take the chip's
  shapes beside it, which must stay within the same window limits.
- Hand-off views: ``make handoff`` writes the merged GDS, the abstract with
  the corridors, Liberty models at the slow and fast corners, netlists with
  and without supply pins, SPEF and SDC from one build; their agreement with
  flat timing is in ``doc/integration.rst``.
