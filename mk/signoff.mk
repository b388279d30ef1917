# ============================================================================
# signoff.mk : full rebuild to GDS and sign-off of ipm and ipm_eco1
# ============================================================================

.PHONY: signoff signoff-ipm signoff-eco1 checks-ipm checks-eco1

SIGNOFF_DIR      := $(BUILD)/signoff/ipm
SIGNOFF_ECO1_DIR := $(BUILD)/signoff/ipm_eco1

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS :=

# Threads while runs share the machine: a sign-off, a level's own scripts
# and the ECO stage together stay within 15 cores. The base's own scripts
# keep THREADS, which is part of every stage key, and use about one core.
SIGNOFF_JOBS := 5
CHECK_THREADS := 4

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
# Release 1.1 is built first. Its sign-off and its own scripts then run
# beside the ECO stage, and the ECO's sign-off beside the ECO's own scripts.
# Every check runs even when an earlier one fails, so that one run lists
# every miss, and the target fails if any of them did.
signoff:
	$(MAKE) finish
	@mkdir -p $(BUILD)/signoff; \
	( $(MAKE) signoff-ipm > $(BUILD)/signoff/ipm.log 2>&1; echo $$? > $(BUILD)/signoff/ipm.status ) & \
	( $(MAKE) checks-ipm > $(BUILD)/signoff/checks-ipm.log 2>&1; echo $$? > $(BUILD)/signoff/checks-ipm.status ) & \
	$(MAKE) eco1 eco1-synth eco1-src; eco1=$$?; \
	if [ $$eco1 -eq 0 ]; then \
	  ( $(MAKE) signoff-eco1 > $(BUILD)/signoff/ipm_eco1.log 2>&1; echo $$? > $(BUILD)/signoff/ipm_eco1.status ) & \
	  ( $(MAKE) checks-eco1 > $(BUILD)/signoff/checks-eco1.log 2>&1; echo $$? > $(BUILD)/signoff/checks-eco1.status ) & \
	fi; \
	wait; \
	failed=""; \
	for part in ipm checks-ipm ipm_eco1 checks-eco1; do \
	  [ -f $(BUILD)/signoff/$$part.log ] && tail -n 30 $(BUILD)/signoff/$$part.log; \
	  [ "$$(cat $(BUILD)/signoff/$$part.status 2>/dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	[ $$eco1 -eq 0 ] || failed="$$failed eco1"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed at ipm and ipm_eco1"

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
signoff-ipm:
	signoff run signoff/ipm.toml -D backend=$(BACKEND_DIR) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

checks-ipm:
	@failed=""; \
	for check in check-floorplan check-clock-trees check-hold-cells check-top-layer fourstate handoff; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) scan-shift SCAN_DB=$(BACKEND_DIR)/final.odb || failed="$$failed scan-shift"; \
	if [ -n "$$failed" ]; then echo "checks-ipm: failed:$$failed"; exit 1; fi; \
	echo "checks-ipm: every check passed"

# ----------------------------------------------------------------------------
# Release 1.2, ECO 1
# ----------------------------------------------------------------------------
# The floorplan check reads the placed database, which the ECO shares with
# release 1.1, so it runs once, above. The other scripts read the ECO's own
# database, chain table, patched RTL and folders.
ECO1_CHECK_OPENROAD = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit

signoff-eco1:
	signoff run signoff/ipm_eco1.toml -D backend=$(ECO1_BACKEND) -D base=$(BACKEND_DIR) --out $(SIGNOFF_ECO1_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

checks-eco1:
	@failed=""; \
	for mode in func shift; do for corner in slow typical fast; do \
	  DATABASE=$(ECO1_BACKEND)/final.odb CHECK_MODE=$$mode CHECK_CORNER=$$corner BACKEND_DIR=$(ECO1_BACKEND) \
	    $(ECO1_CHECK_OPENROAD) scripts/clock_trees.tcl > $(ECO1_BACKEND)/clock_trees_$${mode}_$${corner}.log 2>&1 \
	    || failed="$$failed clock-trees-$$mode-$$corner"; \
	  grep '^clock_trees' $(ECO1_BACKEND)/clock_trees_$${mode}_$${corner}.log; \
	done; done; \
	DATABASE=$(ECO1_BACKEND)/final.odb $(ECO1_CHECK_OPENROAD) scripts/hold_cells.tcl || failed="$$failed hold-cells"; \
	DATABASE=$(ECO1_BACKEND)/final.odb GDS=$(ECO1_BACKEND)/final.gds $(ECO1_CHECK_OPENROAD) scripts/check_top_layer.tcl \
	  || failed="$$failed top-layer"; \
	$(MAKE) fourstate FOURSTATE_RTL=$(ECO1_SRC)/rtl VERIF_DIR=$(ECO1_DIR)/verif || failed="$$failed fourstate"; \
	$(MAKE) handoff BACKEND_DIR=$(ECO1_BACKEND) HANDOFF_DIR=$(ECO1_DIR)/handoff THREADS=$(CHECK_THREADS) || failed="$$failed handoff"; \
	$(MAKE) scan-shift SCAN_DB=$(ECO1_BACKEND)/final.odb SCAN_CHAINS=$(ECO1_BACKEND)/stitch_chains.txt \
	  VERIF_DIR=$(ECO1_DIR)/verif || failed="$$failed scan-shift"; \
	if [ -n "$$failed" ]; then echo "checks-eco1: failed:$$failed"; exit 1; fi; \
	echo "checks-eco1: every check passed"
