# ============================================================================
# bench.mk : reference vectors and the top-level testbench
# ============================================================================

BENCH_DIR    := $(BUILD)/bench
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FILES   = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS    = $(shell $(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | tr ' ' '@')
BENCH_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(wildcard tests/models/*.v)

# Port collisions at the two-port SRAMs, bound into the wrappers so that the
# locked bench stays as it is
BENCH_CHECKS := tests/checks/sram_collision.sv

.PHONY: vectors bench bench-build

# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) model/vectors.py --out tests/cases

# ----------------------------------------------------------------------------
# Build and run every case
# ----------------------------------------------------------------------------
bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module ipm_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_CHECKS)

bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo $$run | tr '@' ' '); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vipm_tb $$arguments +period_ns=8.005 > $(BENCH_DIR)/$$(echo $$run | tr '@=+' '_-_').log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$(echo $$run | tr '@=+' '_-_').log | tail -n 1); \
	  end=$$(date +%s.%N); \
	  printf '%-28s %6.1f s  %s\n' "$$arguments" $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -h '^FIGURE\|SRAM COLLISION' $(BENCH_DIR)/$$(echo $$run | tr '@=+' '_-_').log; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Re-alignment runs
# ----------------------------------------------------------------------------
# The bench instantiates ipm without parameters, so the 54-context build
# compiles a copy of ipm.sv whose CONTEXTS default is 54. Each case file
# names its build's context count, which the bench compares with the
# CONTEXTS register.
WIDE_DIR  := $(BENCH_DIR)/contexts54
WIDE_RTL  := $(WIDE_DIR)/ipm.sv
WIDE_RUNS := marker_phase_54 marker_sweep_54

.PHONY: bench-markers bench-wide-build

bench-wide-build:
	mkdir -p $(WIDE_DIR)
	sed -E 's/^([[:space:]]*parameter int CONTEXTS[[:space:]]*=[[:space:]]*)[0-9]+/\154/' rtl/ipm.sv > $(WIDE_RTL)
	grep -Eq 'parameter int CONTEXTS[[:space:]]*=[[:space:]]*54' $(WIDE_RTL)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module ipm_tb -Mdir $(WIDE_DIR)/obj \
	  $(BENCH_MODELS) $(patsubst rtl/ipm.sv,$(WIDE_RTL),$(BENCH_FILES)) $(BENCH_CHECKS)

bench-markers: bench-build bench-wide-build
	@status=0; \
	for run in marker_sweep $(WIDE_RUNS); do \
	  case " $(WIDE_RUNS) " in *" $$run "*) binary=$(WIDE_DIR)/obj/Vipm_tb ;; *) binary=$(BENCH_DIR)/obj/Vipm_tb ;; esac; \
	  $$binary +test=$$run +period_ns=8.005 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-28s %s\n' "$$run" "$$last"; \
	  grep -h 'Assertion failed' $(BENCH_DIR)/$$run.log; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Slot statistics across re-alignments
# ----------------------------------------------------------------------------
STATISTICS_RUNS := resets_dropped marker_statistics

.PHONY: bench-statistics

bench-statistics: bench-build
	@status=0; \
	for run in $(STATISTICS_RUNS); do \
	  $(BENCH_DIR)/obj/Vipm_tb +test=$$run +period_ns=8.005 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-28s %s\n' "$$run" "$$last"; \
	  grep -h 'SRAM COLLISION' $(BENCH_DIR)/$$run.log; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Number ranges of the fit engine
# ----------------------------------------------------------------------------
FIT_RUNS := fit_range

.PHONY: bench-fit

bench-fit: bench-build
	@status=0; \
	for run in $(FIT_RUNS); do \
	  $(BENCH_DIR)/obj/Vipm_tb +test=$$run +period_ns=8.005 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-28s %s\n' "$$run" "$$last"; \
	  grep -h 'SRAM COLLISION\|BENCH FAIL\|record' $(BENCH_DIR)/$$run.log | head -n 20; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
