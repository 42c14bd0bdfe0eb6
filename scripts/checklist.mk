# Tapeout checklist reports: fill, spare cells and decap

CHECKLIST_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKLIST_PART_GDS ?= $(part)/results/6_final.gds
CHECKLIST_TOP_GDS ?= $(top)/results/6_final.gds
CHECKLIST_PART_ODB ?= $(part)/results/6_final.odb
CHECKLIST_TOP_ODB ?= $(top)/results/6_final.odb
CHECKLIST_REPORTS ?= $(BUILD)/reports/checklist
CHECKLIST_THREADS ?= 3

# Fill layers and regions
# The top is also measured in each partition's region, named west to east as placed, and in the strip below them.
CHECKLIST_PART_LAYERS ?= Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
CHECKLIST_TOP_LAYERS ?= Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
CHECKLIST_REGIONS ?= --instances fdlm_part=u_part0,u_part1,u_part2,u_part3 --strip strip

# Spare-cell bounds
# The plan asks for about 1% of the instances, read as 0.8 to 1.2%, and a group within 150 um.
CHECKLIST_SPARE_SHARE_MIN ?= 0.008
CHECKLIST_SPARE_SHARE_MAX ?= 0.012
CHECKLIST_SPARE_REACH ?= 150

# Dense rows
# A decap band is a run of rows at least half decap, and the pin row is five rows deep.
CHECKLIST_DECAP_BAND_SHARE ?= 0.5
CHECKLIST_DECAP_PIN_ROWS ?= 5

checklist_levels := fdlm_part fdlm
checklist_gds_fdlm_part = $(CHECKLIST_PART_GDS)
checklist_gds_fdlm = $(CHECKLIST_TOP_GDS)
checklist_odb_fdlm_part = $(CHECKLIST_PART_ODB)
checklist_odb_fdlm = $(CHECKLIST_TOP_ODB)
checklist_fill_fdlm_part = --expect $(CHECKLIST_PART_LAYERS)
checklist_fill_fdlm = --expect $(CHECKLIST_TOP_LAYERS) $(CHECKLIST_REGIONS)

# Close a level's run: the script's exit code and the last line of its log must both say PASS
# $(1) log
checklist_verdict = tail -n 1 $(1); if [ $$code -ne 0 ] || ! tail -n 1 $(1) | grep -q "^PASS"; then status=1; fi

.PHONY: checklist-fill checklist-spares checklist-decap checklist-cases

checklist-fill:
	@mkdir -p $(CHECKLIST_REPORTS)/fill
	@status=0; \
	$(foreach level,$(checklist_levels), \
		echo "== fill, $(level)"; \
		code=0; \
		$(CHECKLIST_PYTHON) scripts/density_gradient.py $(checklist_gds_$(level)) --threads $(CHECKLIST_THREADS) \
			$(checklist_fill_$(level)) > $(CHECKLIST_REPORTS)/fill/$(level).log 2>&1 || code=$$?; \
		$(call checklist_verdict,$(CHECKLIST_REPORTS)/fill/$(level).log);) \
	exit $$status

checklist-spares:
	@mkdir -p $(CHECKLIST_REPORTS)/spares
	@status=0; \
	$(foreach level,$(checklist_levels), \
		echo "== spare cells, $(level)"; \
		code=0; \
		SPARE_ODB=$(checklist_odb_$(level)) SPARE_SHARE_MIN=$(CHECKLIST_SPARE_SHARE_MIN) \
		SPARE_SHARE_MAX=$(CHECKLIST_SPARE_SHARE_MAX) SPARE_REACH=$(CHECKLIST_SPARE_REACH) \
			openroad -no_init -exit scripts/spare_cells.tcl > $(CHECKLIST_REPORTS)/spares/$(level).log 2>&1 \
			|| code=$$?; \
		$(call checklist_verdict,$(CHECKLIST_REPORTS)/spares/$(level).log);) \
	exit $$status

# Decap: the free sites from the database, then the dense rows that it names, measured on the GDS
# The band file is removed first, so that a stopped site count never hands on an old one.
checklist-decap:
	@mkdir -p $(CHECKLIST_REPORTS)/decap
	@status=0; \
	$(foreach level,$(checklist_levels), \
		echo "== decap, $(level)"; \
		log=$(CHECKLIST_REPORTS)/decap/$(level).log; \
		bands=$(CHECKLIST_REPORTS)/decap/$(level).bands; \
		rm -f $$bands; \
		sites=0; \
		DECAP_ODB=$(checklist_odb_$(level)) DECAP_BANDS=$$bands DECAP_BAND_SHARE=$(CHECKLIST_DECAP_BAND_SHARE) \
		DECAP_PIN_ROWS=$(CHECKLIST_DECAP_PIN_ROWS) \
			openroad -no_init -exit scripts/decap_sites.tcl > $$log 2>&1 || sites=$$?; \
		sites_verdict=$$(tail -n 1 $$log); \
		rows=0; \
		$(CHECKLIST_PYTHON) scripts/decap_rows.py $(checklist_gds_$(level)) $$bands \
			--threads $(CHECKLIST_THREADS) >> $$log 2>&1 || rows=$$?; \
		rows_verdict=$$(tail -n 1 $$log); \
		echo "$$sites_verdict"; \
		echo "$$rows_verdict"; \
		if [ $$sites -eq 0 ] && [ $$rows -eq 0 ] && [[ "$$sites_verdict" == PASS* ]] && \
			[[ "$$rows_verdict" == PASS* ]]; then \
			echo "PASS decap $(level): free sites and dense rows" >> $$log; \
		else \
			echo "FAIL decap $(level): free sites: $$sites_verdict; dense rows: $$rows_verdict" >> $$log; \
			status=1; \
		fi;) \
	exit $$status

# Bad inputs that the checklist scripts must reject
# Each case must end its log with a FAIL line that names its own fault. A database case is a change applied to a
# copy of the partition's final database, and its fault must not be one that the unchanged database already
# shows, or the case would prove nothing.
CHECKLIST_CASE_ODB ?= $(CHECKLIST_PART_ODB)
checklist_cases := $(CHECKLIST_REPORTS)/cases
checklist_fill_cases := fill_strip_thin fill_block_dense fill_extra_placement fill_no_strip
checklist_row_cases := decap_rows_dense_activ decap_rows_no_pin_row decap_rows_outside
checklist_spare_cases := $(basename $(notdir $(sort $(wildcard tests/cases/spare_*.tcl))))
checklist_decap_cases := $(basename $(notdir $(sort $(wildcard tests/cases/decap_*.tcl))))
checklist_fill_case_options := --instances block=west,east --strip strip --threads 1

checklist_expect_fill_strip_thin := under the window rule's minimum on strip Metal2
checklist_expect_fill_block_dense := over the window rule's maximum on east Metal3
checklist_expect_fill_extra_placement := 3 placements of block
checklist_expect_fill_no_strip := no room below
checklist_expect_decap_rows_dense_activ := break the window rules on band_0 Activ
checklist_expect_decap_rows_no_pin_row := names no pin row
checklist_expect_decap_rows_outside := reaches outside the extent
checklist_expect_spare_input_open := spare inputs are not tied off
checklist_expect_spare_tied_to_logic := spare inputs are not tied off
checklist_expect_spare_share_doubled := spare share
checklist_expect_spare_share_flops_only := spare share
checklist_expect_spare_corner_bare := farther than
checklist_expect_decap_hole := in runs with bare sites
checklist_expect_decap_pins_moved := no pin on the south edge

checklist_gds_decap_rows_dense_activ := decap_rows_dense_activ
checklist_gds_decap_rows_no_pin_row := decap_rows_control
checklist_gds_decap_rows_outside := decap_rows_control
checklist_bands_decap_rows_dense_activ := decap_rows_control
checklist_bands_decap_rows_no_pin_row := decap_rows_no_pin_row
checklist_bands_decap_rows_outside := decap_rows_outside

# Check that a case's log ends in a FAIL line that names its fault
# $(1) case, $(2) control log or nothing
define checklist_expect
	@tail -n 1 $(checklist_cases)/$(1).log | grep "^FAIL.*$(checklist_expect_$(1))" \
		|| { echo "$(1): no closing FAIL line naming \"$(checklist_expect_$(1))\", see $(checklist_cases)/$(1).log"; exit 1; }
	@if [ -n "$(2)" ] && tail -n 1 $(2) | grep -q "$(checklist_expect_$(1))"; then \
		echo "$(1): the unchanged database fails the same way, see $(2)"; exit 1; fi

endef

define checklist_fill_case
	@echo "== checklist case $(1)"
	@if $(CHECKLIST_PYTHON) scripts/density_gradient.py $(checklist_cases)/$(1).gds $(checklist_fill_case_options) \
		> $(checklist_cases)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
$(call checklist_expect,$(1))
endef

define checklist_row_case
	@echo "== checklist case $(1)"
	@if $(CHECKLIST_PYTHON) scripts/decap_rows.py $(checklist_cases)/$(checklist_gds_$(1)).gds \
		tests/cases/$(checklist_bands_$(1)).bands --threads 1 > $(checklist_cases)/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; exit 1; fi
$(call checklist_expect,$(1))
endef

# $(1) case, $(2) script, $(3) variable that names the database
define checklist_database_case
	@echo "== checklist case $(1)"
	@MUTATION=tests/cases/$(1).tcl MUTATION_IN=$(CHECKLIST_CASE_ODB) MUTATION_OUT=$(checklist_cases)/$(1).odb \
		openroad -no_init -exit scripts/floorplan_case.tcl > $(checklist_cases)/$(1).log 2>&1
	@if $(3)=$(checklist_cases)/$(1).odb DECAP_BANDS=$(checklist_cases)/$(1).bands \
		openroad -no_init -exit $(2) >> $(checklist_cases)/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; exit 1; fi
	@rm -f $(checklist_cases)/$(1).odb
$(call checklist_expect,$(1),$(checklist_cases)/$(3).control.log)
endef

checklist-cases:
	@if [ ! -f $(CHECKLIST_CASE_ODB) ]; then echo "checklist-cases: missing input $(CHECKLIST_CASE_ODB)"; exit 1; fi
	@mkdir -p $(checklist_cases)
	$(CHECKLIST_PYTHON) tests/cases/checklist_cases.py $(checklist_cases)

	@echo "== checklist controls"
	@$(CHECKLIST_PYTHON) scripts/density_gradient.py $(checklist_cases)/fill_control.gds $(checklist_fill_case_options) \
		> $(checklist_cases)/fill_control.log 2>&1 || { echo "fill_control: the check failed a clean layout"; exit 1; }
	@tail -n 1 $(checklist_cases)/fill_control.log
	@$(CHECKLIST_PYTHON) scripts/decap_rows.py $(checklist_cases)/decap_rows_control.gds \
		tests/cases/decap_rows_control.bands --threads 1 > $(checklist_cases)/decap_rows_control.log 2>&1 \
		|| { echo "decap_rows_control: the check failed clean rows"; exit 1; }
	@tail -n 1 $(checklist_cases)/decap_rows_control.log
	@SPARE_ODB=$(CHECKLIST_CASE_ODB) openroad -no_init -exit scripts/spare_cells.tcl \
		> $(checklist_cases)/SPARE_ODB.control.log 2>&1 || true
	@tail -n 1 $(checklist_cases)/SPARE_ODB.control.log
	@DECAP_ODB=$(CHECKLIST_CASE_ODB) DECAP_BANDS=$(checklist_cases)/control.bands \
		openroad -no_init -exit scripts/decap_sites.tcl > $(checklist_cases)/DECAP_ODB.control.log 2>&1 || true
	@tail -n 1 $(checklist_cases)/DECAP_ODB.control.log

	$(foreach case,$(checklist_fill_cases),$(call checklist_fill_case,$(case)))
	$(foreach case,$(checklist_row_cases),$(call checklist_row_case,$(case)))
	$(foreach case,$(checklist_spare_cases),$(call checklist_database_case,$(case),scripts/spare_cells.tcl,SPARE_ODB))
	$(foreach case,$(checklist_decap_cases),$(call checklist_database_case,$(case),scripts/decap_sites.tcl,DECAP_ODB))
	@echo "checklist-cases: every bad input was rejected with its own fault"
