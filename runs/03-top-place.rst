Top, first placement
====================

The top was placed with the partition's abstract and Liberty views from the
first partition placement. The die came out at 4,602.0 x 2,094.0 um (2.20:1),
with the four partitions in a row above the strip and the supply taps at
x = 191.75 + 767 k (VDD) and 575.25 + 767 k (VSS) on the centre line
y = 1,047.0 um.

Timing at the slow corner::

  Timing: fdlm at placement, slow corner, setup WNS -1.067 ns, TNS -250.631 ns, hold WNS 0.228 ns
  -1.067    13     scan_en     u_link_tx.near_data_q[228]$_DFF_P_/SCE
  -1.014    12     scan_en     u_link_rx.pin_beat[11]$_DFF_P_/SCE

Cause. Every failing path starts at ``scan_en``. The flow reads the functional
SDC with ``scan_en`` and ``test_mode`` free, so that it also repairs the shift
paths, and it then times ``scan_en`` as core-clock data with the 3.0 ns port
budget across a 4.6 mm die. In sign-off's functional mode ``scan_en`` is held
at 0 and these paths do not exist, and in the shift mode the period is 40 ns.
The worst path that does exist in the functional mode has 0.390 ns of slack::

  0.390     16     u_link_rx.read_pointer_q$_DFFE_PN0P_/Q   u_xbar.g_order_row[0].g_order_column[3].later_q$_DFFE_PN0P_/D

Fix. The figure that counts against the target is the one with ``scan_en``
held, and the timing report of the flow states both from then on.
