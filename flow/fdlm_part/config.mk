# Line-end partition

FDLM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_FLOW := $(FDLM_ROOT)/flow/fdlm_part
include $(FDLM_ROOT)/flow/chip.mk

export DESIGN_NAME = fdlm_part
export PLATFORM = ihp-sg13g2

# Setup
export PLATFORM_TCL = $(FDLM_ROOT)/flow/lib/setup.tcl
export LOAD_ADDITIONAL_FILES = 0
export SKIP_REPORT_METRICS = 1

# Sources and constraints
export VERILOG_FILES := $(shell tclsh $(FDLM_ROOT)/flow/lib/rtl_files.tcl $(FDLM_ROOT)/rtl fdlm_part)
ifeq ($(VERILOG_FILES),)
$(error no RTL found for fdlm_part)
endif
export SDC_FILE = $(FDLM_ROOT)/constraints/fdlm_part_func.sdc
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# Memories, with the flow's copies of their Liberty
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORY_VIEWS ?= $(WORK_HOME)/../memories
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(MEMORY_VIEWS)/$(sram)_slow_1p08V_125C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(MEMORY_VIEWS)/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(MEMORY_VIEWS)/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FDLM_ROOT)/flow/lib/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export CLOCK_GATE_MIN_REGISTERS = 4

# Floorplan
export CORE_MARGIN_X = 4.8
export CORE_MARGIN_Y = 7.56
export CORRIDOR_MIN = 20
-include $(WORK_HOME)/outline.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FDLM_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(FDLM_ROOT)/flow/lib/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(BLOCK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
# Rows of the history, coefficient and lane bands between the memories (3.78 um each); the port band takes the rest
# These are the heights that macros.tcl derived from release 1.2's netlist (runs 34 and 35: 52.92, 408.24 and 90.72
# um), kept as the floorplan. The band of a cell is the memory or pin that first reaches it through the netlist, so a
# small change moves large areas: the history's marks per slot (067d04b), which join the port registers to the
# history unit, moved 115,000 um2 into the port band, the bands would have come out 41.58, 317.52 and 49.14 um high,
# and lane 2 missed setup by 1.14 ns at global route (0.27 ns in release 1.2) across the narrower lane band
# (runs/36-release-1.3.rst). Leave it empty to size the bands from the netlist.
export MACRO_BAND_ROWS = 14 108 24
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FDLM_ROOT)/flow/lib/rows.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW)/spines.tcl

# Placement
# The target density of global placement. 0.62 served release 1.2, whose cells filled 53% of the free rows. The
# history's marks (067d04b) take that to 55%, and with 0.62 rel43's placement spread the direct unit across the
# lower state bank: 88 of its registers above the bank (10 in release 1.2), the fourth multiplier's wires round the
# bank at up to 0.17 pF, and a global route of the placement with ideal clocks read -3.59 ns (release 1.2's: -2.40).
# At 0.66, on the same floorplan and netlist, 19 registers lay above the bank and the same route read -1.78 ns, but
# rel44's global route after the clock tree and its repairs overflowed (410, mostly Metal2 and Metal3), and the flow
# stopped there (GRT-0116). 0.64 lies between the two (runs/36-release-1.3.rst).
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FDLM_ROOT)/flow/lib/connect.tcl
export SCAN_CHAINS = 4
export SCAN_RESTITCH = 1
export SCAN_EXCLUDE =
export SPARE_PITCH = 180
export SPARE_SHARE = 0.01
# Release 1.1 grew from 52,547 instances at placement to 57,377 at the end (run 29), with the tree and repairs
export SPARE_GROWTH = 1.09

# Clock tree balance against global-route parasitics (flow/lib/clock_balance.tcl, called from flow/lib/cts.tcl)
# No wire crosses a memory band from south to north, so the router takes clock wires round the bands' ends, where
# the tree builder counts a straight line. A branch point is balanced when a branch's sinks come over 0.15 ns before
# its latest sibling's, with stages of sg13g2_buf_2 (0.099 to 0.24 ns a stage, median 0.112, on run 30's placement).
# On that placement, built through global routing with this stage, 68 buffers brought the spread of the 7,462
# register clock pins about their mean from -0.37/+1.07 ns to -0.31/+0.25 ns, and the mean from 2.46 to 3.44 ns
# (runs/31-clock-balance.rst). No branch is delayed past the 0.9 quantile of the register clock pins' arrivals:
# balanced to the latest sibling alone, the latest pin of the tree set every branch point's delay, and release
# 1.3's partition took 319 to 449 buffers and overflowed at global routing (runs/37-balance-target.rst).
export CLOCK_BALANCE = 1
export CLOCK_BALANCE_ROOT = core_clk
export CLOCK_BALANCE_TOLERANCE = 0.15
export CLOCK_BALANCE_CELL = sg13g2_buf_2
export CLOCK_BALANCE_STEP = 0.11
export CLOCK_BALANCE_QUANTILE = 0.9

# Clock tree, routing and finishing
include $(FDLM_ROOT)/flow/lib/backend.mk
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_DIR)/gds/$(sram).gds)
