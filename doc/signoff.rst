Arbelos-FDLM sign-off note
==========================

Verdict: the partition is signed off; the top is not yet. Release 1.0 is not
yet named. This note gives the state of run 22, the release run
(``runs/22-release.rst``).

What was run
------------

Run 22 is one ``make -j2 signoff`` from a clean checkout of 98a9612 in an empty
build folder. Its partition repair stage stopped three times; each fix was
committed (11dbb52, 3766c46, a8d25a7, 0f7f547) and the same command was
started again, keeping every stage whose inputs were unchanged, so its results
are what a clean build of 0f7f547 gives. ``make`` was stopped as it reached the
top's sign-off, and ``signoff run --release`` was run at each level with the
open items of commit 98475a6. The project's checks ran on the same results as
``make signoff`` runs them.

Verdicts
--------

===================== =============================== ========================================
level                 run                             verdict
===================== =============================== ========================================
partition, fdlm_part  22, ``signoff run --release``   SIGNOFF PASS: 30 checks pass, levels
                                                      and faults not applicable
top, fdlm             22, ``signoff run --release``   SIGNOFF FAIL: 25 checks pass, among
                                                      them ir (0.623%), clocks, electrical,
                                                      routing and mutants; slack (setup
                                                      +0.026 ns, hold +0.104 ns) and antenna
                                                      failed only on rows that found nothing
                                                      to fail; drc, lvs, levels and record
                                                      fail as listed below
===================== =============================== ========================================

The partition's whole run (``--record``, from ``make signoff``) passed every
check; its verdict was SIGNOFF FAIL only on the two rows of the open items that
found nothing to fail, for the clock-pin slew and TopMetal2, which 98475a6
removed.

Checklist
---------

Measured on run 22 by ``make checklist-fill checklist-spares checklist-decap``,
``make sim-scan sim-reset``, ``make flat-timing`` and ``make clock-skew``:

================== ================================================ =======
item               figure                                           verdict
================== ================================================ =======
antenna            none at either level (``signoff`` antenna)       pass
fill density       every layer within the kit's rules at the        pass
                   partition, TopMetal2 26.83% (``signoff`` drc);
                   gradient within 20 points at both levels and in
                   the top's five regions
spare cells        partition 700 (1.14%), farthest cell 134.7 um;   pass
                   top 165 (1.25%), farthest cell 143.3 um
decap              partition: every free site but 42,486 in runs    top
                   narrower than the smallest decap; top: one run   fails
                   of 4 sites beside an antenna gate without decap
scan shift, reset  every chain of both levels delivers; no unknown  pass
                   output after reset
flat timing        setup met (+0.074 ns); hold -0.093 ns on 64 port  fails
                   paths of ``vin_data`` into ``u_link_rx``
clock skew         partition 0.797 ns, top 0.481 ns, flat 0.979 ns;  open
                   crossing paths 0.49 to 1.04 ns late at the top,
                   all met
================== ================================================ =======

Open items
----------

Each item is a row of ``signoff/pending`` with its figure and cause.

- Top DRC (``tool:``): 14,336 markers of metal1_pin_Offgrid, every one inside
  the 16 copies of the kit's memories within the partitions, which the
  partition's own run takes as black boxes; no other main rule has a marker.
  ``make drc-markers`` stands in and passes. The kit's extra rules are left
  out at a release of over 10,000 cells and have never run to the end on the
  merged top (42.6 GB in three decks after 39 minutes beside other runs,
  run 17).
- Top LVS inside the partitions and levels failed in the top's release run,
  which read the partition's ``--record`` report (FAIL on its two stale
  rows). With the partition's ``--release`` run in that folder, ``signoff run
  signoff/fdlm.toml --only lvs,levels`` passed both but for their rows, which
  are removed.
- Top record: no ``--record`` run of run 22's top was made, so
  ``runs/signoff.csv`` holds an older one.
- Flat hold on 64 port paths, up to 0.093 ns: their input budgets count from
  the mean clock arrival, which flat timing takes over all registers and
  sign-off over the top's own, where they pass.
- Boundary clock skew: the top's registers are clocked 0.49 to 1.04 ns after
  the partitions' on crossing paths, because the top's tree is balanced to
  the views' clock-tree path, which the memories' 2.49 ns sets. Every
  crossing path meets setup and hold. ``scripts/boundary_skew.tcl`` stopped
  with an error on run 22 and was fixed (c1b5769).
- One run of 4 free sites at the top, cleared for antenna repair, holds no
  decap.
- The hand-off models are more optimistic than flat timing at some port by
  up to 0.159 ns (slow) and 0.073 ns (fast), run 22.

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
  other. The partitions' timing views carry their clock-pin insertion delay;
  the chip's tree drives one clock pin per clock on the west edge.
- Resets: ``core_rst_n`` may be asserted at any time; ``hresetn`` must be
  released synchronously to ``hclk``, as AHB-Lite requires. In scan shift,
  hold ``test_mode`` at 1 and keep both resets released.
- Density of the surroundings: every layer of the block meets the kit's
  window rules on its own, and the block's edge windows also take the chip's
  shapes beside it, which must stay within the same window limits.
- Hand-off views: ``make handoff`` writes the merged GDS, the abstract with
  the corridors, Liberty models at the slow and fast corners, netlists with
  and without supply pins, SPEF and SDC from one build; their agreement with
  flat timing is in ``doc/integration.rst`` (run 15); on run 22 every arc is
  found in both and the models are up to 0.159 ns (slow) and 0.073 ns (fast)
  more optimistic at a port (``runs/22-release.rst``).
