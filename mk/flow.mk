# ============================================================================
# flow.mk : synthesis, floorplan and placement of ipm
# ============================================================================

.PHONY: synth floorplan scan grid place flow early check-floorplan FORCE


FLOW_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_TCL    := flow/settings.tcl
OPENROAD    := openroad -threads $(THREADS) -no_init -no_splash -exit

# Cell area that sizes the outline. Empty means the synthesized netlist's own.
# From release 2.0 the clock gates make the netlist smaller, while the block
# keeps release 1.2's outline and pins, so the outline is sized from the area
# of the RTL frozen for release 1.1 (Specification, section 7.1).
FLOORPLAN_CELL_AREA ?= 1233381

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# Each stage depends on a key file that holds the checksums of its inputs and
# its settings. The key is rewritten only when that content changes, so a
# stage reruns on a real change and never on a fresh timestamp alone.
define flow_key
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(1); echo '$(2)'; } > $$new; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new
endef

$(FLOW_DIR)/synth.key: FORCE
	$(call flow_key,$(FLOW_RTL) flow/synth.tcl $(FLOW_TCL) design.json,CONTEXTS=$(CONTEXTS))

$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth.v FORCE
	$(call flow_key,$< flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_TCL),CELL_AREA=$(FLOORPLAN_CELL_AREA))

$(FLOW_DIR)/scan.key: $(FLOW_DIR)/floorplan.odb FORCE
	$(call flow_key,$< flow/scan.tcl $(FLOW_TCL),)

$(FLOW_DIR)/grid.key: $(FLOW_DIR)/scan.odb FORCE
	$(call flow_key,$< flow/grid.tcl $(FLOW_TCL),)

$(FLOW_DIR)/place.key: $(FLOW_DIR)/grid.odb FORCE
	$(call flow_key,$< flow/place.tcl flow/macro_pins.tcl $(FLOW_TCL) constraints/ipm_func.sdc,THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.key
	FLOW_DIR=$(FLOW_DIR) CONTEXTS=$(CONTEXTS) PERIOD_NS=8.005 RTL_FILES="$(FLOW_RTL)" \
	  yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/synth_cells.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	FLOW_DIR=$(FLOW_DIR) CELL_AREA_UM2=$(FLOORPLAN_CELL_AREA) \
	  $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@cat $(FLOW_DIR)/outline.txt

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.key
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }
	@grep '^scan:' $(FLOW_DIR)/scan.log

$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/grid.key
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/grid.tcl > $(FLOW_DIR)/grid.log 2>&1 || { tail -20 $(FLOW_DIR)/grid.log; exit 1; }

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@cat $(FLOW_DIR)/place_summary.txt

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
grid: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place.odb
flow: place

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
early: $(FLOW_DIR)/place.odb
	signoff run signoff/ipm.toml --early $< --out $(BUILD)/signoff/ipm.early -j $(THREADS)

check-floorplan: $(FLOW_DIR)/place.odb
	FLOW_DIR=$(FLOW_DIR) DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl
