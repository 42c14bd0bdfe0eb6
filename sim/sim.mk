# Netlist simulations of both levels

# Databases to simulate, the final ones unless a stage is named (SIM_STAGE=3_place)
SIM_STAGE ?= 6_final
SIM_PART_DB ?= $(BUILD)/fdlm_part/results/$(SIM_STAGE).odb
SIM_TOP_DB ?= $(BUILD)/fdlm/results/$(SIM_STAGE).odb
SIM_BUILD ?= $(BUILD)/sim
SIM_SCAN_SECONDS ?= 1800
SIM_RESET_SECONDS ?= 600

sim_part := $(SIM_BUILD)/fdlm_part
sim_top := $(SIM_BUILD)/fdlm

# Write a netlist from a database
# $(1) database, $(2) netlist
define sim_netlist
@mkdir -p $(dir $(2))
SIM_DB=$(1) SIM_NETLIST=$(2) openroad -no_init -exit sim/netlist.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
@tail -n 1 $(2).log
endef

$(sim_part)/fdlm_part.v: $(SIM_PART_DB) sim/netlist.tcl
	$(call sim_netlist,$<,$@)

$(sim_top)/fdlm.v: $(SIM_TOP_DB) sim/netlist.tcl
	$(call sim_netlist,$<,$@)

# Run one of the simulation scripts on a level
# $(1) script, $(2) top module, $(3) netlists, $(4) bench, $(5) folder, $(6) time limit in seconds
define sim_run
@mkdir -p $(5)
SIM_TOP=$(2) SIM_NETLISTS="$(3)" SIM_BENCH=$(4) SIM_FOLDER=$(5) SIM_SECONDS=$(6) tclsh sim/$(1).tcl 2>&1 | tee $(5).log
endef

.PHONY: sim sim-scan sim-reset sim-scan-part sim-scan-top sim-reset-part sim-reset-top sim-cases

# Scan shift through every chain
sim-scan-part: $(sim_part)/fdlm_part.v
	@echo "== fdlm_part: scan shift"
	$(call sim_run,scan_shift,fdlm_part,$^,sim/fdlm_part_netlist_tb.sv,$(sim_part)/scan,$(SIM_SCAN_SECONDS))

sim-scan-top: $(sim_top)/fdlm.v $(sim_part)/fdlm_part.v
	@echo "== fdlm: scan shift"
	$(call sim_run,scan_shift,fdlm,$^,sim/fdlm_netlist_tb.sv,$(sim_top)/scan,$(SIM_SCAN_SECONDS))

sim-scan: sim-scan-part sim-scan-top

# Four-state reset
sim-reset-part: $(sim_part)/fdlm_part.v
	@echo "== fdlm_part: four-state reset"
	$(call sim_run,reset_check,fdlm_part,$^,sim/fdlm_part_netlist_tb.sv,$(sim_part)/reset,$(SIM_RESET_SECONDS))

sim-reset-top: $(sim_top)/fdlm.v $(sim_part)/fdlm_part.v
	@echo "== fdlm: four-state reset"
	$(call sim_run,reset_check,fdlm,$^,sim/fdlm_netlist_tb.sv,$(sim_top)/reset,$(SIM_RESET_SECONDS))

sim-reset: sim-reset-part sim-reset-top

# Bad partition netlists that the simulations must reject, each with the verdict line of its stage
# A case named netlist_trace_* must stop the scan shift's chain tracing, netlist_scan_* its simulation, and
# netlist_reset_* the four-state reset.
sim_cases := $(sort $(wildcard tests/cases/netlist_*.tcl))

sim-cases: $(SIM_PART_DB) sim/netlist.tcl
	@for file in $(sim_cases); do \
		name=$$(basename $$file .tcl); \
		folder=$(SIM_BUILD)/cases/$$name; \
		case $$name in \
			netlist_trace_*) check=scan_shift; verdict=trace ;; \
			netlist_scan_*) check=scan_shift; verdict=scan_shift ;; \
			netlist_reset_*) check=reset_check; verdict=reset_check ;; \
			*) echo "$$name: no check takes this case"; exit 1 ;; \
		esac; \
		echo "== $$name: $$check"; \
		mkdir -p $$folder; \
		SIM_DB=$(SIM_PART_DB) SIM_NETLIST=$$folder/fdlm_part.v SIM_CASE=$$file \
			openroad -no_init -exit sim/netlist.tcl > $$folder.log 2>&1 || { cat $$folder.log; exit 1; }; \
		if SIM_TOP=fdlm_part SIM_NETLISTS=$$folder/fdlm_part.v SIM_BENCH=sim/fdlm_part_netlist_tb.sv \
			SIM_FOLDER=$$folder SIM_SECONDS=$(SIM_SCAN_SECONDS) tclsh sim/$$check.tcl >> $$folder.log 2>&1; then \
			echo "$$name: the check passed a bad netlist"; exit 1; fi; \
		grep "^FAIL $$verdict: " $$folder.log || { echo "$$name: the check failed for another reason"; tail -n 5 $$folder.log; exit 1; }; \
	done
	@echo "sim-cases: every bad netlist was rejected"

sim: sim-scan sim-reset sim-cases
