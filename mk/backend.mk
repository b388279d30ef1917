# ============================================================================
# backend.mk : scan, clock trees, hold, routing and views of ipm
# ============================================================================

.PHONY: stitch cts route eco finish backend check-clock-trees check-hold-cells check-top-layer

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
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(1); echo '$(2)'; } > $$new; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new
endef

BACKEND_COMMON := flow/settings.tcl constraints/ipm_func.sdc constraints/ipm_shift.sdc

$(BACKEND_DIR)/stitch.key: $(FLOW_DIR)/place.odb FORCE
	$(call backend_key,$< flow/stitch.tcl $(BACKEND_COMMON),THREADS=$(THREADS))

$(BACKEND_DIR)/cts.key: $(BACKEND_DIR)/stitch.odb FORCE
	$(call backend_key,$< flow/cts.tcl flow/balance.tcl flow/hold.tcl $(BACKEND_COMMON),THREADS=$(THREADS) HOLD=$(HOLD_ROUNDS))

$(BACKEND_DIR)/route.key: $(BACKEND_DIR)/cts.odb FORCE
	$(call backend_key,$< flow/route.tcl $(BACKEND_COMMON),THREADS=$(ROUTE_THREADS))

$(BACKEND_DIR)/finish.key: $(BACKEND_DIR)/eco.odb FORCE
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
# ECO on the routed database
# ----------------------------------------------------------------------------
# One session for each extraction, repair round and report. The first failure
# stops the stage with its log's tail and leaves no eco.odb. The stage lies
# between route and finish from run r14 on (see the run records).
ECO_ROUNDS  := clock:func:typical clock:func:slow clock:shift:slow setup:func:slow hold:func:fast hold:func:typical hold:func:slow hold:shift:fast hold:shift:typical hold:shift:slow
ECO_CHECKS  := func:slow func:typical func:fast shift:slow shift:typical shift:fast
# The stage reroutes a few hundred nets, so six threads serve, and like the
# route stage its result depends on the count.
ECO_THREADS := 6
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_init -no_splash -exit

$(BACKEND_DIR)/eco.key: $(BACKEND_DIR)/route.odb FORCE
	$(call backend_key,$< flow/eco.tcl $(BACKEND_COMMON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules,THREADS=$(ECO_THREADS) ECO=$(ECO_ROUNDS))

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.key
	@set -e; \
	eco() { log=$(BACKEND_DIR)/eco_$$1.log; shift; \
	  env BACKEND_DIR=$(BACKEND_DIR) "$$@" $(ECO_OPENROAD) flow/eco.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $(BACKEND_DIR)/eco.odb; exit 1; }; }; \
	report() { for check in $(ECO_CHECKS); do \
	  eco report_$$1_$${check%:*}_$${check#*:} ECO_STEP=report ECO_LABEL=$$1 ECO_MODE=$${check%:*} \
	    ECO_CORNER=$${check#*:} ECO_DATABASE=$(BACKEND_DIR)/$$2 ECO_SPEF=$(BACKEND_DIR)/eco_$$1.spef; \
	done; }; \
	rm -f $(BACKEND_DIR)/eco.odb $(BACKEND_DIR)/eco_*.txt $(BACKEND_DIR)/eco_*.spef; \
	eco extract_before ECO_STEP=extract ECO_DATABASE=$(BACKEND_DIR)/route.odb ECO_SPEF=$(BACKEND_DIR)/eco_before.spef; \
	report before route.odb; \
	cp $(BACKEND_DIR)/route.odb $(BACKEND_DIR)/eco_input.odb; \
	cp $(BACKEND_DIR)/eco_before.spef $(BACKEND_DIR)/eco_input.spef; \
	for round in $(ECO_ROUNDS); do \
	  name=$$(echo $$round | tr : _); set -- $$(echo $$round | tr : ' '); \
	  [ -f $(BACKEND_DIR)/eco_input.spef ] || eco extract_$$name ECO_STEP=extract \
	    ECO_DATABASE=$(BACKEND_DIR)/eco_input.odb ECO_SPEF=$(BACKEND_DIR)/eco_input.spef; \
	  eco repair_$$name ECO_STEP=repair ECO_ROUND=$$1 ECO_MODE=$$2 ECO_CORNER=$$3; \
	  mv $(BACKEND_DIR)/eco_output.odb $(BACKEND_DIR)/eco_input.odb; \
	  rm $(BACKEND_DIR)/eco_input.spef; \
	done; \
	eco route ECO_STEP=route; \
	eco antenna ECO_STEP=antenna; \
	eco extract_after ECO_STEP=extract ECO_DATABASE=$(BACKEND_DIR)/eco.odb ECO_SPEF=$(BACKEND_DIR)/eco_after.spef; \
	report after eco.odb; \
	eco summary ECO_STEP=summary "ECO_ROUNDS=$(ECO_ROUNDS)"; \
	cat $(BACKEND_DIR)/eco_summary.txt

eco: $(BACKEND_DIR)/eco.odb

# ----------------------------------------------------------------------------
# Checks on the routed design
# ----------------------------------------------------------------------------
check-clock-trees: $(BACKEND_DIR)/final.gds
	@for mode in func shift; do for corner in slow typical fast; do \
	  DATABASE=$(BACKEND_DIR)/final.odb CHECK_MODE=$$mode CHECK_CORNER=$$corner BACKEND_DIR=$(BACKEND_DIR) \
	    $(BACKEND_OPENROAD) scripts/clock_trees.tcl > $(BACKEND_DIR)/clock_trees_$${mode}_$${corner}.log 2>&1; \
	  status=$$?; grep '^clock_trees' $(BACKEND_DIR)/clock_trees_$${mode}_$${corner}.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; [ -z "$$failed" ]

check-hold-cells: $(BACKEND_DIR)/final.gds
	DATABASE=$(BACKEND_DIR)/final.odb $(BACKEND_OPENROAD) scripts/hold_cells.tcl

check-top-layer: $(BACKEND_DIR)/final.gds
	DATABASE=$(BACKEND_DIR)/final.odb GDS=$< $(BACKEND_OPENROAD) scripts/check_top_layer.tcl
