# Hand-off views for chip assembly

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 2

# Final databases of the top and sign-off's export and extraction of both levels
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
	fdlm_slow.spef fdlm_fast.spef fdlm_func.sdc fdlm_shift.sdc)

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

# Functional constraints for the models, without the driving cell
$(handoff_work)/fdlm_func_model.sdc: constraints/fdlm_func.sdc scripts/handoff_sdc.tcl | handoff-inputs
	tclsh scripts/handoff_sdc.tcl $< $@

# Write the timing model of a corner, then the flat model of both levels' netlists and extractions, and compare them
# $(1) corner
define handoff_corner
$(HANDOFF_DIR)/fdlm_$(1).lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF_$(1)) $(HANDOFF_PART_VIEWS)/fdlm_part_$(1).lib \
		$(handoff_work)/fdlm_func_model.sdc scripts/handoff_model.tcl | handoff-inputs
	@echo "== handoff: timing model, $(1) corner"
	HANDOFF_CORNER=$(1) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(1)) \
	HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS) HANDOFF_SDC=$(handoff_work)/fdlm_func_model.sdc \
	HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) HANDOFF_MODEL=$$@.new \
		openroad -no_splash -no_init -threads 1 -exit scripts/handoff_model.tcl 2>&1 | tee $(handoff_work)/model_$(1).log
	mv $$@.new $$@

$(handoff_work)/flat_$(1).lib: $(HANDOFF_TOP_NETLIST) $(HANDOFF_PART_NETLIST) $(HANDOFF_TOP_SPEF_$(1)) \
		$(HANDOFF_PART_SPEF_$(1)) $(handoff_work)/fdlm_func_model.sdc scripts/handoff_flat.tcl | handoff-inputs
	@echo "== handoff: flat model, $(1) corner"
	HANDOFF_CORNER=$(1) HANDOFF_MEMORY_VIEWS=$(HANDOFF_MEMORY_VIEWS) \
	HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_PART_NETLIST=$(HANDOFF_PART_NETLIST) \
	HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF_$(1)) HANDOFF_PART_SPEF=$(HANDOFF_PART_SPEF_$(1)) \
	HANDOFF_SDC=$(handoff_work)/fdlm_func_model.sdc HANDOFF_MODEL=$$@.new HANDOFF_PATHS=$(handoff_work)/paths_$(1).txt \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_flat.tcl 2>&1 \
		| tee $(handoff_work)/flat_$(1).log
	mv $$@.new $$@

$(handoff_work)/compare_$(1).txt: $(HANDOFF_DIR)/fdlm_$(1).lib $(handoff_work)/flat_$(1).lib scripts/handoff_compare.tcl
	tclsh scripts/handoff_compare.tcl $(1) $(HANDOFF_DIR)/fdlm_$(1).lib $(handoff_work)/flat_$(1).lib \
		$(handoff_work)/paths_$(1).txt $$@.new | tee $(handoff_work)/compare_$(1).log
	mv $$@.new $$@

$(HANDOFF_DIR)/fdlm_$(1).spef: $(HANDOFF_TOP_SPEF_$(1)) | handoff-inputs
	cp $$< $$@
endef
$(foreach corner,slow fast,$(eval $(call handoff_corner,$(corner))))

# Copy the constraints of each mode
$(HANDOFF_DIR)/fdlm_%.sdc: constraints/fdlm_%.sdc | handoff-inputs
	cp $< $@

# Note the sources, the verdicts and the agreement, and list the checksums
$(HANDOFF_DIR)/NOTE.txt: $(handoff_views) $(handoff_work)/compare_slow.txt $(handoff_work)/compare_fast.txt
	@echo "== handoff: note and checksums"
	{ echo "fdlm hand-off views"; echo; \
	  echo "commit: $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "database: $(HANDOFF_TOP_ODB)"; \
	  echo "GDS: $(HANDOFF_TOP_GDS)"; \
	  echo "partition views: $(HANDOFF_PART_VIEWS)"; \
	  echo "SPEF slow: $(HANDOFF_TOP_SPEF_slow)"; \
	  echo "SPEF fast: $(HANDOFF_TOP_SPEF_fast)"; \
	  echo; echo "Sign-off verdicts:"; for log in $(HANDOFF_VERDICTS); do tail -n 1 $$log; done; \
	  echo; echo "Model against flat timing:"; grep -h "^handoff_compare: .* corner" $(handoff_work)/compare_*.log; \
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
