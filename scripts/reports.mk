# Flat timing and clock skew reports

REPORTS_BUILD ?= $(BUILD)/reports
REPORT_THREADS ?= 2

# Flat timing inputs, with a SPEF for each corner where the extraction gives one
FLAT_TOP_NETLIST ?= $(top)/results/6_final.v
FLAT_PART_NETLIST ?= $(part)/results/6_final.v
FLAT_TOP_SPEF ?= $(top)/results/6_final.spef
FLAT_PART_SPEF ?= $(part)/results/6_final.spef
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_PART_SPEF_slow ?= $(FLAT_PART_SPEF)
FLAT_PART_SPEF_fast ?= $(FLAT_PART_SPEF)
FLAT_MEMORY_VIEWS ?= $(BUILD)/memories
FLAT_SDC ?=
FLAT_RUNS ?= slow_func slow_shift fast_func fast_shift

# Flat timing settings
# Ideal clocks serve only a database before the tree. A violation fails the target only when asked to.
FLAT_CLOCKS ?= propagated
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_FAIL_ON_VIOLATION ?= 0

# Time one corner and mode flat, keeping the log beside the report
$(REPORTS_BUILD)/flat/%.done: FORCE $(memory_views)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "== flat timing, $(subst _, corner and ,$*) mode"
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 1,$(subst _, ,$*))) \
	FLAT_PART_SPEF=$(FLAT_PART_SPEF_$(word 1,$(subst _, ,$*))) \
	FLAT_MEMORY_VIEWS=$(FLAT_MEMORY_VIEWS) FLAT_SDC=$(FLAT_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_FAIL_ON_VIOLATION=$(FLAT_FAIL_ON_VIOLATION) \
	FLAT_REPORT=$(@D)/$*.rpt \
		sta -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(@D)/$*.log \
		| grep "^flat_timing\|^FAIL\|^PASS\|Error"
	@touch $@

.PHONY: flat-timing
flat-timing: $(addprefix $(REPORTS_BUILD)/flat/,$(addsuffix .done,$(FLAT_RUNS)))
	@grep -h "^flat_timing: .*, .* clocks, \|^FAIL" $(addprefix $(REPORTS_BUILD)/flat/,$(addsuffix .log,$(FLAT_RUNS)))

# Compare the top's boundary paths through the partition's slow view with flat timing, slow corner, functional mode
BOUNDARY_VIEW ?= $(part)/views/fdlm_part_slow.lib
BOUNDARY_TOP_ODB ?= $(top)/results/6_final.odb

.PHONY: boundary-timing
boundary-timing: $(memory_views)
	@mkdir -p $(REPORTS_BUILD)/boundary
	BOUNDARY_TOP_NETLIST=$(FLAT_TOP_NETLIST) BOUNDARY_PART_NETLIST=$(FLAT_PART_NETLIST) \
	BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF_slow) BOUNDARY_PART_SPEF=$(FLAT_PART_SPEF_slow) \
	BOUNDARY_TOP_ODB=$(BOUNDARY_TOP_ODB) BOUNDARY_MEMORY_VIEWS=$(FLAT_MEMORY_VIEWS) BOUNDARY_VIEW=$(BOUNDARY_VIEW) \
	BOUNDARY_THREADS=$(REPORT_THREADS) \
	BOUNDARY_REPORT=$(REPORTS_BUILD)/boundary/slow_func.rpt \
		sta -no_init -no_splash -exit scripts/boundary_timing.tcl 2>&1 | tee $(REPORTS_BUILD)/boundary/slow_func.log \
		| grep -v "^Warning"

# Clock skew inputs, one database after the tree for each level
SKEW_PART_ODB ?= $(part)/results/4_cts.odb
SKEW_TOP_ODB ?= $(top)/results/4_cts.odb
SKEW_PART_SPEF ?=
SKEW_TOP_SPEF ?=
SKEW_PART_SDC ?= constraints/fdlm_part_func.sdc
SKEW_TOP_SDC ?= constraints/fdlm_func.sdc
SKEW_PART_FIGURES ?= $(REPORTS_BUILD)/skew/fdlm_part.txt
SKEW_LEAF_LIMIT ?= 16
SKEW_BOUNDARY_SDC ?= $(SKEW_TOP_SDC)

# Measure the partition's tree, then the top's with the partition's figures added, then the paths across the
# boundary on the flat design at the slow corner
.PHONY: clock-skew
clock-skew: $(memory_views)
	@mkdir -p $(REPORTS_BUILD)/skew
	@echo "== clock skew, partition"
	SKEW_ODB=$(SKEW_PART_ODB) SKEW_SDC=$(SKEW_PART_SDC) SKEW_SPEF=$(SKEW_PART_SPEF) SKEW_LEAF_LIMIT=$(SKEW_LEAF_LIMIT) \
	SKEW_MEMORY_VIEWS=$(FLAT_MEMORY_VIEWS) SKEW_FIGURES=$(REPORTS_BUILD)/skew/fdlm_part.txt \
		openroad -no_init -threads $(REPORT_THREADS) -exit scripts/clock_skew.tcl 2>&1 \
		| tee $(REPORTS_BUILD)/skew/fdlm_part.log | grep "^clock_skew\|^FAIL\|Error"
	@echo "== clock skew, top"
	SKEW_ODB=$(SKEW_TOP_ODB) SKEW_SDC=$(SKEW_TOP_SDC) SKEW_SPEF=$(SKEW_TOP_SPEF) SKEW_LEAF_LIMIT=$(SKEW_LEAF_LIMIT) \
	SKEW_PART_VIEWS=$(part)/views SKEW_PART_FIGURES=$(SKEW_PART_FIGURES) SKEW_FIGURES=$(REPORTS_BUILD)/skew/fdlm.txt \
		openroad -no_init -threads $(REPORT_THREADS) -exit scripts/clock_skew.tcl 2>&1 \
		| tee $(REPORTS_BUILD)/skew/fdlm.log | grep "^clock_skew\|^FAIL\|Error"
	@echo "== clock skew, partition boundary"
	BOUNDARY_TOP_NETLIST=$(FLAT_TOP_NETLIST) BOUNDARY_PART_NETLIST=$(FLAT_PART_NETLIST) \
	BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF_slow) BOUNDARY_PART_SPEF=$(FLAT_PART_SPEF_slow) \
	BOUNDARY_MEMORY_VIEWS=$(FLAT_MEMORY_VIEWS) BOUNDARY_SDC=$(SKEW_BOUNDARY_SDC) \
	BOUNDARY_UNMATCHED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) BOUNDARY_REPORT=$(REPORTS_BUILD)/skew/boundary.rpt \
		sta -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/boundary_skew.tcl 2>&1 \
		| tee $(REPORTS_BUILD)/skew/boundary.log | grep "^boundary_skew\|^FAIL\|Error"

# Bad inputs that both reports must reject
# A case in make syntax overrides the variables above, and a constraint file replaces the level's SDC. Each runs
# in a make of its own, with its output apart from the real reports.
REPORT_CASE ?=
ifneq ($(REPORT_CASE),)
include $(REPORT_CASE)
endif

report_cases := $(sort $(wildcard tests/cases/flat_*.mk tests/cases/flat_*.sdc tests/cases/skew_*.mk tests/cases/skew_*.sdc))

# The cases need the real inputs, or every one of them would fail on a missing file alone.
report_inputs := $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) $(FLAT_TOP_SPEF_slow) $(FLAT_PART_SPEF_slow) \
	$(SKEW_PART_ODB) $(SKEW_TOP_ODB)

.PHONY: report-cases
report-cases:
	@for input in $(report_inputs); do \
		if [ ! -f $$input ]; then echo "report-cases: missing input $$input"; exit 1; fi; \
	done
	@for case in $(report_cases); do \
		name=$$(basename $$case); \
		name=$${name%.*}; \
		log=$(REPORTS_BUILD)/cases/$$name.log; \
		mkdir -p $(REPORTS_BUILD)/cases; \
		echo "== $$name"; \
		case $$case in \
			*/flat_*.sdc) arguments="flat-timing FLAT_SDC=$$case FLAT_RUNS=slow_func" ;; \
			*/flat_*.mk) arguments="flat-timing REPORT_CASE=$$case FLAT_RUNS=slow_func" ;; \
			*/skew_*.sdc) arguments="clock-skew SKEW_PART_SDC=$$case" ;; \
			*/skew_*.mk) arguments="clock-skew REPORT_CASE=$$case" ;; \
		esac; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$arguments REPORTS_BUILD=$(REPORTS_BUILD)/cases/$$name > $$log 2>&1; then \
			echo "$$name: the report passed a bad input"; exit 1; fi; \
		if ! grep "^FAIL" $$log; then \
			echo "$$name: the report failed without a FAIL line, see $$log"; exit 1; fi; \
	done
	@echo "report-cases: every bad input was rejected"
