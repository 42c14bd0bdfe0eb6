Release run: make signoff from a clean checkout
================================================

Run 22 is ``make -j2 signoff`` (eight threads a job) from a clean checkout of
98a9612 in an empty build folder, started at the session's start. That commit
derives the channel from the partition's width (``flow/lib/channel.tcl``),
buffers clock pins beyond their leaf's reach after routing
(``flow/lib/clock_reach.tcl``), lets the top's repair after routing buffer, and
builds the top on the partition's clock-tree views while the partition routes.
The partition's synthesis and placement came out bit for bit as run 20's (the
same netlist and ``3_place.odb``).

The partition's repair stage stopped three times. Each fix was committed, pulled
into the checkout, and ``make -j2 signoff`` was started again; the stages whose
inputs were unchanged, and the top's stages up to detailed routing, were kept
by their digests. The kept stages have the same inputs at 0f7f547, so the
result is what a clean build of 0f7f547 gives at eight threads a job (the
commits after it change records, documents and open items only).

============= ================================================================
commit        cause and fix
============= ================================================================
11dbb52       Legalization in the repair stage failed (DPL-0036) on
              ``u_direct.hm_next_q[44]``: the free sites beyond the 12 um
              cleared beside the changed cells all held capacitors. A failed
              legalization now clears wider areas and tries again.
3766c46       With that, the first antenna round spent 25 minutes in
              ``filler_placement`` and was stopped. Each fill pass got a name
              prefix of its own, which did not help.
a8d25a7       The round then looped in the same place, checking the name
              ``ANTENNA1_FILLER_155_388`` of its own pass again and again (read
              with gdb). The rounds refill their cleared sites with the
              project's own gap filler (``flow/lib/fill_gaps.tcl``), which also
              looped: the loop is inside OpenDB's instance name table, on the
              next instance that the session creates.
0f7f547       The one step that run 20's repair stage, whose rounds ran, did not
              take was the failed legalization, so the first clearing is now
              36 by 12 um and wide enough. The rounds then ran (two, on 7 nets
              and then 1), and so did the top's.
============= ================================================================

The cause inside OpenDB was not found; the failed legalization before it is an
inference from the one difference between the runs, not a proof. The repair
stage's ``filler_placement`` left some 23,000 narrow runs of sites empty in run
22 (it placed 13,369 cells where 36,394 had been taken out), which the first
antenna round's gap filler then filled (23,089 cells); why it left them was not
found either.

Partition
---------

================================ ===================== =====================
figure                           run 20                run 22
================================ ===================== =====================
detailed routing                 70 min, 0 violations  41 min, 0 violations
extracted after routing, slow    +0.123 ns             +0.12 ns
clock pins over 0.17 ns (slow)   12, not buffered      12 in 7 groups, a
                                                       buffer each
repair after routing             57 hold, 50 slew and  58 hold, 45 slew and
                                 capacitance buffers   capacitance buffers,
                                                       157 cells new or
                                                       resized
antenna after the repair         2 rounds (8, 1 nets)  2 rounds (7, 1 nets),
                                                       none left
TopMetal2 fill                   strips 7.6 um gaps    17 strips, 10 um gaps
================================ ===================== =====================

.. image:: pictures/fdlm_part_final_22.png
   :width: 45%

The picture leaves out fill, labels and the supply layers above Metal4
(``scripts/layout_picture.py``).

Sign-off of the partition
-------------------------

``signoff run signoff/fdlm_part.toml -j 8 --record`` from ``make signoff``, 38
minutes beside the top's repair stage. Every check passed; the verdict was
SIGNOFF FAIL only because the rows of ``signoff/pending`` for the clock-pin
slew and TopMetal2 found nothing to fail ("remove the row"). Commit 98475a6
removes them.

==================== ================================ ================================
item                 run 20                           run 22
==================== ================================ ================================
setup, slow, func    +0.108 ns                        +0.062 ns
hold                 +0.075 ns (fast)                 +0.053 ns (fast)
clock-pin slew, typ  159.5 ps, 1 pin over 150         87.7 ps, none over
clock skew           0.546 ns                         0.670 ns
TopMetal2 (TM2.c)    23.2%                            26.83%
drc, every rule      TM2.c only                       0 markers, extra rules included
lvs, rtl, antenna    pass                             pass
static drop          0.602%                           0.601%
power (workload)     26.8 mW                          26.8 mW
instances placed     61,407                           61,411
==================== ================================ ================================

``signoff run signoff/fdlm_part.toml --release -j 6``, with the open items of
98475a6, 27 minutes beside the top's sign-off run: **SIGNOFF PASS fdlm_part:
30 passed; not applicable: frozen, rebuilt, levels, faults.**

Top
---

The top's stages up to detailed routing ran on the partition's clock-tree
views while the partition routed (synthesis to routed database in 20 minutes,
detailed routing 16 minutes, 0 violations), and its repair stage on the
partition's final views.

================================ ==========================================
figure                           run 22
================================ ==========================================
die                              4,601.28 x 2,097.90 um (9,653,025 um2),
                                 channels 29.68 um
spare cells                      165 in 33 groups, one row 138.5 um apart
extracted before / after repair  setup -0.39 / +0.014 ns (slow), hold -0.11
                                 / +0.104 ns (fast)
clock pins over 0.17 ns (slow)   4 groups given a buffer, among them the
                                 clock pins of u_part0 and u_part3
repair after routing             52 buffers for slew and capacitance, 145
                                 hold buffers, 341 cells new or resized, 37
                                 antenna nets given diodes; two antenna
                                 rounds (17 nets, then 2), none left
================================ ==========================================

.. image:: pictures/fdlm_final_22.png

The picture leaves out fill, labels and the supply layers above Metal4.

``signoff run signoff/fdlm.toml --release -j 9``, started when the top's final
stage ended (``make`` was stopped before its own sign-off of the top), 76
minutes, with the open items of 98475a6: **SIGNOFF FAIL fdlm: 25 passed;
failed: antenna, drc, lvs, slack, levels, record.**

==================== ==========================================================
item                 run 22
==================== ==========================================================
slack                setup +0.026 ns, hold +0.104 ns; fails only on its row
antenna              no net; fails only on its row
ir                   0.623%
clocks               pass, clock-pin slew at most 128.0 ps, skew 0.482 ns
lvs                  the top's 85,084 instances, 13,936 nets and 296 ports
                     pass; ``inside/fdlm_part`` fails: sign-off read
                     ``build/signoff/fdlm_part/report.json``, the partition's
                     ``--record`` run (FAIL on its stale rows), not its
                     ``--release`` run in another folder
levels               fails on the same report
drc                  14,336 markers of metal1_pin_Offgrid (the kit's 5 nm
                     grid), every one inside a copy of the kit's memories
                     within a partition (``make drc-markers``); no other main
                     rule; extra rules left out at a release of over 10,000
                     cells; 67 minutes for the main rules in tiles
record               fails: ``runs/signoff.csv`` holds an older top
==================== ==========================================================

``signoff run signoff/fdlm_part.toml --release -j 12`` again into the
partition's default folder (SIGNOFF PASS fdlm_part, 30 passed), then
``signoff run signoff/fdlm.toml --only lvs,levels -j 12 --out
build/signoff/fdlm.lvs``: LVS 10 of 11 items and levels 1 of 2 passed, the
others being the rows of the open items that found nothing to fail ("remove
the row"); they are removed.

The memories' layouts are the kit's; at the partition sign-off takes them as
black boxes, and inside the merged top it checks them. The item is listed with
``tool:`` in ``signoff/pending``. Its markers sit, for example, at x = 928.071 um
in the partition (760.551 um into the history memory), off the 5 nm grid in the
kit's own layout; the memories and partitions are placed on it.

Project checks
--------------

Run in the checkout on run 22's results as ``make signoff`` runs them:

==================== ========================================================
check                result
==================== ========================================================
checklist-spares     pass: partition 700 (1.14%), farthest cell 134.7 um; top
                     165 (1.25%), farthest cell 143.3 um
checklist-decap      fails at the top: 4 sites in one run cleared for antenna
                     repair hold no decap; the partition passes (every free
                     site but 42,486 in runs narrower than sg13g2_decap_4)
checklist-fill       pass at both levels and in the top's five regions
sim-scan             pass: every chain of both levels, all 19 of the top
sim-reset            pass at both levels
flat-timing          fails: setup met (+0.074 ns slow, inside the partitions),
                     boundary setup +0.401 ns and hold +0.465 ns; hold misses
                     on 64 port paths of ``vin_data`` into
                     ``u_link_rx.pin_data_q``, -0.093 ns slow and -0.062 ns
                     fast. Their input budgets count from the mean clock
                     arrival, which flat timing takes over the partitions'
                     registers too (3.147 to 4.126 ns) and sign-off over the
                     top's own (3.645 to 4.126 ns).
clock-skew           partition skew 0.797 ns (1.695 to 2.492 ns), top core_clk
                     0.481 ns, hclk 0.065 ns, flat 0.979 ns with the
                     partitions; then ``scripts/boundary_skew.tcl`` stopped
                     with Error 2204: get_cells -of_objects gave two cells for
                     a path's start pin. With the pin's own instance (c1b5769)
                     it ran: the top's registers are clocked 0.49 to 1.04 ns
                     after the partitions' on crossing paths (into the
                     partitions -1.036 to -0.511 ns, out of them +0.486 to
                     +1.030 ns), and every crossing path meets setup and hold
                     (worst setup +0.401 ns, hold +0.465 ns)
==================== ========================================================

The partition's decap check now passes: the 24 sites without a reason of run 20
are gone with the repair stage's refill of run 22.

Hand-off views
--------------

``make handoff`` in the checkout, with the verdict logs of the two release
runs, first stopped in ``scripts/handoff_views.tcl``: the strap at x =
3,650.64 um had supply pads of both rails, because the strip's TopMetal1
spines along the south edge are pins of both rails and every strap crosses
them. The abstract now takes pads only from the spines on the centre line,
where the taps are (commit 7640363), and the views were built: the merged GDS
with no TopMetal2 in the 16 corridors, the abstract with 294 signal pins and
supply pads under the 12 straps, both netlists, SPEF and SDC, and Liberty
models at the slow and fast corners. Against flat timing of the same netlists
and extractions, every arc of the models is found in both, and the models'
most optimistic port figure is 0.159 ns (slow) and 0.073 ns (fast)
(``handoff_compare``). The memories' views in the flat timing are the kit's,
so these figures are estimates where a path meets a memory.
