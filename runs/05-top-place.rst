Top with the LANES = 3 partition, placed
========================================

The top was placed at RTL commit 69acd95 with the partition views of run 04
(``build/fdlm_part/views``) and the flow of commit e8a4507.

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,354.56 x 1,980.72 um, aspect 2.198
strip, channels, margins         170.1 um, 30.0 um, 15.4 and 15.1 um
VDD taps (x, on y = 990.36 um)   527.28 + 600 k um, k = 0 to 5
VSS taps (x, on y = 990.36 um)   827.28 + 600 k um, k = 0 to 5
placed top instances             8,209, of which 2,507 flops and 125 spares
placed top cell area             207,114 um2
================================ ==========================================

The tap positions assume the chip's TopMetal2 straps at a 300 um pitch,
alternating VDD and VSS about the die's vertical centre line.

Every floorplan check passed: the four partitions inside the core and apart,
15 um keep-outs, pins on their edges, the 153 solver pins west to east in the
order of the interface description, channels of 30 um, and routing up to
TopMetal1.

Timing::

  Timing: fdlm at placement, slow corner, setup WNS -1.200 ns, TNS -49.689 ns, hold WNS 0.228 ns
  Timing: fdlm at placement, slow corner, functional mode, setup WNS 0.497 ns, TNS 0.000 ns, hold WNS 0.228 ns

The first line times ``scan_en`` as core-clock data (run 03 explains why the
flow leaves it free), and the second holds ``scan_en`` and ``test_mode`` at 0
as sign-off's functional mode does. In that mode the worst path is the link's
output slot select into the ``iout`` pin register::

  0.497     13     u_link_tx.order_q[0]$_DFFE_PP_/Q       iout_data[52]$_DFFE_PP_/D

The top meets the placement target. Its slack is measured against the
partition's timing view from run 04, which rests on placement parasitics and
an ideal clock, so it is an estimate.
