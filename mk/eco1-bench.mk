# ============================================================================
# eco1-bench.mk : ECO 1 reference vectors and testbench runs
# ============================================================================

# eco1.mk is read after this file, so the patched tree is named here again.
# eco/design.json names it under build/, which moves with BUILD.
ECO1_BENCH_SRC   := $(BUILD)/eco1/src
ECO1_BENCH_DIR   := $(BUILD)/eco1/bench
ECO1_BENCH_RUNS  := veto_controls last_injection
ECO1_BENCH_FILES  = $(subst build/eco1/src/,$(ECO1_BENCH_SRC)/,$(shell $(PYTHON) -c "import json; d = json.load(open('eco/design.json')); print(' '.join(d['files'] + d['bench']['files']))"))
ECO1_BENCH_ARGS   = $(shell $(PYTHON) -c "import json; print('\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))" | tr ' ' '@')

.PHONY: eco1-vectors eco1-bench eco1-bench-build

# ----------------------------------------------------------------------------
# Expected results of the release 1.2 runs
# ----------------------------------------------------------------------------
eco1-vectors: $(ECO1_BENCH_SRC)/.applied
	$(PYTHON) $(ECO1_BENCH_SRC)/model/vectors.py --out eco/cases $(ECO1_BENCH_RUNS)

# ----------------------------------------------------------------------------
# Build and run every case on the patched sources
# ----------------------------------------------------------------------------
eco1-bench-build: $(ECO1_BENCH_SRC)/.applied
	mkdir -p $(ECO1_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module ipm_tb -Mdir $(ECO1_BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(ECO1_BENCH_FILES)

eco1-bench: eco1-bench-build
	@status=0; \
	for run in $(ECO1_BENCH_ARGS); do \
	  arguments=$$(echo $$run | tr '@' ' '); \
	  log=$(ECO1_BENCH_DIR)/$$(echo $$run | tr '@=+/' '_-__').log; \
	  start=$$(date +%s.%N); \
	  $(ECO1_BENCH_DIR)/obj/Vipm_tb $$arguments +period_ns=8.005 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-44s %6.1f s  %s\n' "$$arguments" $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -h '^FIGURE' $$log; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  if grep -q 'BENCH FAIL\|%Error' $$log; then status=1; fi; \
	done; \
	exit $$status
