# ============================================================================
# activity.mk : register load share on the workload run
# ============================================================================

ACTIVITY_DIR   := $(BUILD)/activity
ACTIVITY_RUN   := +test=workload +period_ns=8.005
ACTIVITY_RTL    = $(filter rtl/%,$(BENCH_FILES))
ACTIVITY_BENCH  = $(filter %_pkg.sv,$(ACTIVITY_RTL)) $(ACTIVITY_DIR)/ipm_activity.v \
                  $(filter-out rtl/%,$(BENCH_FILES))
ACTIVITY_TABLE  = $(PYTHON) scripts/register_activity.py table --registers $(ACTIVITY_DIR)/registers.tsv \
                  --names $(ACTIVITY_DIR)/names.tsv --log $(ACTIVITY_DIR)/workload.log

# The synthesized netlist, where one has been built, is compared by unit
ACTIVITY_SYNTH ?= $(FLOW_DIR)/synth.v

.PHONY: register-activity

# ----------------------------------------------------------------------------
# Flattened netlist with counters, workload run and table
# ----------------------------------------------------------------------------
# The bench runs on the flattened netlist, so every count comes from a run
# that passes. The run's exit status is not read, because the table step
# refuses a log without BENCH PASS. A table from a deliberately wrong
# counter mapping must fail the check, or the check itself is broken.
register-activity:
	mkdir -p $(ACTIVITY_DIR)
	rm -f $(ACTIVITY_DIR)/register_groups.tsv $(ACTIVITY_DIR)/summary.txt $(ACTIVITY_DIR)/workload.log
	ACTIVITY_DIR=$(ACTIVITY_DIR) CONTEXTS=$(CONTEXTS) RTL_FILES="$(ACTIVITY_RTL)" \
	  yosys -q -l $(ACTIVITY_DIR)/yosys.log -c scripts/register_activity.tcl
	$(PYTHON) scripts/register_activity.py monitor --json $(ACTIVITY_DIR)/registers.json \
	  --netlist $(ACTIVITY_DIR)/netlist.v --output $(ACTIVITY_DIR)/ipm_activity.v \
	  --registers $(ACTIVITY_DIR)/registers.tsv --names $(ACTIVITY_DIR)/names.tsv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module ipm_tb -Mdir $(ACTIVITY_DIR)/obj \
	  $(BENCH_MODELS) $(ACTIVITY_BENCH) > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/build.log; exit 1; }
	$(ACTIVITY_DIR)/obj/Vipm_tb $(ACTIVITY_RUN) > $(ACTIVITY_DIR)/workload.log 2>&1 || true
	grep -v -e '^- ' -e '^ACTIVITY ' $(ACTIVITY_DIR)/workload.log | tail -n 6
	$(ACTIVITY_TABLE) --tsv $(ACTIVITY_DIR)/register_groups.tsv --summary $(ACTIVITY_DIR)/summary.txt \
	  $(if $(wildcard $(ACTIVITY_SYNTH)),--synthesized $(ACTIVITY_SYNTH))
	$(ACTIVITY_TABLE) --check-only --wrong-mapping > $(ACTIVITY_DIR)/wrong_mapping.txt; \
	  test $$? -eq 3 || { echo "register_activity: FAIL: the check did not refuse a wrong mapping"; exit 1; }
	grep FAIL $(ACTIVITY_DIR)/wrong_mapping.txt | sed 's/^/wrong mapping: /'
