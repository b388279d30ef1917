# ============================================================================
# eco1.mk : ECO 1 on release 1.1, veto controls and last injection
# ============================================================================

.PHONY: eco1-src

ECO1_DIR  := $(BUILD)/eco1
ECO1_SRC  := $(ECO1_DIR)/src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen rtl, tb and model folders are copied into the build and the
# patches of eco/ are applied to the copies. The copy is remade whenever a
# patch or a frozen file changes.
ECO1_PATCHES   := $(wildcard eco/*.patch)
ECO1_FROZEN     = $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.case)

$(ECO1_SRC)/.applied: $(ECO1_PATCHES) $(ECO1_FROZEN)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco1-src: $(ECO1_SRC)/.applied

# ----------------------------------------------------------------------------
# Resynthesized patched RTL
# ----------------------------------------------------------------------------
# The equivalence check of the ECO's netlist compares it with this netlist.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_RTL   = $(subst build/eco1/src/,$(ECO1_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))

$(ECO1_FLOW)/synth.key: $(ECO1_SRC)/.applied FORCE
	$(call flow_key,$(ECO1_RTL) flow/synth.tcl $(FLOW_TCL) eco/design.json,CONTEXTS=$(CONTEXTS))

$(ECO1_FLOW)/synth.v: $(ECO1_FLOW)/synth.key
	FLOW_DIR=$(ECO1_FLOW) CONTEXTS=$(CONTEXTS) PERIOD_NS=8.005 RTL_FILES="$(ECO1_RTL)" \
	  yosys -q -l $(ECO1_FLOW)/synth.log -c flow/synth.tcl
	@cat $(ECO1_FLOW)/synth_cells.txt

eco1-synth: $(ECO1_FLOW)/synth.v

# ----------------------------------------------------------------------------
# ECO stages on release 1.1's final database
# ----------------------------------------------------------------------------
# The edit stage maps the select logic, adds the cells and flip-flops to the
# routed database and repairs hold in every mode and corner. The route stage
# routes the changed nets, repairs antennas and reports timing against the
# base. The hold rounds and the route, antenna, extraction and report steps
# are those of the post-route timing ECO (flow/eco.tcl), run on ECO 1's own
# folder. The base's setup round is not run: its list of nets short of
# setup room is taken over, because the patch changes none of those nets.
ECO1_BACKEND := $(ECO1_DIR)/backend
ECO1_ROUNDS  := hold:func:fast hold:func:typical hold:func:slow hold:shift:fast hold:shift:typical hold:shift:slow
ECO1_THREADS := 6
ECO1_OPENROAD = openroad -threads $(ECO1_THREADS) -no_init -no_splash -exit
ECO1_RULES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The route step holds every net that the ECO did not change and routes
# only the changed nets (eco/eco1_route.tcl, ECO1_HOLD=1). Where a held
# wire stands in a changed net's way, the router's violations name it, and
# the next attempt releases it: a regular net with its wires, which the
# router may move. Where the last attempt leaves violations, its layout is
# mended (ECO1_MEND=1): spliced as it is, read with every net regular, and
# routed again from those wires, so that the router rips up only round the
# violations. ECO1_HOLD=0 runs the timing ECO's route step (flow/eco.tcl)
# instead, which lets the router reroute the changed nets' neighbours too
# (run r20: 801 nets whose wiring changed, against the goal of 698); it
# also runs where the attempts leave violations and ECO1_MEND is 0.
#
# The held route's attempts: the first stops after 12 passes, by which the
# violations that held wires cause have settled (649 on r20's edited
# database, from 1,834 after the first pass and 710 after the eighth; 37
# on a database placed with ECO1_CLEAN=1, steady from the ninth pass). The
# second, with the named nets released, stood at 10 from its sixth pass in
# that trial, so it stops after 12 passes too, and the mending route
# follows it.
ECO1_FIRST_PASSES := 12
ECO1_PASSES       := 12
ECO1_ATTEMPTS     := 2
ECO1_HOLD         := 1
ECO1_MEND         := 1
ECO1_MEND_PASSES  := 24

# ECO1_CLEAN=1 keeps the new cells and the hold rounds' cells off free
# sites that other nets' Metal1 or Metal2 wires cross (eco/eco1_clean.tcl),
# so that the held route reaches their pins without moving those nets. On
# r20's edited database, placed without it, 613 of the held route's 649
# violations after its first attempt lay over a new cell (run r22).
ECO1_CLEAN        := 1

$(ECO1_BACKEND)/edit.key: $(BACKEND_DIR)/final.gds FORCE
	$(call backend_key,$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/stitch_chains.txt $(BACKEND_DIR)/eco_setup_room.txt \
	  eco/ipm_eco1_patch.sv eco/patch_synth.tcl eco/eco1_edit.tcl eco/eco1_clean.tcl eco/eco1_unblock.tcl flow/eco.tcl \
	  $(BACKEND_COMMON) $(ECO1_RULES),THREADS=$(ECO1_THREADS) ECO=$(ECO1_ROUNDS) CLEAN=$(ECO1_CLEAN))

$(ECO1_BACKEND)/route.key: $(ECO1_BACKEND)/edited.odb FORCE
	$(call backend_key,$< eco/eco1_route.tcl eco/eco1_splice.py flow/eco.tcl $(BACKEND_COMMON) $(ECO1_RULES),THREADS=$(ECO1_THREADS) HOLD=$(ECO1_HOLD):$(ECO1_FIRST_PASSES):$(ECO1_PASSES):$(ECO1_ATTEMPTS) MEND=$(ECO1_MEND):$(ECO1_MEND_PASSES))

$(ECO1_BACKEND)/finish.key: $(ECO1_BACKEND)/eco.odb FORCE
	$(call backend_key,$< flow/finish.tcl flow/stream.py $(BACKEND_COMMON),THREADS=$(THREADS))

# One session for each step, as in the timing ECO. The first failure stops
# the stage with its log's tail and leaves no output database.
define eco1_steps
	eco() { log=$(ECO1_BACKEND)/eco_$$1.log; shift; \
	  env BACKEND_DIR=$(ECO1_BACKEND) "$$@" $(ECO1_OPENROAD) flow/eco.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; }; \
	report() { for check in $(ECO_CHECKS); do \
	  eco report_$$1_$${check%:*}_$${check#*:} ECO_STEP=report ECO_LABEL=$$1 ECO_MODE=$${check%:*} \
	    ECO_CORNER=$${check#*:} ECO_DATABASE=$$2 ECO_SPEF=$(ECO1_BACKEND)/eco_$$1.spef; \
	done; }
endef

$(ECO1_BACKEND)/edited.odb: $(ECO1_BACKEND)/edit.key
	@set -e; $(eco1_steps); \
	rm -f $@ $(ECO1_BACKEND)/eco_*.txt $(ECO1_BACKEND)/eco_*.spef $(ECO1_BACKEND)/eco_*.odb; \
	ECO1_DIR=$(ECO1_BACKEND) yosys -q -l $(ECO1_BACKEND)/patch.log -c eco/patch_synth.tcl; \
	cat $(ECO1_BACKEND)/patch_stat.txt | grep -E 'cells$$'; \
	ECO1_BACKEND=$(ECO1_BACKEND) ECO1_BASE=$(BACKEND_DIR)/final.odb ECO1_PATCH=$(ECO1_BACKEND)/patch.json ECO1_CLEAN=$(ECO1_CLEAN) \
	  BASE_CHAINS=$(BACKEND_DIR)/stitch_chains.txt $(ECO1_OPENROAD) eco/eco1_edit.tcl > $(ECO1_BACKEND)/edit.log 2>&1 \
	  || { tail -20 $(ECO1_BACKEND)/edit.log; exit 1; }; \
	grep '^eco1:' $(ECO1_BACKEND)/edit.log; \
	cp $(BACKEND_DIR)/eco_setup_room.txt $(ECO1_BACKEND)/eco_setup_room.txt; \
	eco extract_before ECO_STEP=extract ECO_DATABASE=$(BACKEND_DIR)/final.odb ECO_SPEF=$(ECO1_BACKEND)/eco_before.spef; \
	report before $(BACKEND_DIR)/final.odb; \
	for round in $(ECO1_ROUNDS); do \
	  name=$$(echo $$round | tr : _); set -- $$(echo $$round | tr : ' '); \
	  eco extract_$$name ECO_STEP=extract ECO_DATABASE=$(ECO1_BACKEND)/eco_input.odb ECO_SPEF=$(ECO1_BACKEND)/eco_input.spef; \
	  eco repair_$$name ECO_STEP=repair ECO_ROUND=$$1 ECO_MODE=$$2 ECO_CORNER=$$3; \
	  mv $(ECO1_BACKEND)/eco_output.odb $(ECO1_BACKEND)/eco_input.odb; \
	  rm $(ECO1_BACKEND)/eco_input.spef; \
	done; \
	ECO1_BACKEND=$(ECO1_BACKEND) $(ECO1_OPENROAD) eco/eco1_unblock.tcl > $(ECO1_BACKEND)/unblock.log 2>&1 \
	  || { tail -20 $(ECO1_BACKEND)/unblock.log; exit 1; }; \
	grep '^eco1 unblock:' $(ECO1_BACKEND)/unblock.log; \
	mv $(ECO1_BACKEND)/eco_input.odb $@

$(ECO1_BACKEND)/eco.odb: $(ECO1_BACKEND)/route.key
	@set -e; $(eco1_steps); \
	rm -f $@ $(ECO1_BACKEND)/eco_route.txt $(ECO1_BACKEND)/eco_antenna.txt $(ECO1_BACKEND)/eco_timing_after_* \
	  $(ECO1_BACKEND)/eco_edited.def $(ECO1_BACKEND)/eco_edited.guide $(ECO1_BACKEND)/eco_scratch.def \
	  $(ECO1_BACKEND)/eco_spliced.def $(ECO1_BACKEND)/eco_held.txt $(ECO1_BACKEND)/eco_named.txt $(ECO1_BACKEND)/eco_route_scratch.txt \
	  $(ECO1_BACKEND)/eco_attempt.def; \
	if [ "$(ECO1_HOLD)" = 1 ]; then \
	  route() { log=$(ECO1_BACKEND)/eco_route_$$1.log; shift; \
	    env ECO1_BACKEND=$(ECO1_BACKEND) "$$@" $(ECO1_OPENROAD) eco/eco1_route.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; }; \
	  route def ECO1_ROUTE_STEP=def; \
	  : > $(ECO1_BACKEND)/eco_release.txt; \
	  passes=$(ECO1_FIRST_PASSES); \
	  for attempt in $$(seq $(ECO1_ATTEMPTS)); do \
	    route scratch_$$attempt ECO1_ROUTE_STEP=scratch ECO1_RELEASE=$(ECO1_BACKEND)/eco_release.txt ECO1_PASSES=$$passes; \
	    grep '^eco1 route:' $(ECO1_BACKEND)/eco_route_scratch_$$attempt.log; \
	    [ -s $(ECO1_BACKEND)/eco_named.txt ] || break; \
	    cat $(ECO1_BACKEND)/eco_named.txt >> $(ECO1_BACKEND)/eco_release.txt; \
	    passes=$(ECO1_PASSES); \
	  done; \
	fi; \
	if [ -f $(ECO1_BACKEND)/eco_scratch.def ]; then \
	  $(PYTHON) eco/eco1_splice.py $(ECO1_BACKEND)/eco_edited.def $(ECO1_BACKEND)/eco_scratch.def \
	    $(ECO1_BACKEND)/eco_held.txt $(ECO1_BACKEND)/eco_spliced.def; \
	  route read ECO1_ROUTE_STEP=read; \
	  rm $(ECO1_BACKEND)/eco_edited.def $(ECO1_BACKEND)/eco_scratch.def $(ECO1_BACKEND)/eco_spliced.def $(ECO1_BACKEND)/eco_edited.guide; \
	elif [ "$(ECO1_HOLD)" = 1 ] && [ "$(ECO1_MEND)" = 1 ]; then \
	  echo "eco1 route: violations left after $(ECO1_ATTEMPTS) attempts; the last attempt's layout is mended with every net regular"; \
	  $(PYTHON) eco/eco1_splice.py $(ECO1_BACKEND)/eco_edited.def $(ECO1_BACKEND)/eco_attempt.def \
	    $(ECO1_BACKEND)/eco_held.txt $(ECO1_BACKEND)/eco_spliced.def; \
	  route read ECO1_ROUTE_STEP=read ECO1_MEND=1 ECO1_PASSES=$(ECO1_MEND_PASSES); \
	  grep '^eco1 route:' $(ECO1_BACKEND)/eco_route_read.log; \
	  rm $(ECO1_BACKEND)/eco_edited.def $(ECO1_BACKEND)/eco_attempt.def $(ECO1_BACKEND)/eco_spliced.def $(ECO1_BACKEND)/eco_edited.guide; \
	else \
	  [ "$(ECO1_HOLD)" != 1 ] || echo "eco1 route: violations left after $(ECO1_ATTEMPTS) attempts; the timing ECO's route step routes the changed nets, its neighbours not held"; \
	  cp $(ECO1_BACKEND)/edited.odb $(ECO1_BACKEND)/eco_input.odb; \
	  eco route ECO_STEP=route; \
	  rm -f $(ECO1_BACKEND)/eco_input.odb $(ECO1_BACKEND)/eco_edited.def $(ECO1_BACKEND)/eco_edited.guide $(ECO1_BACKEND)/eco_attempt.def; \
	fi; \
	eco antenna ECO_STEP=antenna; \
	eco extract_after ECO_STEP=extract ECO_DATABASE=$@ ECO_SPEF=$(ECO1_BACKEND)/eco_after.spef; \
	report after $@; \
	eco summary ECO_STEP=summary "ECO_ROUNDS=$(ECO1_ROUNDS)"; \
	cat $(ECO1_BACKEND)/eco_summary.txt || { rm -f $@; exit 1; }

$(ECO1_BACKEND)/final.gds: $(ECO1_BACKEND)/finish.key
	BACKEND_DIR=$(ECO1_BACKEND) \
	  $(BACKEND_OPENROAD) flow/finish.tcl > $(ECO1_BACKEND)/finish.log 2>&1 || { tail -20 $(ECO1_BACKEND)/finish.log; exit 1; }
	BACKEND_DIR=$(ECO1_BACKEND) $(PYTHON_EXE) flow/stream.py > $(ECO1_BACKEND)/stream.log 2>&1 || { tail -20 $(ECO1_BACKEND)/stream.log; exit 1; }

.PHONY: eco1-synth eco1-edit eco1-route eco1
eco1-edit: $(ECO1_BACKEND)/edited.odb
eco1-route: $(ECO1_BACKEND)/eco.odb
eco1: $(ECO1_BACKEND)/final.gds
