# ============================================================================
# backend.mk : scan, clock trees, hold, routing and views of ipm
# ============================================================================

.PHONY: stitch cts route finish backend check-clock-trees check-hold-cells check-top-layer

BACKEND_DIR     := $(BUILD)/backend
BACKEND_OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit

# Hold repair runs once for each mode and corner, fast corner first, since
# it needs the most cells and the later rounds then add few.
HOLD_ROUNDS := func:fast func:typical func:slow shift:fast shift:typical shift:slow

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# As in the front of the flow, a key holds the checksums of a stage's inputs
# and settings and is rewritten only when they change. The thread count is
# part of every key because the router's result depends on it.
define backend_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

BACKEND_COMMON := flow/settings.tcl constraints/ipm_func.sdc constraints/ipm_shift.sdc

$(BACKEND_DIR)/stitch.key: $(FLOW_DIR)/place.odb FORCE
	$(call backend_key,$< flow/stitch.tcl $(BACKEND_COMMON),THREADS=$(THREADS))

$(BACKEND_DIR)/cts.key: $(BACKEND_DIR)/stitch.odb FORCE
	$(call backend_key,$< flow/cts.tcl flow/balance.tcl flow/hold.tcl $(BACKEND_COMMON),THREADS=$(THREADS) HOLD=$(HOLD_ROUNDS))

$(BACKEND_DIR)/route.key: $(BACKEND_DIR)/cts.odb FORCE
	$(call backend_key,$< flow/route.tcl $(BACKEND_COMMON),THREADS=$(ROUTE_THREADS))

$(BACKEND_DIR)/finish.key: $(BACKEND_DIR)/route.odb FORCE
	$(call backend_key,$< flow/finish.tcl flow/stream.py $(BACKEND_COMMON),THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BACKEND_DIR)/stitch.odb: $(BACKEND_DIR)/stitch.key
	BACKEND_DIR=$(BACKEND_DIR) PLACE_DB=$(FLOW_DIR)/place.odb \
	  $(BACKEND_OPENROAD) flow/stitch.tcl > $(BACKEND_DIR)/stitch.log 2>&1 || { tail -20 $(BACKEND_DIR)/stitch.log; exit 1; }
	@cat $(BACKEND_DIR)/stitch_chains.txt

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.key
	BACKEND_DIR=$(BACKEND_DIR) \
	  $(BACKEND_OPENROAD) flow/cts.tcl > $(BACKEND_DIR)/cts.log 2>&1 || { tail -20 $(BACKEND_DIR)/cts.log; exit 1; }
	BACKEND_DIR=$(BACKEND_DIR) \
	  $(BACKEND_OPENROAD) flow/balance.tcl > $(BACKEND_DIR)/balance.log 2>&1 || { tail -20 $(BACKEND_DIR)/balance.log; exit 1; }
	cp $(BACKEND_DIR)/balance.odb $(BACKEND_DIR)/hold_input.odb
	for round in $(HOLD_ROUNDS); do \
	  BACKEND_DIR=$(BACKEND_DIR) HOLD_MODE=$${round%%:*} HOLD_CORNER=$${round##*:} \
	    $(BACKEND_OPENROAD) flow/hold.tcl > $(BACKEND_DIR)/hold_$${round%%:*}_$${round##*:}.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/hold_$${round%%:*}_$${round##*:}.log; exit 1; }; \
	  mv $(BACKEND_DIR)/hold_output.odb $(BACKEND_DIR)/hold_input.odb; \
	done
	mv $(BACKEND_DIR)/hold_input.odb $@
	@cat $(BACKEND_DIR)/cts_sram_clocks.txt $(BACKEND_DIR)/balance.txt

# Detailed routing is most of the run, so the route stage takes more threads
# than the others. Its result, like every stage's, depends on the count.
$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.key
	BACKEND_DIR=$(BACKEND_DIR) \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/route.tcl > $(BACKEND_DIR)/route.log 2>&1 || { tail -20 $(BACKEND_DIR)/route.log; exit 1; }
	@cat $(BACKEND_DIR)/route_summary.txt

$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/finish.key
	BACKEND_DIR=$(BACKEND_DIR) \
	  $(BACKEND_OPENROAD) flow/finish.tcl > $(BACKEND_DIR)/finish.log 2>&1 || { tail -20 $(BACKEND_DIR)/finish.log; exit 1; }
	BACKEND_DIR=$(BACKEND_DIR) $(PYTHON_EXE) flow/stream.py > $(BACKEND_DIR)/stream.log 2>&1 || { tail -20 $(BACKEND_DIR)/stream.log; exit 1; }

stitch: $(BACKEND_DIR)/stitch.odb
cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
finish: $(BACKEND_DIR)/final.gds
backend: finish

# ----------------------------------------------------------------------------
# Checks on the routed design
# ----------------------------------------------------------------------------
check-clock-trees: $(BACKEND_DIR)/route.odb
	@for mode in func shift; do for corner in slow typical fast; do \
	  DATABASE=$< CHECK_MODE=$$mode CHECK_CORNER=$$corner BACKEND_DIR=$(BACKEND_DIR) \
	    $(BACKEND_OPENROAD) scripts/clock_trees.tcl > $(BACKEND_DIR)/clock_trees_$${mode}_$${corner}.log 2>&1; \
	  status=$$?; grep '^clock_trees' $(BACKEND_DIR)/clock_trees_$${mode}_$${corner}.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; [ -z "$$failed" ]

check-hold-cells: $(BACKEND_DIR)/route.odb
	DATABASE=$< $(BACKEND_OPENROAD) scripts/hold_cells.tcl

check-top-layer: $(BACKEND_DIR)/final.gds
	DATABASE=$(BACKEND_DIR)/final.odb GDS=$< $(BACKEND_OPENROAD) scripts/check_top_layer.tcl
