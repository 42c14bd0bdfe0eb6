# Five-lane partition test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/lanes5
LANES := 5
THREADS := 4

# Cases played in turn: the five-lane workload with the restart waves of the partner link, and the restart rules of
# the wave history at the partition's ports
CASES := lanes5 lanes5_restarts

# Partition RTL as the partition's design description lists it
RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/fdlm_part.json"))["files"]))'))

# Kit models of the memories and the clock gate cell
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: run clean $(addprefix run-,$(CASES))

# Every case runs, and the target fails if any case fails
run: $(BUILD)/obj/bench
	@failed=0; for name in $(CASES); do $(MAKE) --no-print-directory run-$$name || failed=$$((failed + 1)); done; \
	echo "lanes5: $$(( $(words $(CASES)) - failed )) cases passed, $$failed failed"; test $$failed -eq 0

$(addprefix run-,$(CASES)): run-%: $(BUILD)/obj/bench
	@test -f $(ROOT)/tests/cases/$*.hex || { echo "tests/cases/$*.hex is missing"; echo "0 passed, 1 failed"; exit 1; }
	@echo "== lanes5: playing tests/cases/$*.hex"
	cd $(ROOT) && $(BUILD)/obj/bench +verilator+quiet +case=$* | tee $(BUILD)/$*.log
	@grep -qx '1 passed, 0 failed' $(BUILD)/$*.log

$(BUILD)/obj/bench: fdlm_part_tb.sv $(RTL)
	@echo "== lanes5: building fdlm_part with LANES = $(LANES)"
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		-GLANES=$(LANES) -j $(THREADS) --Mdir $(BUILD)/obj --top-module fdlm_part_tb -o bench \
		$(MODELS) $(RTL) fdlm_part_tb.sv > $(BUILD)/build.log 2>&1 || { grep -m 5 '%Error' $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
