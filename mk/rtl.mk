# ============================================================================
# rtl.mk : RTL lint and infrastructure unit tests
# ============================================================================

.PHONY: lint unit-infra

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  := $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS  := tests/models/sg13g2_mux2_2.v tests/models/sg13g2_slgcp_1.v
RTL_FILES     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# The waivers cover the kit's models, the packages' spare constants, the
# early reset outputs left open, and the AXI write bits and scan inputs that
# no RTL register reads. The fit engine's packed state and function
# variables carry bits that no stage reads. A FIFO side's internal reset is
# also sampled by the other side's synchroniser, because each FIFO is reset
# as a unit. The aclk reset port also clears the two AXI response valids
# directly. At 32 contexts a six-bit context number indexes 32 entries, and
# every such access is guarded by a range check. An array whose entries each
# load on a gated clock of their own is driven from several clocking blocks,
# which only slows the simulation.
$(BUILD)/infra/lint.vlt: mk/rtl.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' \
	  'lint_off -file "*/sg13g2_sram/verilog/*"' \
	  'lint_off -rule DECLFILENAME -file "*tests/models/*"' \
	  'lint_off -rule UNUSEDPARAM -file "*rtl/*_pkg.sv"' \
	  'lint_off -rule PINCONNECTEMPTY' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_registers.sv" -match "*s_axi_w*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/ipm.sv" -match "*scan_in*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/fit_*.sv" -match "Bits of *"' \
	  'lint_off -rule SYNCASYNCNET -file "*rtl/ipm.sv" -match "*_rst_sync_n*"' \
	  'lint_off -rule SYNCASYNCNET -file "*rtl/ipm.sv" -match "* ?aclk_rst_n?"' \
	  'lint_off -rule WIDTHTRUNC -file "*rtl/context_table.sv" -match "Bit extraction of *"' \
	  'lint_off -rule MULTIDRIVEN -file "*rtl/context_table.sv"' \
	  'lint_off -rule MULTIDRIVEN -file "*rtl/slot_estimator.sv"' \
	  'lint_off -rule MULTIDRIVEN -file "*rtl/result_fifo.sv"' \
	  'lint_off -rule MULTIDRIVEN -file "*rtl/sample_input.sv"' > $@

lint: $(BUILD)/infra/lint.vlt
	verilator --lint-only -Wall -DFUNCTIONAL --top-module ipm \
	  $(BUILD)/infra/lint.vlt $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS)
	@echo "LINT PASS ipm"

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

UNIT_INFRA_FLAGS := --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique

UNIT_FIFO_FILES  := rtl/ipm_pkg.sv rtl/ipm_sync.sv rtl/ipm_reset_sync.sv \
                    rtl/ipm_clock_gate.sv tests/models/sg13g2_slgcp_1.v \
                    rtl/ipm_sram_2p256x32.sv rtl/result_fifo.sv rtl/readout.sv \
                    $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    tests/checks/sram_collision.sv tests/unit/infra/fifo_tb.sv

UNIT_AXI_FILES   := rtl/ipm_pkg.sv rtl/fe_pkg.sv rtl/ipm_reset_sync.sv rtl/ipm_clock_gate.sv rtl/axi_registers.sv \
                    tests/models/sg13g2_slgcp_1.v tests/unit/infra/axi_tb.sv

# The aclk reset test drives the block at its ports, so it needs every file.
UNIT_RESET_FILES  = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) tests/checks/sram_collision.sv \
                    tests/unit/infra/axi_reset_tb.sv

# Every run starts from random flip-flop and memory contents.
UNIT_INFRA_SEEDS := 1 2 3

unit-infra:
	mkdir -p $(BUILD)/infra
	verilator $(UNIT_INFRA_FLAGS) --top-module fifo_tb -Mdir $(BUILD)/infra/fifo $(UNIT_FIFO_FILES)
	verilator $(UNIT_INFRA_FLAGS) --top-module axi_tb -Mdir $(BUILD)/infra/axi $(UNIT_AXI_FILES)
	verilator $(UNIT_INFRA_FLAGS) --top-module axi_reset_tb -Mdir $(BUILD)/infra/axi_reset $(UNIT_RESET_FILES)
	for seed in $(UNIT_INFRA_SEEDS); do \
	  $(BUILD)/infra/fifo/Vfifo_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/infra/fifo_$$seed.log 2>&1; \
	  grep '^UNIT PASS result_fifo' $(BUILD)/infra/fifo_$$seed.log || { tail -n 5 $(BUILD)/infra/fifo_$$seed.log; exit 1; }; \
	  $(BUILD)/infra/axi/Vaxi_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/infra/axi_$$seed.log 2>&1; \
	  grep '^UNIT PASS axi_registers' $(BUILD)/infra/axi_$$seed.log || { tail -n 5 $(BUILD)/infra/axi_$$seed.log; exit 1; }; \
	  $(BUILD)/infra/axi_reset/Vaxi_reset_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/infra/axi_reset_$$seed.log 2>&1; \
	  grep '^UNIT PASS axi_reset' $(BUILD)/infra/axi_reset_$$seed.log || { grep 'UNIT FAIL\|SRAM COLLISION' $(BUILD)/infra/axi_reset_$$seed.log; exit 1; }; \
	done
