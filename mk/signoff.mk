# ============================================================================
# signoff.mk : full rebuild to GDS and sign-off of ipm
# ============================================================================

.PHONY: signoff signoff-ipm checks-ipm

SIGNOFF_DIR      := $(BUILD)/signoff/ipm

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS :=

# Threads while sign-off and the project's own scripts share the machine.
# The own scripts keep THREADS, which is part of every stage key, and use
# about one core.
SIGNOFF_JOBS := 5

# ----------------------------------------------------------------------------
# The whole run
# ----------------------------------------------------------------------------
# The final database is built first. Sign-off and the project's own scripts
# then run side by side. Every check runs even when an earlier one fails, so
# that one run lists every miss, and the target fails if any of them did.
signoff:
	$(MAKE) finish
	@mkdir -p $(BUILD)/signoff; \
	( $(MAKE) signoff-ipm > $(BUILD)/signoff/ipm.log 2>&1; echo $$? > $(BUILD)/signoff/ipm.status ) & \
	( $(MAKE) checks-ipm > $(BUILD)/signoff/checks-ipm.log 2>&1; echo $$? > $(BUILD)/signoff/checks-ipm.status ) & \
	wait; \
	failed=""; \
	for part in ipm checks-ipm; do \
	  [ -f $(BUILD)/signoff/$$part.log ] && tail -n 30 $(BUILD)/signoff/$$part.log; \
	  [ "$$(cat $(BUILD)/signoff/$$part.status 2>/dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed at ipm"

# ----------------------------------------------------------------------------
# Sign-off and the project's own scripts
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
