Checklist reports and netlist simulations of run 20's partition
===============================================================

The project's own checks on run 20's final partition (build commit 4ecc97c,
fill and repair stages as ``20-part-final.rst`` says), run in run 20's build
folder with the make targets of ``make signoff``, one level
(``checklist_levels=fdlm_part``). The top's checks wait for a top on this
partition with a sign-off run (run 21); the top's spare share and reach were
measured on run 19 (``make checklist-spares``, commit 3657a52's scripts).

================================ ============================================ ========
check                            figure                                       verdict
================================ ============================================ ========
``make sim-scan-part``           all 4 chains deliver their patterns, 51 s    pass
``make sim-reset-part``          12 output checks without unknowns            pass
``make checklist-fill``          gradient within 20 points on 7 layers        pass
``make checklist-spares``        700 spares (1.14%) in 70 groups, every input pass
                                 tied off, farthest cell 133.6 um from a
                                 group (``place27538``)
``make checklist-decap``         280,763 free sites, 238,286 with decap;      fail
                                 42,437 in runs narrower than
                                 ``sg13g2_decap_4``; 16 sites cleared for
                                 antenna repair and 24 sites in 5 runs with
                                 no reason found hold none; every 800 um
                                 window over 28 dense bands within the Activ
                                 and Metal1 window rules
top spares, run 19               140 spares (1.04%) in 28 groups, every input fail
                                 tied off; 3 cells of the strip's top row
                                 150.9 to 151.8 um from a group
================================ ============================================ ========

Fill density of the partition's GDS, from ``scripts/density_gradient.py``
(the kit's deck in sign-off's drc judges the global and window limits of the
whole layout):

=========== ======= ============ ======= ======= ========
layer       all %   global rule  min %   max %   gradient
=========== ======= ============ ======= ======= ========
Metal1      40.67   35-60        40.40   41.48   0.88
Metal2      36.53   35-60        33.97   39.06   3.01
Metal3      40.56   35-60        38.00   41.50   2.24
Metal4      41.33   35-60        38.07   45.19   3.55
Metal5      47.83   35-60        47.00   48.72   1.48
TopMetal1   46.19   25-70        45.85   47.52   0.89
TopMetal2   23.18   25-70        21.61   21.79   0.15
=========== ======= ============ ======= ======= ========

TopMetal2 is under the kit's global minimum of 25% (TM2.c, which sign-off's
drc reports). The partition is 1,120.32 um wide in run 20 against 1,117.92 um
when the channel of 32.08 um was chosen, so the partition pitch is 1,152.40 um
and the chip's strap corridors at the four placements stand 7.6 um apart
instead of 10 um, too close for a column of 10 um fill squares. A channel of
29.68 um gives the pitch of 1,150 um again (``doc/integration.rst``); the
channel should follow the partition's width.

The spare reach of the top's row is now 140 um (commit a02dd6c). Why the 16 sites
beside antenna diodes and the 24 others hold no capacitor was not found; each
antenna round places capacitors and fill again after its repair.
