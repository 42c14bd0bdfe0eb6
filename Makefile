# Arbelos-FDLM physical flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow scripts, for example /opt/orfs/flow)
endif

BUILD := build
NUM_CORES := 8
LANES :=
part := $(BUILD)/fdlm_part
top := $(BUILD)/fdlm

# Run ORFS targets with a block's configuration in a work folder under the build folder
# $(1) block, $(2) work folder, $(3) the partition's views if not the final ones
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD)/$(2)) \
	RESULTS_DIR=$(abspath $(BUILD)/$(2)/results) \
	LOG_DIR=$(abspath $(BUILD)/$(2)/logs) \
	REPORTS_DIR=$(abspath $(BUILD)/$(2)/reports) \
	OBJECTS_DIR=$(abspath $(BUILD)/$(2)/objects) \
	MEMORY_VIEWS=$(abspath $(BUILD)/memories) \
	PARTITION_VIEWS=$(abspath $(or $(3),$(part)/views)) \
	NUM_CORES=$(NUM_CORES)

# Floorplan steps after the first, which the scan swap follows
floorplan_steps := do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Run one of the project's OpenROAD scripts in a block's setup
# $(1) block, $(2) script, $(3) log name, $(4) the partition's views if not the final ones
orfs_script = $(call orfs,$(1),$(1),$(4)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# Write a digest of files and settings, replacing the old one only when it differs
# A stage depends on its digest, so it reruns when the content of its inputs changes, not their dates.
define digest
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@ && echo "$@: inputs changed"; fi
endef

include sim/sim.mk
include sim/activity.mk
include scripts/reports.mk
include scripts/density.mk
include scripts/checklist.mk
include scripts/handoff.mk

tools := $(shell yosys -V; openroad -version; sha256sum $(FLOW_HOME)/Makefile)
library := $(addprefix flow/lib/,setup.tcl query.tcl pins.tcl grid.tcl scan.tcl scan_swap.tcl spares.tcl ties.tcl tracks.tcl layer_rc.tcl \
	route_layers.tcl rows.tcl connect.tcl channel.tcl)

.PHONY: FORCE
FORCE:

# Memory views for the flow, with their load limits in the library's unit
memories := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
memory_views := $(foreach memory,$(memories),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
	$(BUILD)/memories/$(memory)_$(corner).lib))

$(BUILD)/memories/%.lib: flow/lib/memory_liberty.tcl
	@mkdir -p $(@D)
	tclsh flow/lib/memory_liberty.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$*.lib $@

# Partition synthesis, then its constraints against the netlist
part_rtl := $(shell tclsh flow/lib/rtl_files.tcl rtl fdlm_part)
part_sdc := constraints/fdlm_part_func.sdc constraints/fdlm_part_shift.sdc
part_config := flow/chip.mk flow/fdlm_part/config.mk
part_checks := CHECK_SDC_FILES="$(addprefix $(CURDIR)/,$(part_sdc))"
part_floorplan := $(addprefix flow/fdlm_part/,outline.tcl pins.tcl macros.tcl pdn.tcl spines.tcl place.tcl)
check_config := flow/checks.mk
part_settings := CHECK_LEVEL=partition CHECK_SETTINGS="$(part_config) $(part)/outline.mk $(check_config)"

$(part)/stamps/synth.digest: FORCE $(memory_views)
	$(call digest,$(part_rtl) $(firstword $(part_sdc)) $(part_config) $(memory_views) flow/lib/synth.tcl \
		flow/lib/rtl_files.tcl,LANES=$(LANES) $(tools))

$(part)/stamps/synth.done: $(part)/stamps/synth.digest
	@echo "== fdlm_part: synthesis"
	$(call orfs,fdlm_part,fdlm_part) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(part)/stamps/synth_check.digest: FORCE
	$(call digest,scripts/check_constraints.tcl $(part_sdc),$(tools))

$(part)/stamps/synth.checked: $(part)/stamps/synth_check.digest $(part)/stamps/synth.done
	@echo "== fdlm_part: constraints against the netlist"
	$(call orfs_script,fdlm_part,scripts/check_constraints.tcl,1_3_check_constraints) CHECK_ODB=1_synth.odb $(part_checks)
	touch $@

# Partition outline, floorplan, macros, pins and grid
# The digest follows the netlist, so a synthesis that gives the same netlist leaves the floorplan as it is.
$(part)/stamps/floorplan.digest: FORCE | $(part)/stamps/synth.done
	$(call digest,$(part)/results/1_2_yosys.v $(part)/results/1_synth.sdc $(part_config) $(part_floorplan) $(library),$(tools))

$(part)/stamps/floorplan.done: $(part)/stamps/floorplan.digest
	@echo "== fdlm_part: outline and floorplan"
	$(call orfs_script,fdlm_part,flow/fdlm_part/outline.tcl,2_0_outline)
	$(call orfs,fdlm_part,fdlm_part) do-2_1_floorplan
	$(call orfs_script,fdlm_part,flow/lib/scan_swap.tcl,2_1_scan_swap)
	$(call orfs,fdlm_part,fdlm_part) $(floorplan_steps)
	touch $@

# Partition global placement with scan chains and spares
$(part)/stamps/global_place.digest: FORCE $(part)/stamps/floorplan.digest
	$(call digest,$(part)/stamps/floorplan.digest,$(tools))

$(part)/stamps/global_place.done: $(part)/stamps/global_place.digest | $(part)/stamps/floorplan.done
	@echo "== fdlm_part: global placement"
	$(call orfs,fdlm_part,fdlm_part) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Constraint and floorplan checks on the global placement
$(part)/stamps/place_check.digest: FORCE
	$(call digest,scripts/check_constraints.tcl scripts/check_floorplan.tcl $(check_config) flow/listed_misses.txt $(part_sdc) $(part_config),$(tools))

$(part)/stamps/global_place.checked: $(part)/stamps/place_check.digest $(part)/stamps/global_place.done
	@echo "== fdlm_part: checks of the global placement"
	$(call orfs_script,fdlm_part,scripts/check_constraints.tcl,3_3_check_constraints) CHECK_ODB=3_3_place_gp.odb $(part_checks)
	$(call orfs_script,fdlm_part,scripts/check_floorplan.tcl,3_3_check_floorplan) \
		CHECK_ODB=$(abspath $(part)/results/3_3_place_gp.odb) CHECK_PLACEMENT=global $(part_settings)
	touch $@

# Partition repair and detailed placement
$(part)/stamps/place.done: $(part)/stamps/global_place.done
	@echo "== fdlm_part: repair and detailed placement"
	$(call orfs,fdlm_part,fdlm_part) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Floorplan check on the legal placement
$(part)/stamps/place.checked: $(part)/stamps/place_check.digest $(part)/stamps/place.done
	@echo "== fdlm_part: checks of the placement"
	$(call orfs_script,fdlm_part,scripts/check_floorplan.tcl,3_6_check_floorplan) \
		CHECK_ODB=$(abspath $(part)/results/3_place.odb) CHECK_PLACEMENT=legal $(part_settings)
	touch $@

# Partition abstract and timing views, one corner to a session, the slow one first
# views/ holds the views of the final database, which the top's repair, its final stage and sign-off read. The top's
# stages up to detailed routing read the early views that TOP_EARLY_VIEWS names: those of the clock tree (cts, with
# placement parasitics), so that the top is built while the partition routes, or the final ones (final). The
# abstract is the same from both databases, since every layer of it is taken whole.
TOP_EARLY_VIEWS := cts
ifeq ($(TOP_EARLY_VIEWS),cts)
early_views := $(part)/views_cts
early_views_done := $(part)/stamps/abstract_cts.done
else ifeq ($(TOP_EARLY_VIEWS),final)
early_views := $(part)/views
early_views_done := $(part)/stamps/abstract.done
else
$(error TOP_EARLY_VIEWS must be cts or final, not $(TOP_EARLY_VIEWS))
endif

# Write the three views from one stage's database into a folder
# $(1) stage, $(2) folder
define abstract_steps
$(call orfs_script,fdlm_part,flow/fdlm_part/abstract.tcl,4_abstract_$(1)_slow,$(2)) CORNERS=slow ABSTRACT_STAGE=$(1)
$(call orfs_script,fdlm_part,flow/fdlm_part/abstract.tcl,4_abstract_$(1)_fast,$(2)) CORNERS=fast ABSTRACT_STAGE=$(1)
$(call orfs_script,fdlm_part,flow/fdlm_part/abstract.tcl,4_abstract_$(1)_typ,$(2)) CORNERS=typ ABSTRACT_STAGE=$(1)
endef

# Measure the clock arrivals for the top's tree builder from one stage's database into a folder, after its views
# Each corner in a session of its own, as the views: a timed session changes what write_timing_model gives.
# $(1) stage, $(2) folder
define tree_steps
$(call orfs_script,fdlm_part,flow/fdlm_part/tree.tcl,4_tree_$(1)_slow,$(2)) CORNERS=slow ABSTRACT_STAGE=$(1)
$(call orfs_script,fdlm_part,flow/fdlm_part/tree.tcl,4_tree_$(1)_fast,$(2)) CORNERS=fast ABSTRACT_STAGE=$(1)
$(call orfs_script,fdlm_part,flow/fdlm_part/tree.tcl,4_tree_$(1)_typ,$(2)) CORNERS=typ ABSTRACT_STAGE=$(1)
endef
view_scripts := flow/fdlm_part/view_load.tcl flow/fdlm_part/abstract.tcl

$(part)/stamps/abstract.digest: FORCE $(part)/stamps/final.digest
	$(call digest,$(part)/stamps/final.digest $(view_scripts) flow/fdlm_part/tree.tcl,final $(tools))

$(part)/stamps/abstract.done: $(part)/stamps/abstract.digest $(part)/stamps/final.done
	@echo "== fdlm_part: abstract and timing views from the final database"
	$(call abstract_steps,final,$(part)/views)
	$(call tree_steps,final,$(part)/views)
	cp $(part)/results/6_final.gds $(part)/views/fdlm_part.gds
	touch $@

$(part)/stamps/abstract_cts.digest: FORCE $(part)/stamps/cts.digest
	$(call digest,$(part)/stamps/cts.digest $(view_scripts),cts $(tools))

$(part)/stamps/abstract_cts.done: $(part)/stamps/abstract_cts.digest $(part)/stamps/cts.done
	@echo "== fdlm_part: abstract and timing views from the clock-tree database"
	$(call abstract_steps,cts,$(part)/views_cts)
	touch $@

# Partition timing at placement and its picture
$(part)/stamps/timing.digest: FORCE $(part)/stamps/global_place.digest
	$(call digest,$(part)/stamps/global_place.digest flow/lib/report_timing.tcl flow/lib/picture.tcl,$(tools))

$(part)/stamps/timing.done: $(part)/stamps/timing.digest $(part)/stamps/place.done
	$(call orfs_script,fdlm_part,flow/lib/report_timing.tcl,3_7_timing) CORNERS=slow
	PICTURE_ODB=$(part)/results/3_place.odb PICTURE_PNG=$(part)/reports/fdlm_part_place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/lib/picture.tcl
	touch $@

# Partition clock tree
backend := flow/lib/backend.mk flow/lib/cts.tcl flow/lib/clock_balance.tcl flow/lib/global_route.tcl

$(part)/stamps/cts.digest: FORCE $(part)/stamps/global_place.digest
	$(call digest,$(part)/stamps/global_place.digest $(backend) $(part_sdc),$(tools))

$(part)/stamps/cts.done: $(part)/stamps/cts.digest $(part)/stamps/place.done
	@echo "== fdlm_part: clock tree and timing repair"
	$(call orfs,fdlm_part,fdlm_part) do-4_1_cts do-4_cts
	touch $@

# Partition global routing, decoupling capacitors and detailed routing
routing := flow/lib/global_route.tcl flow/lib/decap.tcl flow/lib/cut_spacing.tcl

# Extract the routed database, repair it on those figures, refill its free sites if asked, extract it again, and
# make it the routed result
# $(1) block, $(2) build folder, $(3) refill after the repair (1) or not (empty)
# A stage that does not end within its bound is stopped, with a message, and fails
# The bound is about twice the longest repair stage so far (the top's, 65 minutes in the clean build of release 1.0).
# The repair stage can hang in the tool: run 24 reproduced run 22's loop on its own routed partition at eight threads
# with run 22's first clearing of 12 by 4 um (runs/repro/eco_first_clearing_*.tcl). The first legalization failed
# (DPL-0036), the retry in the same session after a wider clearing passed, and the session's next instance creation
# then looped in dbHashTable<_dbInst>::hasMember under dbInst::create (gdb): in the first antenna round with
# filler_placement as the repair's refill (ceb8089), and at the repair's own refill with flow/lib/fill_gaps.tcl
# (6ef22c8). The same database steps from a database written just before that legalization, in a new session
# without the repair's timing state, did not loop, with or without incremental global routing. The repair's first
# clearing of 36 by 12 um, with which the legalization passes at the first try on runs 22 and 24, is the
# work-around; the in-session retry after a failed legalization remains and would hang, and this bound stops it.
# $(1) seconds, $(2) stage name, $(3) command
ECO_TIME_LIMIT := 7200
bounded = timeout --kill-after=60 $(1) $(3) || { status=$$?; if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	echo "$(2): stopped after $(1) s without an end (status $$status)"; fi; exit $$status; }
eco := flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/antenna.tcl flow/lib/clock_reach.tcl flow/lib/fill_gaps.tcl flow/lib/macro_pins.tcl
define eco_steps
$(call orfs_script,$(1),flow/lib/extract.tcl,5_4_extract) EXTRACT_ODB=5_3_fillcell.odb EXTRACT_SDC=5_1_grt.sdc \
	EXTRACT_SPEF=5_4_routed.spef EXTRACT_REPORT=5_4_routed.txt
$(call bounded,$(ECO_TIME_LIMIT),$(1) repair,$(call orfs_script,$(1),flow/lib/eco.tcl,5_5_eco) ECO_SPEF=5_4_routed.spef \
	TNS_END_PERCENT=50)
$(if $(3),$(call bounded,$(ECO_TIME_LIMIT),$(1) refill,$(call orfs_script,$(1),flow/lib/refill.tcl,5_5_refill) \
	REFILL_ODB=5_5_eco.odb))
$(call orfs_script,$(1),flow/lib/extract.tcl,5_6_extract) EXTRACT_ODB=$(if $(3),5_5_refill.odb,5_5_eco.odb) \
	EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_6_eco.spef EXTRACT_REPORT=5_6_eco.txt
cp $(2)/results/$(if $(3),5_5_refill.odb,5_5_eco.odb) $(2)/results/5_route.odb
endef

$(part)/stamps/route.digest: FORCE $(part)/stamps/cts.digest
	$(call digest,$(part)/stamps/cts.digest $(routing),$(tools))

$(part)/stamps/global_route.done: $(part)/stamps/route.digest $(part)/stamps/cts.done
	@echo "== fdlm_part: global routing"
	$(call orfs,fdlm_part,fdlm_part) do-5_1_grt
	touch $@

$(part)/stamps/route.done: $(part)/stamps/global_route.done
	@echo "== fdlm_part: detailed routing"
	$(call orfs,fdlm_part,fdlm_part) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Partition timing and electrical repair on the extraction of the routed database
$(part)/stamps/eco.digest: FORCE $(part)/stamps/route.digest
	$(call digest,$(part)/stamps/route.digest $(eco),$(tools))

$(part)/stamps/eco.done: $(part)/stamps/eco.digest $(part)/stamps/route.done
	@echo "== fdlm_part: extraction and repair of the routed database"
	$(call eco_steps,fdlm_part,$(part))
	touch $@

# Partition metal fill, TopMetal2 outside the chip's strap corridors, extraction, final reports and GDS
# Metal2 and Metal3 are filled on the merged GDS, where the routing gaps are taken whole.
part_fill_layers := Metal1 Metal4 Metal5 TopMetal1
part_gds_fill_layers := Metal2,Metal3
FILL_PYTHON ?= python3

$(part)/stamps/final.digest: FORCE $(part)/stamps/eco.digest
	$(call digest,$(part)/stamps/eco.digest flow/lib/fill_rules.tcl flow/fdlm_part/fill.tcl flow/lib/channel.tcl flow/lib/fill_gds.py,$(part_fill_layers) $(part_gds_fill_layers) $(tools))

$(part)/stamps/final.done: $(part)/stamps/final.digest $(part)/stamps/eco.done
	@echo "== fdlm_part: fill, extraction and GDS"
	tclsh flow/lib/fill_rules.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(part)/fill.json "$(part_fill_layers)"
	tclsh flow/lib/fill_rules.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(part)/fill_topmetal2.json TopMetal2
	$(call orfs,fdlm_part,fdlm_part) FILL_CONFIG=$(abspath $(part)/fill.json) PRE_DENSITY_FILL_TCL=$(CURDIR)/flow/fdlm_part/fill.tcl \
		TOP_METAL2_FILL_CONFIG=$(abspath $(part)/fill_topmetal2.json) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(FILL_PYTHON) flow/lib/fill_gds.py $(part)/results/6_1_merged.gds $(part)/results/6_final.gds \
		--layers $(part_gds_fill_layers) --threads 3
	touch $@

.PHONY: part-cts part-global-route part-route part-eco part-final
part-cts: $(part)/stamps/cts.done
part-global-route: $(part)/stamps/global_route.done
part-route: $(part)/stamps/route.done
part-eco: $(part)/stamps/eco.done
part-final: $(part)/stamps/final.done

.PHONY: part-synth part-floorplan part-global-place part-place part-abstract part-abstract-cts part-timing part-checks
part-synth: $(part)/stamps/synth.done
part-floorplan: $(part)/stamps/floorplan.done
part-global-place: $(part)/stamps/global_place.done
part-place: $(part)/stamps/place.done
part-checks: $(part)/stamps/synth.checked $(part)/stamps/global_place.checked $(part)/stamps/place.checked
part-abstract: $(part)/stamps/abstract.done
part-abstract-cts: $(part)/stamps/abstract_cts.done
part-timing: $(part)/stamps/timing.done

# Top synthesis against the partition's views, then its constraints against the netlist
top_rtl := $(shell tclsh flow/lib/rtl_files.tcl rtl fdlm fdlm_part)
top_sdc := constraints/fdlm_func.sdc constraints/fdlm_shift.sdc
top_config := flow/chip.mk flow/fdlm/config.mk
top_checks := CHECK_SDC_FILES="$(addprefix $(CURDIR)/,$(top_sdc))"
top_floorplan := $(addprefix flow/fdlm/,outline.tcl pins.tcl macros.tcl pdn.tcl spines.tcl place.tcl)
top_settings := CHECK_LEVEL=top CHECK_SETTINGS="$(top_config) $(top)/outline.mk $(check_config)" CHECK_INTERFACE=doc/interface.rst
part_views := $(addprefix $(part)/views/fdlm_part,.lef _slow.lib _fast.lib _typ.lib)
early_part_views := $(addprefix $(early_views)/fdlm_part,.lef _slow.lib _fast.lib _typ.lib)

$(top)/stamps/synth.digest: FORCE | $(early_views_done)
	$(call digest,$(top_rtl) $(firstword $(top_sdc)) $(top_config) $(early_part_views) flow/lib/synth.tcl \
		flow/lib/rtl_files.tcl,$(tools))

$(top)/stamps/synth.done: $(top)/stamps/synth.digest
	@echo "== fdlm: synthesis"
	$(call orfs,fdlm,fdlm,$(early_views)) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(top)/stamps/synth_check.digest: FORCE
	$(call digest,scripts/check_constraints.tcl $(top_sdc),$(tools))

$(top)/stamps/synth.checked: $(top)/stamps/synth_check.digest $(top)/stamps/synth.done
	@echo "== fdlm: constraints against the netlist"
	$(call orfs_script,fdlm,scripts/check_constraints.tcl,1_3_check_constraints,$(early_views)) CHECK_ODB=1_synth.odb $(top_checks)
	touch $@

# Top outline, floorplan, partitions, pins and grid
$(top)/stamps/floorplan.digest: FORCE | $(top)/stamps/synth.done
	$(call digest,$(top)/results/1_2_yosys.v $(top)/results/1_synth.sdc $(top_config) $(top_floorplan) $(library) \
		$(early_part_views) $(part)/outline.mk,$(tools))

$(top)/stamps/floorplan.done: $(top)/stamps/floorplan.digest
	@echo "== fdlm: outline and floorplan"
	$(call orfs_script,fdlm,flow/fdlm/outline.tcl,2_0_outline,$(early_views))
	$(call orfs,fdlm,fdlm,$(early_views)) do-2_1_floorplan
	$(call orfs_script,fdlm,flow/lib/scan_swap.tcl,2_1_scan_swap,$(early_views))
	$(call orfs,fdlm,fdlm,$(early_views)) $(floorplan_steps)
	touch $@

# Top placement
$(top)/stamps/place.digest: FORCE $(top)/stamps/floorplan.digest
	$(call digest,$(top)/stamps/floorplan.digest,$(tools))

$(top)/stamps/place.done: $(top)/stamps/place.digest | $(top)/stamps/floorplan.done
	@echo "== fdlm: placement"
	$(call orfs,fdlm,fdlm,$(early_views)) do-place
	touch $@

# Constraint and floorplan checks on the placement
$(top)/stamps/place_check.digest: FORCE
	$(call digest,scripts/check_constraints.tcl scripts/check_floorplan.tcl $(check_config) flow/listed_misses.txt $(top_sdc) $(top_config) doc/interface.rst,$(tools))

$(top)/stamps/place.checked: $(top)/stamps/place_check.digest $(top)/stamps/place.done
	@echo "== fdlm: checks of the placement"
	$(call orfs_script,fdlm,scripts/check_constraints.tcl,3_6_check_constraints,$(early_views)) CHECK_ODB=3_place.odb $(top_checks)
	$(call orfs_script,fdlm,scripts/check_floorplan.tcl,3_6_check_floorplan,$(early_views)) \
		CHECK_ODB=$(abspath $(top)/results/3_place.odb) CHECK_PLACEMENT=legal $(top_settings)
	touch $@

# Top timing at placement and its picture
$(top)/stamps/timing.digest: FORCE $(top)/stamps/place.digest
	$(call digest,$(top)/stamps/place.digest flow/lib/report_timing.tcl flow/lib/picture.tcl,$(tools))

$(top)/stamps/timing.done: $(top)/stamps/timing.digest $(top)/stamps/place.done
	$(call orfs_script,fdlm,flow/lib/report_timing.tcl,3_7_timing,$(early_views)) CORNERS=slow
	PICTURE_ODB=$(top)/results/3_place.odb PICTURE_PNG=$(top)/reports/fdlm_place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/lib/picture.tcl
	touch $@

# Top clock tree
# The tree builder reads a copy of the early views whose clock-tree paths give the mean arrival of the partition's
# port registers, taken from the final views (flow/lib/tree_view.tcl). The clock-tree database's placement
# parasitics put those registers later than the routed partition has them, so the top's tree waits for the final views.
tree_views := $(top)/tree_views
tree_figures := $(addprefix $(part)/views/fdlm_part_,slow.tree fast.tree typ.tree)

$(top)/stamps/cts.digest: FORCE $(top)/stamps/place.digest | $(part)/stamps/abstract.done
	$(call digest,$(top)/stamps/place.digest $(backend) $(top_sdc) flow/lib/tree_view.tcl $(early_part_views) \
		$(tree_figures),$(tools))

$(top)/stamps/cts.done: $(top)/stamps/cts.digest $(top)/stamps/place.done
	@echo "== fdlm: clock tree and timing repair"
	tclsh flow/lib/tree_view.tcl $(early_views) $(part)/views $(tree_views) fdlm_part
	$(call orfs,fdlm,fdlm,$(tree_views)) do-4_1_cts do-4_cts
	touch $@

# Top global routing with the partitions' antenna diodes, decoupling capacitors and detailed routing
$(top)/stamps/route.digest: FORCE $(top)/stamps/cts.digest
	$(call digest,$(top)/stamps/cts.digest $(routing) flow/fdlm/global_route.tcl,$(tools))

$(top)/stamps/global_route.done: $(top)/stamps/route.digest $(top)/stamps/cts.done
	@echo "== fdlm: global routing"
	$(call orfs,fdlm,fdlm,$(early_views)) do-5_1_grt
	touch $@

$(top)/stamps/route.done: $(top)/stamps/global_route.done
	@echo "== fdlm: detailed routing"
	$(call orfs,fdlm,fdlm,$(early_views)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Top timing and electrical repair on the extraction of the routed database, against the partition's final views
# The top refills its free sites after the repair: on run 22 two fill cells of different passes stood side by side
# in a run wide enough for a capacitor. The partition's repair left no such run.
$(top)/stamps/eco.digest: FORCE $(top)/stamps/route.digest | $(part)/stamps/abstract.done
	$(call digest,$(top)/stamps/route.digest $(eco) flow/lib/refill.tcl $(part_views),$(tools))

$(top)/stamps/eco.done: $(top)/stamps/eco.digest $(top)/stamps/route.done
	@echo "== fdlm: extraction, repair and refill of the routed database"
	$(call eco_steps,fdlm,$(top),1)
	touch $@

# Top metal fill, TopMetal2 outside the chip's strap corridors, extraction, final reports and the merged GDS
# Metal2 and Metal3 are filled on the merged GDS, outside the partitions. The strip carries little wiring on them, so
# its fill is held to half of each 100 um tile, which keeps the strip's 800 um windows under the maximum of 75%.
top_fill_layers := Metal1 Metal4 Metal5 TopMetal1
top_gds_fill_layers := Metal2,Metal3
top_gds_fill_maximum := 0.5

$(top)/stamps/final.digest: FORCE $(top)/stamps/eco.digest
	$(call digest,$(top)/stamps/eco.digest flow/lib/fill_rules.tcl flow/fdlm/fill.tcl flow/lib/channel.tcl flow/lib/fill_gds.py \
		$(part)/views/fdlm_part.gds,$(top_fill_layers) $(top_gds_fill_layers) $(top_gds_fill_maximum) $(tools))

$(top)/stamps/final.done: $(top)/stamps/final.digest $(top)/stamps/eco.done
	@echo "== fdlm: fill, extraction and GDS"
	tclsh flow/lib/fill_rules.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(top)/fill.json "$(top_fill_layers)"
	tclsh flow/lib/fill_rules.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(top)/fill_topmetal2.json TopMetal2
	$(call orfs,fdlm,fdlm) FILL_CONFIG=$(abspath $(top)/fill.json) PRE_DENSITY_FILL_TCL=$(CURDIR)/flow/fdlm/fill.tcl \
		TOP_METAL2_FILL_CONFIG=$(abspath $(top)/fill_topmetal2.json) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(FILL_PYTHON) flow/lib/fill_gds.py $(top)/results/6_1_merged.gds $(top)/results/6_final.gds \
		--layers $(top_gds_fill_layers) --keep-out fdlm_part --maximum $(top_gds_fill_maximum) --threads 3
	touch $@

.PHONY: top-cts top-global-route top-route top-eco top-final
top-cts: $(top)/stamps/cts.done
top-global-route: $(top)/stamps/global_route.done
top-route: $(top)/stamps/route.done
top-eco: $(top)/stamps/eco.done
top-final: $(top)/stamps/final.done

.PHONY: top-synth top-floorplan top-place top-timing top-checks
top-synth: $(top)/stamps/synth.done
top-floorplan: $(top)/stamps/floorplan.done
top-place: $(top)/stamps/place.done
top-timing: $(top)/stamps/timing.done
top-checks: $(top)/stamps/synth.checked $(top)/stamps/place.checked

# Both levels placed, checked, timed and drawn
.PHONY: place
place: part-checks part-timing top-checks top-timing

# Continuous integration: the partition through global placement, then sign-off's early checks on it
.PHONY: ci-flow
# The early sign-off runs even when the checks of the global placement fail, and the target then fails after it
ci-flow: $(part)/stamps/synth.checked $(part)/stamps/global_place.done
	@status=0; $(MAKE) --no-print-directory $(part)/stamps/global_place.checked || status=$$?; \
	signoff run signoff/fdlm_part.toml -j $(NUM_CORES) --early $(part)/results/3_3_place_gp.odb \
		--out $(BUILD)/signoff/fdlm_part.early.ci || status=$$?; \
	if [ $$status -ne 0 ]; then echo "ci-flow: a check failed (status $$status)"; fi; exit $$status

# Continuous integration: the top synthesized with the partition as a black box, then sign-off's early checks on it
.PHONY: top-early
top-early:
	@mkdir -p $(BUILD)/fdlm_early
	@echo "== fdlm: synthesis for the early checks"
	EARLY_NETLIST=$(BUILD)/fdlm_early/fdlm.v yosys -c flow/fdlm/synth_early.tcl > $(BUILD)/fdlm_early/synth.log
	signoff run signoff/fdlm.toml -j $(NUM_CORES) --early $(BUILD)/fdlm_early/fdlm.v --out $(BUILD)/signoff/fdlm.early.ci

# Cell counts of the partition at three lane counts, synthesized apart from the main build
lane_counts := 3 4 5

define lanes_rule
$(BUILD)/lanes/$(1)/stamps/synth.digest: FORCE $(memory_views)
	$$(call digest,$(part_rtl) $(firstword $(part_sdc)) $(part_config) $(memory_views) flow/lib/synth.tcl,LANES=$(1) $(tools))

$(BUILD)/lanes/$(1)/stamps/synth.done: $(BUILD)/lanes/$(1)/stamps/synth.digest
	@echo "== fdlm_part: synthesis at LANES = $(1)"
	$$(call orfs,fdlm_part,lanes/$(1)) LANES=$(1) do-yosys-canonicalize do-yosys
	touch $$@
endef
$(foreach count,$(lane_counts),$(eval $(call lanes_rule,$(count))))

.PHONY: lanes
lanes: $(foreach count,$(lane_counts),$(BUILD)/lanes/$(count)/stamps/synth.done)
	tclsh flow/lib/count_cells.tcl 16500 $(foreach count,$(lane_counts),$(count) $(BUILD)/lanes/$(count)/reports/synth_stat.txt) \
		| tee $(BUILD)/lanes/counts.txt

# The register bus bridge under reset sweeps with skewed crossings, and the bad bridge that it must reject
.PHONY: sim-bridge
sim-bridge:
	$(MAKE) -C tests/bridge run cases BUILD=$(abspath $(BUILD))/bridge

# Bad inputs that the checks must reject, each seen to fail
floorplan_mutations := $(sort $(wildcard tests/cases/floorplan_*.tcl))
floorplan_settings := $(sort $(wildcard tests/cases/floorplan_*.mk))
floorplan_constraints := $(sort $(wildcard tests/cases/floorplan_*.sdc))

# A case must fail on a line of its own: the checks run once on the placed partition itself, and a case whose only
# FAIL lines are those of that run is not taken as rejected.
case_rejected = grep "^FAIL" $(part)/cases/$(1).log | grep -vxF -f $(part)/cases/$(2).fails \
	|| { echo "$(1): the check failed only where the placed partition itself fails"; exit 1; }

.PHONY: floorplan-cases
floorplan-cases: $(part)/stamps/place.done
	@mkdir -p $(part)/cases
	@$(call orfs_script,fdlm_part,scripts/check_floorplan.tcl,case_base_floorplan) \
		CHECK_ODB=$(abspath $(part)/results/3_place.odb) CHECK_PLACEMENT=legal $(part_settings) \
		> $(part)/cases/base_floorplan.log 2>&1 || true
	@grep "^FAIL" $(part)/cases/base_floorplan.log > $(part)/cases/base_floorplan.fails || true
	@$(call orfs_script,fdlm_part,scripts/check_constraints.tcl,case_base_constraints) CHECK_ODB=3_place.odb \
		$(part_checks) > $(part)/cases/base_constraints.log 2>&1 || true
	@grep "^FAIL" $(part)/cases/base_constraints.log > $(part)/cases/base_constraints.fails || true
	@echo "== the placed partition's own FAIL lines, which no case may count on:"; \
		cat $(part)/cases/base_floorplan.fails $(part)/cases/base_constraints.fails
	@for mutation in $(floorplan_mutations); do \
		name=$$(basename $$mutation .tcl); \
		echo "== $$name"; \
		MUTATION=$$mutation MUTATION_IN=$(part)/results/3_place.odb MUTATION_OUT=$(part)/cases/$$name.odb \
			openroad -no_init -exit scripts/floorplan_case.tcl > $(part)/cases/$$name.log 2>&1; \
		if $(call orfs_script,fdlm_part,scripts/check_floorplan.tcl,case_$$name) \
			CHECK_ODB=$(abspath $(part)/cases)/$$name.odb CHECK_PLACEMENT=legal $(part_settings) \
			>> $(part)/cases/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad input"; exit 1; fi; \
		$(call case_rejected,$$name,base_floorplan); \
	done
	@for settings in $(floorplan_settings); do \
		name=$$(basename $$settings .mk); \
		echo "== $$name"; \
		if $(call orfs_script,fdlm_part,scripts/check_floorplan.tcl,case_$$name) \
			CHECK_ODB=$(abspath $(part)/results/3_place.odb) CHECK_PLACEMENT=legal CHECK_LEVEL=partition \
			CHECK_SETTINGS="$(part_config) $(part)/outline.mk $(check_config) $$settings" > $(part)/cases/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad input"; exit 1; fi; \
		$(call case_rejected,$$name,base_floorplan); \
	done
	@for sdc in $(floorplan_constraints); do \
		name=$$(basename $$sdc .sdc); \
		echo "== $$name"; \
		if $(call orfs_script,fdlm_part,scripts/check_constraints.tcl,case_$$name) \
			CHECK_ODB=3_place.odb CHECK_SDC_FILES=$(CURDIR)/$$sdc > $(part)/cases/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad input"; exit 1; fi; \
		$(call case_rejected,$$name,base_constraints); \
	done
	@echo "floorplan-cases: every bad input was rejected"

.PHONY: clean
clean:
	rm -rf $(part) $(top) $(BUILD)/lanes $(BUILD)/memories

# Sign-off of both levels from a clean checkout: the partition is built once, signed off, and placed four times
# by the top. Every run goes on after a failing one, and the last step fails unless each verdict is SIGNOFF PASS.
.PHONY: signoff signoff-part signoff-top
signoff-part: $(part)/stamps/final.done
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/fdlm_part.toml -j $(NUM_CORES) --record > $(BUILD)/signoff/fdlm_part.log 2>&1 || true
	tail -3 $(BUILD)/signoff/fdlm_part.log

signoff-top: $(top)/stamps/final.done signoff-part
	signoff run signoff/fdlm.toml -j $(NUM_CORES) --record > $(BUILD)/signoff/fdlm.log 2>&1 || true
	tail -3 $(BUILD)/signoff/fdlm.log

# The project's own checks on the final databases of both levels, each ending its log with a verdict line
# Flat timing reads the netlists and extractions of the sign-off runs: the flow's final netlists leave out the antenna
# diodes, whose pins their extractions name. From release 1.1 the top's final database is the release's, with no ECO
# after it.
signoff_out := $(BUILD)/signoff
final_databases := SKEW_PART_ODB=$(part)/results/6_final.odb SKEW_PART_SPEF=$(part)/results/6_final.spef \
	SKEW_TOP_ODB=$(top)/results/6_final.odb SKEW_TOP_SPEF=$(top)/results/6_final.spef FLAT_FAIL_ON_VIOLATION=1 \
	FLAT_TOP_NETLIST=$(signoff_out)/fdlm/layout/final.v FLAT_PART_NETLIST=$(signoff_out)/fdlm_part/layout/final.v \
	FLAT_TOP_SPEF_slow=$(signoff_out)/fdlm/parasitics/slow_1p08V_125C.spef \
	FLAT_TOP_SPEF_fast=$(signoff_out)/fdlm/parasitics/fast_1p32V_m40C.spef \
	FLAT_PART_SPEF_slow=$(signoff_out)/fdlm_part/parasitics/slow_1p08V_125C.spef \
	FLAT_PART_SPEF_fast=$(signoff_out)/fdlm_part/parasitics/fast_1p32V_m40C.spef \
	SIM_TOP_DB=$(top)/results/6_final.odb \
	CHECKLIST_TOP_GDS=$(top)/results/6_final.gds CHECKLIST_TOP_ODB=$(top)/results/6_final.odb
# The kit's full deck on the merged GDS runs beside the sign-off runs (make drc-merged)
drc_merged := $(BUILD)/signoff/drc-merged
drc_kit_runner := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_MERGED_WORKERS := 4
project_checks := sim-scan sim-reset flat-timing clock-skew checklist-fill checklist-spares checklist-decap drc-markers \
	drc-merged

# The release's verdicts are the partition's (signoff/fdlm_part.toml) and the top's (signoff/fdlm.toml, with the kit's
# extra rules on the merged top), and the project checks'.
signoff: signoff-part signoff-top $(drc_merged)/run.done
	@for check in $(project_checks); do \
		echo "== $$check"; \
		if $(MAKE) -k --no-print-directory $$check $(final_databases) > $(BUILD)/signoff/$$check.log 2>&1; then \
			echo "PASS $$check" >> $(BUILD)/signoff/$$check.log; \
		else \
			echo "FAIL $$check: see $(BUILD)/signoff/$$check.log" >> $(BUILD)/signoff/$$check.log; \
		fi; \
	done
	tclsh scripts/verdicts.tcl $(BUILD)/signoff/fdlm_part.log $(BUILD)/signoff/fdlm.log \
		$(addprefix $(BUILD)/signoff/,$(addsuffix .log,$(project_checks)))

# The verdict reader on written logs: each passing log alone must pass, each other alone must fail, and a list
# holding one failing log must fail
verdict_cases := tests/cases/verdicts
verdict_passing := pass_signoff pass_bare pass_check
verdict_failing := open fail partial error fail_check passed_word passing_word empty missing

.PHONY: verdicts-cases
verdicts-cases:
	@for name in $(verdict_passing); do \
		tclsh scripts/verdicts.tcl $(verdict_cases)/$$name.log || { echo "verdicts-cases: $$name was not passed"; exit 1; }; \
	done
	@for name in $(verdict_failing); do \
		if tclsh scripts/verdicts.tcl $(verdict_cases)/$$name.log; then \
			echo "verdicts-cases: the reader passed $$name"; exit 1; fi; \
	done
	@if tclsh scripts/verdicts.tcl $(addprefix $(verdict_cases)/,$(addsuffix .log,$(verdict_passing) open)); then \
		echo "verdicts-cases: the reader passed a list holding an open verdict"; exit 1; fi
	@if tclsh scripts/verdicts.tcl; then echo "verdicts-cases: the reader passed an empty list"; exit 1; fi
	@echo "verdicts-cases: each verdict line was judged right"

# The stage bound on a command that does not end: it must be stopped with its message, and fail
.PHONY: bound-cases
bound-cases:
	@if ( $(call bounded,2,bound case,sleep 600) ) > $(BUILD)/bound_case.log 2>&1; then \
		echo "bound-cases: a command past its bound passed"; exit 1; fi
	@grep -q "^bound case: stopped after 2 s without an end" $(BUILD)/bound_case.log || \
		{ echo "bound-cases: no stop message"; cat $(BUILD)/bound_case.log; exit 1; }
	@( $(call bounded,20,bound case,true) ) || { echo "bound-cases: a command within its bound failed"; exit 1; }
	@echo "bound-cases: the command past its bound was stopped after 2 s, the one within it passed"

# Markers of the merged top's DRC by place
# Sign-off takes the kit's memories in the partition, and the partitions at the top, as black boxes. This sorts the
# markers of the top's sign-off DRC reports (main and extra rules) by place and fails on any outside a kit memory, so
# that a marker that sign-off does not count inside a partition still fails.
drc_deck_reports := front back wells density extra0 extra1 extra2 extra3 extra4 extra5
DRC_MARKERS_REPORTS ?= $(foreach name,$(drc_deck_reports),$(BUILD)/signoff/fdlm/drc/$(name).lyrdb)
drc_marker_places = --top-def $(top)/results/6_final.def --part-def $(part)/results/6_final.def \
	$(foreach memory,$(memories),--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(memory).lef)

.PHONY: drc-markers drc-markers-cases drc-merged
drc-markers:
	python3 scripts/drc_macro_markers.py $(DRC_MARKERS_REPORTS) $(drc_marker_places)

# Reject a marker in the strip, run 25's six M3.d markers in partitions 1 and 3, and the kit's full deck on a lone
# cell of the kit (its fill and density rules fail outside a filled die)
drc_case_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

drc-markers-cases:
	@if python3 scripts/drc_macro_markers.py tests/cases/drc_markers_outside.lyrdb $(drc_marker_places); then \
		echo "drc-markers-cases: the check passed a marker in the strip"; exit 1; fi
	@mkdir -p $(BUILD)/cases
	@if python3 scripts/drc_macro_markers.py tests/cases/drc_markers_run25_extra5.lyrdb $(drc_marker_places) \
		> $(BUILD)/cases/drc_markers_run25.log 2>&1; then cat $(BUILD)/cases/drc_markers_run25.log; \
		echo "drc-markers-cases: the check passed run 25's report"; exit 1; fi
	@cat $(BUILD)/cases/drc_markers_run25.log
	@grep -q "^drc_macro_markers: rule M3.d: 6 outside the memories" $(BUILD)/cases/drc_markers_run25.log || \
		{ echo "drc-markers-cases: run 25's six M3.d markers were not found"; exit 1; }
	@rm -rf $(BUILD)/cases/drc_merged_inv
	@$(PYTHON_EXE) $(drc_kit_runner) --path $(drc_case_gds) --topcell sg13g2_inv_1 --run_mode deep --mp 4 \
		--run_dir $(abspath $(BUILD)/cases/drc_merged_inv) > $(BUILD)/cases/drc_merged_inv.log 2>&1 || true
	@grep -q "Total DRC Run time" $(BUILD)/cases/drc_merged_inv.log
	@if python3 scripts/drc_macro_markers.py $(BUILD)/cases/drc_merged_inv/*_full.lyrdb $(drc_marker_places); then \
		echo "drc-markers-cases: the check passed the kit's lone inverter"; exit 1; fi
	@echo "drc-markers-cases: the three reports were rejected"

# The kit's full deck on the merged GDS as streamed, partitions and memories included
# This stands in where sign-off's black boxes hide the partitions' shapes: its main, density and extra rules run on
# the whole hierarchy, in deep mode, and every marker must lie inside a kit memory.

# Run the deck in deep mode, four decks at a time (about 4 GB each)
$(drc_merged)/run.done: $(top)/stamps/final.done
	rm -rf $(drc_merged)
	mkdir -p $(drc_merged)
	status=0; timeout --kill-after=60 14400 $(PYTHON_EXE) $(drc_kit_runner) --path $(abspath $(top)/results/6_final.gds) \
		--topcell fdlm --run_mode deep --mp $(DRC_MERGED_WORKERS) --run_dir $(abspath $(drc_merged)) \
		> $(drc_merged)/run.log 2>&1 || status=$$?; tail -5 $(drc_merged)/run.log; \
		if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "drc-merged: stopped after 14400 s"; exit 1; fi; \
		echo "drc-merged: the kit's runner ended with status $$status"
	touch $@

# Fail on a crash in any deck, a run that did not end, or a marker outside the memories
drc-merged: $(drc_merged)/run.done
	! grep -n "generated an exception\|Traceback" $(drc_merged)/run.log
	grep "Total DRC Run time" $(drc_merged)/run.log
	grep "^Rule M3.d: " $(drc_merged)/run.log
	grep "^Rule .* error(s)" $(drc_merged)/run.log | grep -v ": 0 error(s)" || echo "drc-merged: every rule of the extra deck printed 0 error(s)"
	test $$(ls $(drc_merged)/*_full.lyrdb | wc -l) -eq 1
	python3 scripts/drc_macro_markers.py $(drc_merged)/*_full.lyrdb $(drc_marker_places)
