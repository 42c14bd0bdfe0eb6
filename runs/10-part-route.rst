Partition with the 260 um strip, through detailed routing
=========================================================

RTL commit 00d1bb9 was built from synthesis with ``make signoff`` (twelve
threads) after the strip was raised to 260 um, which solves the partition's
outline again. Detailed routing reached no violation, and then the flow's
antenna repair stopped the stage; the stage was run again without that repair.

================================ ==========================================
figure                           value
================================ ==========================================
partition                        1,115.04 x 1,791.72 um, 53.0% at the start
cells after synthesis            712,312 um2 of standard cells, buffers aside
bands (history, coefficient,     26.46, 245.70, 30.24 and 929.08 um high
lane, port)
scan chains                      4, of 1,847 and 1,848 registers
spares                           700 cells in 70 groups
decap                            38,251 cells, with 29,261 fill cells
================================ ==========================================

Setup at the slow corner, functional mode, after each stage (ns):

=================== ======== ========= ======= ===================================
stage               WNS      TNS       hold    worst endpoint
=================== ======== ========= ======= ===================================
placement           -0.534   -12.5     0.017   direct unit multiplier, low half
clock tree, before  -0.840   -32.6             lane operand_a_q
clock tree, after   -0.219   -5.4      0.050   lane multiplier, low half
global route        -0.624   -85.9     0.051   direct unit multiplier, low half
=================== ======== ========= ======= ===================================

The clock tree, with buffers every 250 um and clusters of eight, reaches
7,393 sinks with an insertion delay of 1.971 to 2.383 ns (mean 2.245, skew
0.412 ns, placement parasitics, ``scripts/clock_skew.tcl``); the four memory
clock pins sit at 2.27 to 2.33 ns. Global routing needed five extra
iterations and ended with no overflow (Metal2 60.1%, Metal3 49.5%).

Detailed routing on twelve threads:

::

  iteration 0   37,636 violations      iteration 4   256
  iteration 1   19,929                 iteration 10  13
  iteration 2   18,789                 final         0
  Viol/Layer (iteration 2)  Metal2: 7,347 spacing, 10,151 short; Metal3: 199, 690; Metal4: 83, 272

After 75 minutes the router had no violation left, and the antenna repair that
ORFS runs next inserted diodes and stopped:

::

  [INFO DPL-0034] Detailed placement failed on the following 89 instances:
  [ERROR DPL-0036] Detailed placement failed.

The decap fill had taken every free site before routing, so no diode could be
placed, and the routed database was not written. The flow now repairs antennas
only after global routing, before the decap fill, and the stage was started
again from the same global route. The multipliers of the lanes and the direct
unit, 16 x 24 bits in two halves of one cycle each, remain the worst paths at
every stage.

Second detailed routing and the final database
----------------------------------------------

Without the post-route antenna repair, the same global route was routed again
with the same result (37,636 violations after the first pass, 13 after the
tenth, none after the stubborn-tile passes), and the flow wrote the filled,
extracted database, its GDS and the partition's views:

::

  5_route_drc.rpt: 0 lines
  drt_antennas.log: 58 antenna ratios over the limit of 200 (cumulative area, up to 1,290)
  6_final.gds: 76.5 MB, 6_final.spef: 66.3 MB

Timed with the flow's extracted parasitics, sign-off's functional mode held
(``HOLD_MODE_PINS``), one corner per session, the final partition gives:

::

  slow: wns max -2.03   tns max -79.99   worst hold slack 0.14
  fast: wns max  0.00   tns max   0.00   worst hold slack 0.01
  u_hist.older_q[24]$_DFFE_PN0P_/D         8.57   10.60   -2.03 (VIOLATED)
  u_direct.newer_sample_q[3]$_DFFE_PP_/D   8.57   10.60   -2.03 (VIOLATED)

The worst paths are now the history memory's reads: its output arrives
5.3 ns after the clock and must reach registers that the placer pulled towards
their loads in the port band, across the partition. Those registers belong
beside the memory's pins, by a placement region or by one more register stage
before the long wire. These figures are the flow's, not sign-off's, whose
whole run on this database had not finished at this record's commit.

The netlist after the clock tree passes the project's own simulations
(``make sim-scan sim-reset`` with ``SIM_PART_DB`` set to ``4_cts.odb``): the
trace finds four chains holding all 7,389 scan registers, each of 1,847 or 1,848
delivers its pattern after exactly its length (68 s), and no control output is
unknown after the four-state reset (5 s).

First whole sign-off run
------------------------

``make signoff`` went on to ``signoff run signoff/fdlm_part.toml`` on this
database (twelve threads). At this record's commit it had judged these checks,
with drc and record still running:

::

  PASS  lock, design, bench, size, coverage, mutants, gatesim
  PASS  placement, grid, macros, crossings, equiv, parasitics, corners, sdc, constrained, exceptions, power, lvs, routing
  OPEN  rtl          254 of 7385 registers' next states differ from the RTL: u_direct.acc_q[144], ...
  OPEN  ir           drop/VSS: 0.85283 % (at most 0.8); drop/VDD: 1.0257 % (at most 0.8)
  OPEN  structure    1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  OPEN  antenna      43 nets break an antenna rule: net24478 on Metal4 at _127867_/C1 (ratio 247.62, at most 200.00) ...
  OPEN  electrical   slew/func/slow: 68 pins over; capacitance: 43 pins over; fanout: 20 pins over; worst clkbuf_0__081112_/X 32 (at most 8)
  OPEN  slack        setup/func/slow_1p08V_125C: -2.8498 ns, sample_mode[1]$_DFFE_PN0P_/Q to u_direct.newer_sample_q[3]$_DFFE_PP_/D;
                     355 of 15438 endpoints miss
                     hold/func/fast_1p32V_m40C: -0.010782 ns, u_lane[1].u_core.upper_1_q[5]$_DFFE_PP_/Q to u_state.u_state_b.u_sram/A_DIN[30]
  OPEN  clocks       slew/func/typ_1p20V_25C: 165.98 ps (at most 150), coef_rdata[3]$_DFFE_PP_/CLK; 6 of 7389 pins over

The partition's ``test_mode`` port is read by no cell, which the configuration
now lists with its reason. The clock tree's gated branches start with one
buffer that drives up to 32 loads, above the kit's fanout of 8; the tree needs
a cluster limit at every level, not only at the leaves. The setup misses come
from the interpolation's selection into ``u_direct.newer_sample_q`` and from
the history memory's reads, both across the partition after extraction.
