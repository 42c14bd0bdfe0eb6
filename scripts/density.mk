# Metal density gradient on the filled GDS

DENSITY_PYTHON ?= python3
DENSITY_PART_GDS ?= $(part)/results/6_final.gds
DENSITY_TOP_GDS ?= $(top)/results/6_final.gds
DENSITY_REPORTS ?= $(BUILD)/reports/density
DENSITY_THREADS ?= 2

# Window, step and bound
# The layout rules give the window and no gradient limit, so the bound of 20 points is the project's.
DENSITY_WINDOW ?= 800
DENSITY_STEP ?= 400
DENSITY_LIMIT ?= 0.20
density_options = --window $(DENSITY_WINDOW) --step $(DENSITY_STEP) --limit $(DENSITY_LIMIT) --threads $(DENSITY_THREADS)

# Layers that must carry shapes
DENSITY_PART_LAYERS ?= Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
DENSITY_TOP_LAYERS ?= Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2

.PHONY: density-part density-top density-cases

density-part:
	@mkdir -p $(DENSITY_REPORTS)
	@echo "== density gradient, partition"
	$(DENSITY_PYTHON) scripts/density_gradient.py $(DENSITY_PART_GDS) $(density_options) \
		--expect $(DENSITY_PART_LAYERS) 2>&1 | tee $(DENSITY_REPORTS)/fdlm_part.log
	@tail -n 1 $(DENSITY_REPORTS)/fdlm_part.log | grep -q "^PASS"

density-top:
	@mkdir -p $(DENSITY_REPORTS)
	@echo "== density gradient, top"
	$(DENSITY_PYTHON) scripts/density_gradient.py $(DENSITY_TOP_GDS) $(density_options) \
		--expect $(DENSITY_TOP_LAYERS) 2>&1 | tee $(DENSITY_REPORTS)/fdlm.log
	@tail -n 1 $(DENSITY_REPORTS)/fdlm.log | grep -q "^PASS"

# Bad layouts that the script must reject, and two it must pass
# The clean layout and the kit's SRAM, at a tenth of the window, show that the check can pass at all.
density_cases := gradient_step missing_metal5 two_top_cells no_top_cell single_window unreadable missing_file
density_case_folder := $(DENSITY_REPORTS)/cases
density_sram := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

density-cases:
	@mkdir -p $(density_case_folder)
	$(DENSITY_PYTHON) tests/cases/density_cases.py $(density_case_folder)
	@echo "== density case clean"
	@$(DENSITY_PYTHON) scripts/density_gradient.py $(density_case_folder)/density_clean.gds \
		> $(density_case_folder)/clean.log 2>&1 || { echo "clean: the check failed a clean layout"; exit 1; }
	@tail -n 1 $(density_case_folder)/clean.log
	@echo "== density case kit SRAM"
	@$(DENSITY_PYTHON) scripts/density_gradient.py $(density_sram) --window 80 --step 40 \
		--expect Metal1,Metal2,Metal3,Metal4 > $(density_case_folder)/sram.log 2>&1 \
		|| { echo "sram: the check failed the kit's SRAM"; exit 1; }
	@tail -n 1 $(density_case_folder)/sram.log
	@for name in $(density_cases); do \
		echo "== density case $$name"; \
		log=$(density_case_folder)/$$name.log; \
		if $(DENSITY_PYTHON) scripts/density_gradient.py $(density_case_folder)/density_$$name.gds > $$log 2>&1; then \
			echo "$$name: the check passed a bad layout"; exit 1; fi; \
		if ! tail -n 1 $$log | grep "^FAIL"; then \
			echo "$$name: the check failed without a closing FAIL line, see $$log"; exit 1; fi; \
	done
	@echo "density-cases: every bad layout was rejected"
