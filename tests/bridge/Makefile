# Register bus bridge test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/bridge
THREADS := 4
SOURCES := $(ROOT)/rtl/fdlm_sync.sv $(ROOT)/rtl/fdlm_rst_sync.sv $(ROOT)/rtl/fdlm_ahb.sv
BRIDGE := $(ROOT)/rtl/fdlm_bridge.sv
BAD_BRIDGE := $(ROOT)/tests/cases/bridge_tags_unsettled.sv

# Build the bench on a bridge
# $(1) bridge source, $(2) build folder
define build_bench
@echo "== bridge: building fdlm_ahb and $(notdir $(1))"
@mkdir -p $(2)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	-j $(THREADS) --Mdir $(2)/obj --top-module fdlm_bridge_tb -o bench \
	$(SOURCES) $(1) fdlm_bridge_tb.sv > $(2)/build.log 2>&1 || { grep -m 5 '%Error' $(2)/build.log; exit 1; }
endef

.PHONY: run cases clean

run: $(BUILD)/obj/bench
	@echo "== bridge: sweeping resets over rtl/fdlm_bridge.sv"
	$(BUILD)/obj/bench +verilator+quiet | tee $(BUILD)/run.log
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/run.log

# The bench must reject a bridge that compares each synchronized tag at once
cases: $(BUILD)/cases/obj/bench
	@echo "== bridge: sweeping resets over tests/cases/bridge_tags_unsettled.sv, which must fail"
	@if $(BUILD)/cases/obj/bench +verilator+quiet > $(BUILD)/cases/run.log 2>&1; then \
		echo "bridge cases: the bench passed tests/cases/bridge_tags_unsettled.sv"; exit 1; fi
	@grep -E '^== bridge: |^[0-9]+ passed, ' $(BUILD)/cases/run.log
	@grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/cases/run.log || \
		{ echo "bridge cases: no failing count line"; exit 1; }
	@echo "bridge cases: tests/cases/bridge_tags_unsettled.sv was rejected"

$(BUILD)/obj/bench: fdlm_bridge_tb.sv $(SOURCES) $(BRIDGE)
	$(call build_bench,$(BRIDGE),$(BUILD))

$(BUILD)/cases/obj/bench: fdlm_bridge_tb.sv $(SOURCES) $(BAD_BRIDGE)
	$(call build_bench,$(BAD_BRIDGE),$(BUILD)/cases)

clean:
	rm -rf $(BUILD)
