Arbelos-FDLM sign-off note
==========================

Verdict: not signed off. Release 1.0 is not yet named: its release run, one
``make signoff`` from a clean checkout and ``signoff run --release`` at each
level, has not been made. This note gives the state of the latest runs.

What was run
------------

The partition is run 20, built from a clean checkout of commit 4ecc97c
(RTL d32d073) in an empty build folder with ``make part-cts`` and ``make
part-final``, the fill and repair stages with the script fixes of commits
c5a2456 and 6be1477 (``runs/20-part-final.rst`` says which stage read which).
Its sign-off is one whole ``signoff run signoff/fdlm_part.toml --record`` on
its final database and GDS.

The top is run 19, built on run 18's partition at commit 76c3e56 and repaired
against that partition's final views (``runs/19-top-final.rst``). Its
sign-off ran the layout, timing and logic groups and gatesim, without drc,
bench, coverage and mutants; CI runs bench, coverage and mutants at every
commit. The top on run 20's partition (run 21) was built on run 20's
clock-tree views and repaired against its final views; at the landing it had
a partial sign-off run (placement, antenna, electrical, slack, clocks, corners,
parasitics, size): no antenna net, hold +0.142 ns, setup -0.060 ns on two
endpoints from ``scan_in[15]`` into ``u_part3/scan_in[3]`` (``runs/21-top-final.rst``).

Verdicts
--------

===================== =========================== ========================================
level                 run                         verdict
===================== =========================== ========================================
partition, fdlm_part  20, whole run, recorded     SIGNOFF FAIL: 24 checks pass; misses
                                                  the clock-pin slew (159.5 ps against
                                                  150 ps at one pin) and TM2.c (TopMetal2
                                                  23.2% against 25%); slack, electrical
                                                  and rtl fail only on stale pending rows
top, fdlm             19, layout, timing and      19 checks pass, among them slack
                      logic groups and gatesim    (setup +0.041 ns, hold +0.132 ns),
                                                  electrical, ir (0.548%), rtl and
                                                  routing; antenna fails on one net, LVS
                                                  waits for a signed-off partition, drc
                                                  was not run
===================== =========================== ========================================

The partition's setup (+0.108 ns at the slow corner), hold (+0.075 ns at the
fast one), recovery, LVS, register comparison, static drop (0.602%) and
antenna pass at sign-off for the first time in run 20.

Checklist
---------

Measured on run 20's partition and, for the top's spares, on run 19
(``runs/checklist-20.rst``):

================== ================================================ =======
item               figure                                           verdict
================== ================================================ =======
antenna            partition none; top 1 net (``signoff`` antenna)  top fails
fill density       partition: every layer within the kit's rules     fails at
                   but TopMetal2 (23.2%, TM2.c in ``signoff`` drc);  TM2.c
                   gradient within 20 points on 7 layers
spare cells        partition 700 (1.14%), farthest cell 133.6 um;   top fails
                   top 140 (1.04%), 3 cells 150.9 to 151.8 um
decap              partition: 238,286 of 280,763 free sites hold    fails
                   decap; 42,437 sites lie in gaps narrower than
                   the smallest decap; 40 sites have no reason
scan shift, reset  partition: every chain delivers, no unknown      pass
                   output after reset
================== ================================================ =======

Open items
----------

Each item is a row of ``signoff/pending`` with its figure and cause.

- TopMetal2 density of the partition (TM2.c, 23.2%). Cause: the channel of
  32.08 um was chosen for a partition of 1,117.92 um; run 20's is 1,120.32 um
  wide, which leaves the chip's strap corridors 7.6 um apart. Fix: a channel
  of 29.68 um, derived from the partition's width. Attempts: channels of 40,
  30 and 32.08 um in runs 13 to 17.
- Clock-pin slew at one leaf of ``u_seq.coef_rdata_q``'s clock gate, 159.5 ps
  against 150 ps (run 20), 164.2 ps in run 18, 164.8 ps in run 13, met in
  run 16. Cause: the registers of that gate sit beside two memories, up to
  386 um apart, on one leaf. Not yet attempted at its cause.
- Top on run 20's partition (run 21): only a partial sign-off run; setup
  misses by 0.060 ns on a scan input path into ``u_part3`` in functional mode.
  The top's whole-run figures above are run 19's, on run 18's partition.
- Top antenna: one net after two antenna rounds in run 19; none in run 21,
  with four rounds allowed since commit a9949c9.
- Top spare reach, 3 cells 1.8 um beyond 150 um (run 19); the row is placed
  for 140 um since commit a02dd6c.
- DRC of the merged top: the kit's extra rules have never run to the end
  (42.6 GB in three decks after 39 minutes beside other runs); the main rules
  finished on run 12's GDS in 2,304 s.
- LVS inside the partitions and levels at the top: they wait for a partition
  that passes a whole run.
- Flat timing and boundary skew: last measured on runs 13 and 15.
- 40 free sites of the partition without decap, cause not found.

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
  flat timing is in ``doc/integration.rst`` (run 15). It was not run on runs
  19 to 21.
