# Block top

FDLM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_FLOW := $(FDLM_ROOT)/flow/fdlm
include $(FDLM_ROOT)/flow/chip.mk

export DESIGN_NAME = fdlm
export PLATFORM = ihp-sg13g2

# Setup
export PLATFORM_TCL = $(FDLM_ROOT)/flow/lib/setup.tcl
export LOAD_ADDITIONAL_FILES = 0
export SKIP_REPORT_METRICS = 1

# Sources and constraints, with the partition as a hardened block
export VERILOG_FILES := $(shell tclsh $(FDLM_ROOT)/flow/lib/rtl_files.tcl $(FDLM_ROOT)/rtl fdlm fdlm_part)
ifeq ($(VERILOG_FILES),)
$(error no RTL found for fdlm)
endif
export SDC_FILE = $(FDLM_ROOT)/constraints/fdlm_func.sdc

# Partition views
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PARTITION_VIEWS ?= $(WORK_HOME)/../fdlm_part/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/fdlm_part.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/fdlm_part_slow.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/fdlm_part_fast.lib
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PARTITION_VIEWS)/fdlm_part_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FDLM_ROOT)/flow/lib/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export CLOCK_GATE_MIN_REGISTERS = 4
export SYNTH_KEEP_MODULES = fdlm_rst_sync

# Floorplan
-include $(WORK_HOME)/outline.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FDLM_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(FDLM_ROOT)/flow/lib/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(BLOCK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
export MACRO_HALO = 15
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FDLM_ROOT)/flow/lib/rows.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW)/spines.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FDLM_ROOT)/flow/lib/connect.tcl
export SCAN_EXCLUDE = u_rst_sync_* u_rst_dist_* *u_sync_*
# Reach of the spare row, 10 um inside the checklist's 150 um for the groups' legalization
# At 147 um, run 19's legalized groups left three cells at the strip's top row 150.9 to 151.8 um from a group.
export SPARE_REACH = 140
export SPARE_SHARE = 0.01
# Release 1.1 grew from 9,724 instances at placement to 12,877 at the end (run 29), 3,153 more, almost all of them
# tree, port and repair buffers. With its 2,308 tie cells shared, some 7,800 remain at placement, which that
# growth takes to about 10,950.
export SPARE_GROWTH = 1.40

# Clock tree, routing and finishing, with the partition's GDS merged
include $(FDLM_ROOT)/flow/lib/backend.mk
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/global_route.tcl
# The top's first whole sign-off run found hold misses of up to 0.116 ns at the slow corner from the partitions'
# outputs into the crossbar's registers, where the flow had repaired to within 0.014 ns of its 0.05 ns margin.
export HOLD_SLACK_MARGIN = 0.15
# The top's repair times the partitions by their views, while flat timing (scripts/flat_timing.tcl) times their
# registers' clock paths, derated, from the mean arrival over every register of the block. With the views' setup
# arcs derated (flow/fdlm_part/abstract.tcl), release 1.1's ten worst boundary paths still time 0.150 to 0.237 ns
# worse flat than through the views (scripts/boundary_timing.tcl): 0.056 ns from the later reference register of
# flat timing's port budgets, the rest from the views' scalar setup arcs, which are timed at ideal port and clock
# slews. The top repairs setup to the flow's 0.1 ns plus that 0.237 ns.
export SETUP_SLACK_MARGIN = 0.35
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/fdlm_part.gds
# The repair after routing may buffer at the top: run 21's scan inputs reached u_part3 through 3.5 mm of strip wire,
# which sizing alone left 0.060 ns short at sign-off (scan_in[15] to u_part3/scan_in[3]).
export ECO_SETUP_MOVE_SEQUENCE = sizedown,sizeup,swap,buffer,clone,split
