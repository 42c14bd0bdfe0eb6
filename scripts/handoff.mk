# Hand-off views for chip assembly

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 2

# Final databases of the top and sign-off's export and extraction of both levels
# From release 1.1 the top's are the flow's final database and GDS and the top's sign-off run (signoff/fdlm.toml);
# no ECO follows the flow. Release 1.0.x's package, from the metal-only ECO, is built from its own commit.
HANDOFF_TOP_ODB ?= $(top)/results/6_final.odb
HANDOFF_TOP_GDS ?= $(top)/results/6_final.gds
HANDOFF_PART_VIEWS ?= $(part)/views
HANDOFF_MEMORY_VIEWS ?= $(BUILD)/memories
HANDOFF_TOP_NETLIST ?= $(HANDOFF_SIGNOFF)/fdlm/layout/final.v
HANDOFF_PART_NETLIST ?= $(HANDOFF_SIGNOFF)/fdlm_part/layout/final.v
HANDOFF_TOP_SPEF_slow ?= $(HANDOFF_SIGNOFF)/fdlm/parasitics/slow_1p08V_125C.spef
HANDOFF_TOP_SPEF_fast ?= $(HANDOFF_SIGNOFF)/fdlm/parasitics/fast_1p32V_m40C.spef
HANDOFF_PART_SPEF_slow ?= $(HANDOFF_SIGNOFF)/fdlm_part/parasitics/slow_1p08V_125C.spef
HANDOFF_PART_SPEF_fast ?= $(HANDOFF_SIGNOFF)/fdlm_part/parasitics/fast_1p32V_m40C.spef
HANDOFF_VERDICTS ?= $(HANDOFF_SIGNOFF)/fdlm_part.log $(HANDOFF_SIGNOFF)/fdlm.log
HANDOFF_UNANNOTATED_LIMIT ?= 0
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

handoff_memories = $(foreach memory,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(HANDOFF_MEMORY_VIEWS)/$(memory)_$(corner).lib))
handoff_inputs = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST) $(HANDOFF_PART_NETLIST) \
	$(foreach corner,slow fast,$(HANDOFF_TOP_SPEF_$(corner)) $(HANDOFF_PART_SPEF_$(corner)) \
	$(HANDOFF_PART_VIEWS)/fdlm_part_$(corner).lib) $(handoff_memories) $(HANDOFF_VERDICTS) \
	constraints/fdlm_func.sdc constraints/fdlm_shift.sdc flow/chip.mk
handoff_missing = $(strip $(foreach input,$(handoff_inputs),$(if $(wildcard $(input)),,$(input))))
handoff_work := $(HANDOFF_DIR)/work
handoff_views := $(addprefix $(HANDOFF_DIR)/,fdlm.gds fdlm.lef fdlm.v fdlm.pg.v fdlm_slow.lib fdlm_fast.lib \
	fdlm_slow.spef fdlm_fast.spef fdlm_func_slow.sdc fdlm_func_fast.sdc fdlm_shift_slow.sdc fdlm_shift_fast.sdc)

# Chip figures of flow/chip.mk, for the corridors
handoff_chip = $(shell sed -n 's/^export $(1) = //p' flow/chip.mk)

# Check the inputs before anything is written
.PHONY: handoff-inputs
handoff-inputs:
	@if [ -n "$(handoff_missing)" ]; then \
		for input in $(handoff_missing); do echo "FAIL handoff: missing input $$input"; done; exit 1; fi
	@echo "handoff: $(words $(handoff_inputs)) inputs present"

# Copy the merged GDS and check its corridors
$(HANDOFF_DIR)/fdlm.gds: $(HANDOFF_TOP_GDS) scripts/handoff_corridors.py flow/chip.mk | handoff-inputs
	@mkdir -p $(@D) $(handoff_work)
	@echo "== handoff: merged GDS"
	$(HANDOFF_PYTHON) scripts/handoff_corridors.py $< --pitch $(call handoff_chip,CHIP_STRAP_PITCH) \
		--corridor $(call handoff_chip,CHIP_STRAP_CORRIDOR) | tee $(handoff_work)/corridors.log
	cp $< $@.new && mv $@.new $@

# Write the abstract and both netlists, then check the abstract
$(HANDOFF_DIR)/fdlm.lef $(HANDOFF_DIR)/fdlm.v $(HANDOFF_DIR)/fdlm.pg.v &: $(HANDOFF_TOP_ODB) scripts/handoff_views.tcl \
		scripts/handoff_lef_check.tcl flow/chip.mk | handoff-inputs
	@mkdir -p $(@D) $(handoff_work)
	@echo "== handoff: abstract and netlists"
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_DIR=$(HANDOFF_DIR) CHIP_STRAP_PITCH=$(call handoff_chip,CHIP_STRAP_PITCH) \
	CHIP_STRAP_CORRIDOR=$(call handoff_chip,CHIP_STRAP_CORRIDOR) \
		openroad -no_splash -no_init -threads 1 -exit scripts/handoff_views.tcl 2>&1 | tee $(handoff_work)/views.log
	tclsh scripts/handoff_lef_check.tcl $(HANDOFF_DIR)/fdlm.lef $(HANDOFF_DIR)/fdlm.v \
		$(call handoff_chip,CHIP_STRAP_PITCH) $(call handoff_chip,CHIP_STRAP_CORRIDOR) \
		$(call handoff_chip,SUPPLY_TAPS_PER_RAIL) | tee $(handoff_work)/lef_check.log

HANDOFF_BUDGET_TOLERANCE ?= 0.0005
HANDOFF_MODEL_TOLERANCE ?= 0.01
handoff_scripts_session := scripts/handoff_session.tcl scripts/handoff_ports.tcl

# Plain budgets of a mode and corner, their check against sign-off's constraints, and the check on its case
# The case moves one budget: the check must fail on it.
# $(1) mode, $(2) corner
define handoff_budget
$(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc $(handoff_work)/slacks_$(1)_$(2)_signoff.txt &: constraints/fdlm_$(1).sdc \
		$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF_$(2)) $(HANDOFF_PART_VIEWS)/fdlm_part_$(2).lib scripts/handoff_budgets.tcl \
		$(handoff_scripts_session) | handoff-inputs
	@mkdir -p $(HANDOFF_DIR) $(handoff_work)
	@echo "== handoff: plain constraints, $(1) mode, $(2) corner"
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(2)) \
	HANDOFF_LIBS=$(HANDOFF_PART_VIEWS)/fdlm_part_$(2).lib HANDOFF_SOURCE_SDC=constraints/fdlm_$(1).sdc \
	HANDOFF_PLAIN_SDC=$(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc.new HANDOFF_SLACKS=$(handoff_work)/slacks_$(1)_$(2)_signoff.txt \
		openroad -no_splash -no_init -threads 1 -exit scripts/handoff_budgets.tcl 2>&1 \
		| tee $(handoff_work)/budgets_$(1)_$(2).log
	grep -q "^handoff_budgets: .* written" $(handoff_work)/budgets_$(1)_$(2).log
	mv $(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc.new $(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc

$(handoff_work)/budget_check_$(1)_$(2).log: $(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc scripts/handoff_budget_check.tcl \
		$(handoff_work)/slacks_$(1)_$(2)_signoff.txt
	@echo "== handoff: plain constraints against sign-off's, $(1) mode, $(2) corner"
	HANDOFF_CORNER=$(2) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(2)) \
	HANDOFF_LIBS=$(HANDOFF_PART_VIEWS)/fdlm_part_$(2).lib HANDOFF_PLAIN_SDC=$(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc \
	HANDOFF_SLACKS=$(handoff_work)/slacks_$(1)_$(2)_signoff.txt HANDOFF_BUDGET_TOLERANCE=$(HANDOFF_BUDGET_TOLERANCE) \
	HANDOFF_CHECK_SLACKS=$(handoff_work)/slacks_$(1)_$(2)_plain.txt \
		openroad -no_splash -no_init -threads 1 -exit scripts/handoff_budget_check.tcl > $$@.new 2>&1 || \
		{ tail -25 $$@.new; exit 1; }
	grep "^PASS handoff_budget_check" $$@.new
	mv $$@.new $$@

$(handoff_work)/budget_case_$(1)_$(2).log: $(handoff_work)/budget_check_$(1)_$(2).log tests/cases/handoff_budget_moved.txt
	@echo "== handoff: plain constraints check on its case, $(1) mode, $(2) corner"
	if HANDOFF_CORNER=$(2) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(2)) \
	HANDOFF_LIBS=$(HANDOFF_PART_VIEWS)/fdlm_part_$(2).lib HANDOFF_PLAIN_SDC=$(HANDOFF_DIR)/fdlm_$(1)_$(2).sdc \
	HANDOFF_SLACKS=$(handoff_work)/slacks_$(1)_$(2)_signoff.txt HANDOFF_BUDGET_TOLERANCE=$(HANDOFF_BUDGET_TOLERANCE) \
	HANDOFF_CHECK_SLACKS=$(handoff_work)/slacks_$(1)_$(2)_case.txt HANDOFF_BUDGET_CASE=tests/cases/handoff_budget_moved.txt \
		openroad -no_splash -no_init -threads 1 -exit scripts/handoff_budget_check.tcl > $$@.new 2>&1; then \
		echo "handoff: the budget check passed its case"; exit 1; fi
	grep "^FAIL handoff_budget_check: .* differ" $$@.new
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_budget,$(mode),$(corner)))))

# Timing model of a corner from the flat session of both levels' sign-off netlists and extractions, with the block's
# on-chip variation folded into its arcs (scripts/handoff_calibrate.tcl), the hand-off view; its check as a Liberty
# cell in a harness against flat timing, then on its case
# The model and the flat timing read the plain functional constraints without their driving cells: write_timing_model
# counts an input's driving cell into every arc from it, and the chip counts its own driver again. The top's
# hierarchical model, from the partitions' views, is written beside it for comparison only.
# $(1) corner
define handoff_corner
$(handoff_work)/fdlm_func_$(1)_model.sdc: $(HANDOFF_DIR)/fdlm_func_$(1).sdc scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $$< $$@

$(handoff_work)/writer_$(1).lib $(handoff_work)/paths_$(1).txt $(handoff_work)/flat_slacks_$(1).txt \
		$(handoff_work)/flat_clocks_$(1).txt &: $(HANDOFF_TOP_NETLIST) $(HANDOFF_PART_NETLIST) $(HANDOFF_TOP_SPEF_$(1)) \
		$(HANDOFF_PART_SPEF_$(1)) $(handoff_work)/fdlm_func_$(1)_model.sdc scripts/handoff_flat.tcl \
		scripts/handoff_ports.tcl | handoff-inputs
	@echo "== handoff: timing model from the flat session, $(1) corner"
	HANDOFF_CORNER=$(1) HANDOFF_MEMORY_VIEWS=$(HANDOFF_MEMORY_VIEWS) \
	HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_PART_NETLIST=$(HANDOFF_PART_NETLIST) \
	HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF_$(1)) HANDOFF_PART_SPEF=$(HANDOFF_PART_SPEF_$(1)) \
	HANDOFF_SDC=$(handoff_work)/fdlm_func_$(1)_model.sdc HANDOFF_MODEL=$(handoff_work)/writer_$(1).lib.new \
	HANDOFF_PATHS=$(handoff_work)/paths_$(1).txt HANDOFF_FLAT_SLACKS=$(handoff_work)/flat_slacks_$(1).txt \
	HANDOFF_FLAT_CLOCKS=$(handoff_work)/flat_clocks_$(1).txt \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_flat.tcl 2>&1 \
		| tee $(handoff_work)/flat_$(1).log
	grep -q "^handoff_flat: clock arrivals in" $(handoff_work)/flat_$(1).log
	mv $(handoff_work)/writer_$(1).lib.new $(handoff_work)/writer_$(1).lib

# The model as written, timed as a cell, then its arcs shifted by their differences from flat timing
$(HANDOFF_DIR)/fdlm_$(1).lib $(handoff_work)/calibration_$(1).txt &: $(handoff_work)/writer_$(1).lib $(HANDOFF_DIR)/fdlm.v \
		$(handoff_work)/fdlm_func_$(1)_model.sdc $(handoff_work)/flat_slacks_$(1).txt $(handoff_work)/flat_clocks_$(1).txt \
		scripts/handoff_harness.tcl scripts/handoff_calibrate.tcl
	@echo "== handoff: on-chip variation folded into the model, $(1) corner"
	HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(handoff_work)/writer_$(1).lib HANDOFF_NETLIST=$(HANDOFF_DIR)/fdlm.v \
	HANDOFF_SDC=$(handoff_work)/fdlm_func_$(1)_model.sdc HANDOFF_FLAT_SLACKS=$(handoff_work)/flat_slacks_$(1).txt \
	HANDOFF_FLAT_CLOCKS=$(handoff_work)/flat_clocks_$(1).txt HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	HANDOFF_WORK=$(handoff_work)/writer_harness HANDOFF_DESIGN=fdlm HANDOFF_HARNESS_ONLY=1 \
		sta -no_init -no_splash -exit scripts/handoff_harness.tcl > $(handoff_work)/writer_harness_$(1).log 2>&1 || \
		{ tail -20 $(handoff_work)/writer_harness_$(1).log; exit 1; }
	tclsh scripts/handoff_calibrate.tcl $(handoff_work)/writer_$(1).lib \
		$(handoff_work)/writer_harness/harness_slacks_$(1).txt $(handoff_work)/flat_slacks_$(1).txt \
		$(handoff_work)/fdlm_func_$(1)_model.sdc $(HANDOFF_DIR)/fdlm_$(1).lib.new $(handoff_work)/calibration_$(1).txt \
		| tee $(handoff_work)/calibration_$(1).log
	mv $(HANDOFF_DIR)/fdlm_$(1).lib.new $(HANDOFF_DIR)/fdlm_$(1).lib

$(handoff_work)/harness_$(1).log: $(HANDOFF_DIR)/fdlm_$(1).lib $(HANDOFF_DIR)/fdlm.v $(handoff_work)/fdlm_func_$(1)_model.sdc \
		$(handoff_work)/flat_slacks_$(1).txt $(handoff_work)/flat_clocks_$(1).txt scripts/handoff_harness.tcl
	@echo "== handoff: timing model as a cell against flat timing, $(1) corner"
	HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(HANDOFF_DIR)/fdlm_$(1).lib HANDOFF_NETLIST=$(HANDOFF_DIR)/fdlm.v \
	HANDOFF_SDC=$(handoff_work)/fdlm_func_$(1)_model.sdc HANDOFF_FLAT_SLACKS=$(handoff_work)/flat_slacks_$(1).txt \
	HANDOFF_FLAT_CLOCKS=$(handoff_work)/flat_clocks_$(1).txt HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	HANDOFF_WORK=$(handoff_work)/harness HANDOFF_DESIGN=fdlm \
		sta -no_init -no_splash -exit scripts/handoff_harness.tcl > $$@.new 2>&1 || { tail -40 $$@.new; exit 1; }
	grep "^PASS handoff_harness" $$@.new
	mv $$@.new $$@

$(handoff_work)/harness_case_$(1).log: $(handoff_work)/harness_$(1).log tests/cases/handoff_model_short_arc.txt
	@echo "== handoff: harness check on its case, $(1) corner"
	if HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(HANDOFF_DIR)/fdlm_$(1).lib HANDOFF_NETLIST=$(HANDOFF_DIR)/fdlm.v \
	HANDOFF_SDC=$(handoff_work)/fdlm_func_$(1)_model.sdc HANDOFF_FLAT_SLACKS=$(handoff_work)/flat_slacks_$(1).txt \
	HANDOFF_FLAT_CLOCKS=$(handoff_work)/flat_clocks_$(1).txt HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	HANDOFF_WORK=$(handoff_work)/harness_case HANDOFF_DESIGN=fdlm HANDOFF_MODEL_CASE=tests/cases/handoff_model_short_arc.txt \
		sta -no_init -no_splash -exit scripts/handoff_harness.tcl > $$@.new 2>&1; then \
		echo "handoff: the harness check passed its case"; exit 1; fi
	grep "^FAIL handoff_harness: .* differ" $$@.new
	mv $$@.new $$@

$(handoff_work)/hier_$(1).lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF_$(1)) $(HANDOFF_PART_VIEWS)/fdlm_part_$(1).lib \
		$(handoff_work)/fdlm_func_$(1)_model.sdc scripts/handoff_model.tcl | handoff-inputs
	@echo "== handoff: the top's hierarchical model for comparison, $(1) corner"
	HANDOFF_CORNER=$(1) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(1)) \
	HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS) HANDOFF_SDC=$(handoff_work)/fdlm_func_$(1)_model.sdc \
	HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) HANDOFF_MODEL=$$@.new \
		openroad -no_splash -no_init -threads 1 -exit scripts/handoff_model.tcl 2>&1 | tee $(handoff_work)/model_$(1).log
	mv $$@.new $$@

$(handoff_work)/compare_$(1).txt: $(handoff_work)/hier_$(1).lib $(handoff_work)/writer_$(1).lib scripts/handoff_compare.tcl
	tclsh scripts/handoff_compare.tcl $(1) $(handoff_work)/hier_$(1).lib $(handoff_work)/writer_$(1).lib \
		$(handoff_work)/paths_$(1).txt $$@.new | tee $(handoff_work)/compare_$(1).log
	mv $$@.new $$@

$(HANDOFF_DIR)/fdlm_$(1).spef: $(HANDOFF_TOP_SPEF_$(1)) | handoff-inputs
	cp $$< $$@
endef
$(foreach corner,slow fast,$(eval $(call handoff_corner,$(corner))))

handoff_checks := $(foreach corner,slow fast,$(handoff_work)/harness_$(corner).log $(handoff_work)/harness_case_$(corner).log \
	$(handoff_work)/compare_$(corner).txt $(foreach mode,func shift,$(handoff_work)/budget_check_$(mode)_$(corner).log \
	$(handoff_work)/budget_case_$(mode)_$(corner).log))

handoff_case_logs = $(foreach log,$(handoff_checks),$(if $(findstring case_,$(notdir $(log))),$(log)))
handoff_check_logs = $(filter-out $(handoff_case_logs) %.txt,$(handoff_checks))

# Note the sources, the verdicts and the checks, and list the checksums
$(HANDOFF_DIR)/NOTE.txt: $(handoff_views) $(handoff_checks) doc/releases.txt
	@echo "== handoff: note and checksums"
	{ echo "fdlm hand-off views"; echo; \
	  echo "commit: $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' (with uncommitted changes)')"; \
	  echo "database: $(HANDOFF_TOP_ODB)"; \
	  echo "ECO: none; the flow's final database"; \
	  echo "GDS: $(HANDOFF_TOP_GDS)"; \
	  echo "partition views: $(HANDOFF_PART_VIEWS)"; \
	  echo "SPEF slow: $(HANDOFF_TOP_SPEF_slow)"; \
	  echo "SPEF fast: $(HANDOFF_TOP_SPEF_fast)"; \
	  echo; echo "Timing views: fdlm_slow.lib and fdlm_fast.lib, written from the flat session of both levels'"; \
	  echo "sign-off netlists and extractions; constraints: fdlm_MODE_CORNER.sdc, plain SDC."; \
	  echo; echo "Sign-off verdicts:"; for log in $(HANDOFF_VERDICTS); do tail -n 1 $$log; done; \
	  echo; echo "Checks of this package:"; \
	  grep -h "^PASS handoff_budget_check\|^PASS handoff_harness\|^handoff_harness: .*clock_tree_path" \
		$(handoff_check_logs); \
	  grep -h "^handoff_calibrate:" $(handoff_work)/calibration_slow.log $(handoff_work)/calibration_fast.log; \
	  for log in $(handoff_case_logs); do echo "case $$(basename $$log .log): $$(grep -h '^FAIL' $$log)"; done; \
	  echo; echo "The top's hierarchical model (not shipped) against the flat one, both as written:"; grep -h "^handoff_compare: .* corner" $(handoff_work)/compare_*.log; \
	  echo; cat doc/releases.txt; \
	} > $@
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(handoff_views)) NOTE.txt > SHA256SUMS
	@cat $@

.PHONY: handoff
handoff: handoff-inputs $(HANDOFF_DIR)/NOTE.txt

# Bad inputs that the hand-off checks must reject
# The abstract cases are drawn for straps of 40 um at 300 um with one tap per rail.
handoff_lef_cases := $(sort $(wildcard tests/cases/handoff_*.lef))
handoff_model_cases := $(sort $(wildcard tests/cases/handoff_*_model.lib))

.PHONY: handoff-cases
handoff-cases:
	@mkdir -p $(handoff_work)/cases
	@for lef in $(handoff_lef_cases); do \
		name=$$(basename $$lef .lef); \
		echo "== $$name"; \
		if tclsh scripts/handoff_lef_check.tcl $$lef $${lef%.lef}.v 300 40 1 > $(handoff_work)/cases/$$name.log 2>&1; then \
			echo "$$name: the check passed a bad abstract"; exit 1; fi; \
		grep "^FAIL" $(handoff_work)/cases/$$name.log; \
	done
	@for model in $(handoff_model_cases); do \
		name=$$(basename $$model _model.lib); \
		echo "== $$name"; \
		if tclsh scripts/handoff_compare.tcl case $$model $${model%_model.lib}_flat.lib $${model%_model.lib}_paths.txt \
			$(handoff_work)/cases/$$name.txt > $(handoff_work)/cases/$$name.log 2>&1; then \
			echo "$$name: the comparison passed a bad model"; exit 1; fi; \
		grep "^FAIL" $(handoff_work)/cases/$$name.log; \
	done
	@echo "handoff-cases: every bad input was rejected"
