# Clock tree, routing and finishing settings shared by both levels

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too.
# Without a buffer list the tree builder took sg13g2_buf_16 for every one of the partition's 2,184 clock buffers,
# which drew 14.74 of its 26.82 mW (runs/27-power-breakdown.rst, power by unit). With the list below it builds the
# same tree from sg13g2_buf_8, at 9.7 mW for the clock group against 15.6 at the clock tree stage (run 27's
# experiment).
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 250
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FDLM_ROOT)/flow/lib/cts.tcl
export BLOCK_SDC_FILE = $(SDC_FILE)
# Sign-off's slow corner reads the extracted capacitance times 1.12, and its fast corner found hold misses of 11 ps
# at the memories' data pins behind a margin of 0.05 ns, so the flow repairs with margins beyond both.
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Repair the worst quarter of the failing endpoints at each stage
# The worst path is always repaired. Working through every endpoint took over half an hour a stage for little
# gain in total slack. The repair after routing works through all of them.
export TNS_END_PERCENT = 25

# Repair setup without the rebuffering move
# Rebuffering strung up to 37 buffers of one fanout in series on side paths of the lanes' multipliers (run 13),
# which then failed setup by 1.4 ns at sign-off. Sizing, pin swaps, cloning and load splitting remain.
export SETUP_MOVE_SEQUENCE = unbuffer,sizedown,sizeup,swap,clone,split

# No power recovery at global routing
# The flow's own step (RECOVER_POWER) stops with STA-0103 in the report_power ahead of it, which wants a scene once
# two corners are loaded.
export RECOVER_POWER = 0

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FDLM_ROOT)/flow/lib/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing, with decoupling capacitors placed ahead of it
export PRE_DETAIL_ROUTE_TCL = $(FDLM_ROOT)/flow/lib/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
# The decap fill leaves no free site for a diode after routing: the flow's own repair after detailed routing stopped
# with DPL-0036 on 89 diodes. The repair after routing (flow/lib/eco.tcl) clears the sites beside each failing
# net's gates first, and places those diodes with its own cells, so that one routing pass serves both.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export OR_SEED = 7

# Finishing
export USE_FILL = 1
