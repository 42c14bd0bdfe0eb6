Top with the strip feed, 32.08 um channels and the repair after routing
=======================================================================

The top was built from synthesis in run 16's build folder on the partition's
clock-tree views (``make top-eco PARTITION_STAGE=cts``, six threads), with the
strip feed, channels of 32.08 um, the scan port buffers, the register names of
the RTL and the repair stage after routing. Its fill stage then took run 16's
final partition GDS (``make top-final``, eight threads); the stage stamps were
brought up to date by hand first, since the partition's final views differ
from its clock-tree views only in their timing. Its sign-off run read the
final views.

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,598.88 x 2,090.34 um (9,613,220 um2)
channels                         32.08 um, no rows, straps of 12.04 (VSS) and
                                 14.04 um (VDD) on TopMetal1 with Metal1 to
                                 Metal5 under them
strip spines                     12.98 um at y = 267.44 (VDD) and 8.50 um
                                 (VSS)
setup after the tree             -0.120 ns with the 0.1 ns margin
                                 (u_part3/core_rst_n), no setup miss at
                                 global route
hold buffers (tree, route)       1,322, 201
detailed routing                 0 violations, 23 min on six threads
extracted before / after repair  setup -0.073 / +0.263 ns, hold -0.059 /
                                 +0.146 ns (slow), capacitance 12 / 0 pins
repair after routing             240 cells new or resized, 35 antenna nets
                                 given diodes, one antenna round (26 nets),
                                 none left; 38 min
spare cells                      260 in 52 groups (26 x 2 grid over the strip)
================================ ==========================================

.. image:: pictures/fdlm_final_17.png

The picture leaves out fill, labels and the supply layers above Metal4.

Sign-off of the top
-------------------

``signoff run signoff/fdlm.toml -j 5 --record --only`` every check but drc,
24 minutes, with the partition's final views: 23 checks pass, among them ir,
electrical and antenna, which fail only on stale pending rows. Against run 15:

==================== =================================== ==================================
item                 run 15                              run 17
==================== =================================== ==================================
setup, slow, func    -0.114 ns, 3 endpoints              -0.005 ns, 1 endpoint (reset into
                                                         u_part3)
hold, slow / fast    met / met                           -0.169 ns (29) / -0.098 ns (46)
slew / capacitance   3 / 32 pins                         0 / 0
port buffers         scan_in[17], scan_out[16], [18]     met
antenna              3 nets, ratio up to 722             none
drop VDD / VSS       2.53% / 2.38%                       0.563% / 0.571%
LVS                  partition not shown clean inside    partition not shown clean inside,
                                                         the rest of the top passes
power (top cells)    19.0 mW                             19.9 mW
==================== =================================== ==================================

::

  hold/func/slow_1p08V_125C: -0.16946 ns, u_part0/iout_data[42] to u_link_tx.near_data_q[42]$_DFF_P_/D; 29 of 5530 endpoints
  hold/func/fast_1p32V_m40C: -0.098312 ns, u_part1/iout_data[8] to u_link_tx.near_data_q[80]$_DFF_P_/D; 46 of 5530 endpoints
  drop/VDD: 0.56308 % (at most 0.8), 6.76 mV at clkbuf_5_10_0_core_clk_regs (645.84, 231.087)

The hold misses are the cost of building the top on the partition's clock-tree
views: their clock-to-output on ``iout_data`` is later than the final views',
so the top's repair left less delay on those paths than they need. The top's
repair stage is being run again against the final views.
