# ============================================================================
# signoff.mk : full rebuild to GDS and sign-off of ipm
# ============================================================================

.PHONY: signoff

SIGNOFF_DIR := $(BUILD)/signoff/ipm

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS :=

# Every check runs even when an earlier one fails, so that one run lists
# every miss, and the target fails if any of them did.
signoff:
	$(MAKE) finish
	@failed=""; \
	signoff run signoff/ipm.toml -D backend=$(BACKEND_DIR) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in check-floorplan check-clock-trees check-hold-cells check-top-layer fourstate handoff; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) scan-shift SCAN_DB=$(BACKEND_DIR)/final.odb || failed="$$failed scan-shift"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
