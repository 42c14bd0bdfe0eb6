# Five-lane partition test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/lanes5
LANES := 5
THREADS := 4
CASE := $(ROOT)/tests/cases/lanes5.hex

# Partition RTL as the partition's design description lists it
RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/designs/fdlm_part.json"))["files"]))'))

# Kit models of the memories and the clock gate cell
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: run clean

run: $(BUILD)/obj/bench
	@test -f $(CASE) || { echo "$(CASE) is missing"; echo "0 passed, 1 failed"; exit 1; }
	@echo "== lanes5: playing tests/cases/lanes5.hex"
	cd $(ROOT) && $(BUILD)/obj/bench +verilator+quiet | tee $(BUILD)/run.log
	@grep -qx '1 passed, 0 failed' $(BUILD)/run.log

$(BUILD)/obj/bench: fdlm_part_tb.sv $(RTL)
	@echo "== lanes5: building fdlm_part with LANES = $(LANES)"
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		-GLANES=$(LANES) -j $(THREADS) --Mdir $(BUILD)/obj --top-module fdlm_part_tb -o bench \
		$(MODELS) $(RTL) fdlm_part_tb.sv > $(BUILD)/build.log 2>&1 || { grep -m 5 '%Error' $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
