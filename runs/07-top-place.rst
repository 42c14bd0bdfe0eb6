Top with the partition of run 06, placed
========================================

The first attempt reused the placement of run 05: the Makefile's top floorplan
stage followed only the top's netlist, which does not change when the
partition's outline does. The stage now also follows the partition's views and
outline, and the top was floorplanned and placed again.

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,377.60 x 1,992.06 um, aspect 2.198
strip, channels, margins         170.1 um, 30.0 um, 15.4 and 15.1 um
VDD taps (x, on y = 996.03 um)   538.80 + 600 k um, k = 0 to 5
VSS taps (x, on y = 996.03 um)   838.80 + 600 k um, k = 0 to 5
placed top instances             8,220, of which 2,507 flops and 125 spares
placed top cell area             206,820 um2
global placement overflow        1.73% of tiles
scan chains                      16: 2,374 registers (core clock), 17: 89 (fabric clock)
================================ ==========================================

Every floorplan check passed, including the 153 solver pins in the order of the
interface description and three channels of 30.00 um.

::

  Timing: fdlm at placement, slow corner, setup WNS -0.831 ns, TNS -52.426 ns, hold WNS 0.228 ns
  Timing: fdlm at placement, slow corner, functional mode, setup WNS 1.125 ns, TNS 0.000 ns, hold WNS 0.228 ns

  1.125     10     u_xbar.g_destination[0].candidate[2]$_DFF_PN0_/Q     part_win_data[11]$_DFF_P_/D

As in run 05, only the functional figure counts: the first times ``scan_en`` as
core-clock data. The top meets the placement target. Its slack rests on the
partition's timing view from placement parasitics and an ideal clock, so it is
an estimate. The top's core-clock chain holds 2,374 registers, above the
plan's 1,500, because its two chains are split by clock domain.
