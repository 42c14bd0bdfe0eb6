Top on run 13's final views
===========================

The top was built from synthesis on the final views of run 13's partition in
the same build folder (``make top-final``, eight threads, flow commit 8d29323),
with the clock split, the repair margins, the fitted Metal5 capacitance, the
tap pads, a hold margin of 0.15 ns and the antenna rounds after routing. Its
sign-off run left drc out, since the kit's deck on the merged GDS was killed
for memory twice in run 12.

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,592.64 x 2,090.34 um, 2.197
clock split                      10 buffers under 5 roots of gated branches
setup after the tree and route   no violation over the 0.1 ns margin
hold buffers (tree, route)       976, 156 (0.15 ns margin met)
detailed routing                 0 violations; 1 h 11 min on eight threads
                                 with two antenna rounds (48 nets, then 8)
decap                            66,709 cells
merged GDS                       143.9 MB
================================ ==========================================

.. image:: pictures/fdlm_final_15.png

The small marks along the spines are the top's tap pads over the partitions'
spine pins.

Sign-off of the top
-------------------

``signoff run signoff/fdlm.toml -j 4 --record --only`` every check but drc
passes 23 checks, mutants and coverage among them, and gives 11,697 placed
cells and 127.4 mW for the block (108.4 mW in the four partitions from their
own run). Against run 12:

==================== =================================== ==================================
item                 run 12                              run 15
==================== =================================== ==================================
setup, slow, func    -1.238 ns, 2 endpoints              -0.114 ns, 3 endpoints (-0.142 in all)
setup, slow, shift   -1.238 ns                           met
hold, slow / fast    -0.116 ns (52) / -0.018 ns (2)      met / met
slew / capacitance   82 / 124 pins                       3 / 32 pins
clock fanout         6 buffers over 8                    none
port buffers         pass                                scan_in[17], scan_out[16], scan_out[18]
antenna              57 nets, ratio up to 253            3 nets, ratio up to 722
drop VDD / VSS       sources on no wire                  2.53% / 2.38% (limit 0.8%)
LVS                  partition not shown clean inside    partition not shown clean inside,
                                                         the rest of the top passes
==================== =================================== ==================================

::

  setup/func/slow_1p08V_125C: -0.11363 ns, u_link_tx.order_q[5]$_DFFE_PP_/Q to iout_data[61]$_DFFE_PP_/D
  capacitance/func/slow_1p08V_125C: 32 pins over; worst part_vin_step[6]$_DFFE_PP_/Q 405.5 fF (at most 300)
  nets: 3 nets break an antenna rule: u_cfg.rdata_q[56] on Metal3 at part_cfg_wdata[4]$_DFFE_PP_/SCD (ratio 721.91)
  drop/VDD: 2.533 % (at most 0.8), 30.4 mV at delaybuf_53_core_clk (1732.56, 237.632)
  drop/VSS: 2.3847 % (at most 0.8), 28.6 mV at clkbuf_5_7_0_core_clk_regs (1642.32, 203.73)

With the sources now on the top's own pads, the drop analysis runs, and it
shows that the strip is fed badly: its cells draw their current from the
spines through the TopMetal1 straps of the three channels and the margins,
1,000 um long and 4 um wide, and the worst drop lies in the middle of the
strip, below the centre channel. The strip needs wider or more straps down the
channels, or straps of its own from the pads. The capacitance misses are
registers in the strip whose outputs run the length of a partition's pin row.

Project scripts on run 13's and run 15's final netlists
-------------------------------------------------------

================================ ==================================================================
script                           result
================================ ==================================================================
scan shift                       all 4 partition chains (36 s) and all 19 top chains (319 s) deliver
four-state reset                 12 output checks without unknowns at each level
clock skew, final extraction     top registers 3.452 to 3.897 ns, partitions 3.107 to 3.897 ns,
                                 flat skew 0.790 ns
density gradient                 within 20 points on 6 layers (partition) and 7 (top)
flat timing, slow func / shift   setup -1.412 ns (TNS -193.2, 832 endpoints) / +0.795 ns;
                                 hold -0.090 ns (1 endpoint) in both modes
flat timing, fast func           setup +2.557 ns, hold -0.040 ns (10 endpoints)
================================ ==================================================================

Flat, the setup misses are the partitions' own (the repair chains of run 13),
and the hold misses are paths that cross the partition boundary, which neither
level's run times with both sides' extraction.
