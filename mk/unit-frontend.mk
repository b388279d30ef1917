# ============================================================================
# unit-frontend.mk : front-end unit tests under Verilator
# ============================================================================

FRONT_BUILD   := $(BUILD)/front/unit
FRONT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONT_TESTS   := tests/unit/frontend
FRONT_VFLAGS  := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(THREADS)
FRONT_PKG     := rtl/ipm_pkg.sv rtl/fe_pkg.sv
FRONT_GATE    := rtl/ipm_clock_gate.sv tests/models/sg13g2_slgcp_1.v
FRONT_UNITS   := rtl/timebase.sv rtl/sample_input.sv rtl/slot_estimator.sv rtl/phase_divider.sv \
                 rtl/context_table.sv rtl/injection_detector.sv
FRONT_MEMORY  := rtl/ipm_sram_2p512x32.sv $(FRONT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(FRONT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FRONT_CHAIN   := $(FRONT_PKG) $(FRONT_GATE) $(FRONT_MEMORY) $(FRONT_UNITS) $(FRONT_TESTS)/frontend_chain.sv
FRONT_LATE    := $(FRONT_TESTS)/ipm_sync_late.sv

.PHONY: unit-frontend
unit-frontend:
	@mkdir -p $(FRONT_BUILD)
	$(PYTHON) $(FRONT_TESTS)/vectors.py $(FRONT_BUILD)
	verilator $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/arithmetic --top-module tb_arithmetic \
	  $(FRONT_PKG) $(FRONT_GATE) rtl/slot_estimator.sv rtl/phase_divider.sv $(FRONT_TESTS)/tb_arithmetic.sv
	verilator $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/timebase --top-module tb_timebase \
	  $(FRONT_PKG) rtl/timebase.sv $(FRONT_TESTS)/tb_timebase.sv
	verilator $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/fifo --top-module tb_sample_input \
	  rtl/ipm_pkg.sv rtl/ipm_sync.sv $(FRONT_GATE) rtl/sample_input.sv $(FRONT_TESTS)/tb_sample_input.sv
	verilator $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/fifo_late --top-module tb_sample_input \
	  rtl/ipm_pkg.sv $(FRONT_LATE) $(FRONT_GATE) rtl/sample_input.sv $(FRONT_TESTS)/tb_sample_input.sv
	verilator $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/chain --top-module tb_frontend \
	  rtl/ipm_sync.sv $(FRONT_CHAIN) $(FRONT_TESTS)/tb_frontend.sv
	verilator $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/chain_late --top-module tb_frontend \
	  $(FRONT_LATE) $(FRONT_CHAIN) $(FRONT_TESTS)/tb_frontend.sv
	$(FRONT_BUILD)/arithmetic/Vtb_arithmetic +vectors=$(FRONT_BUILD) | grep -q "UNIT PASS arithmetic"
	$(FRONT_BUILD)/timebase/Vtb_timebase | grep -q "UNIT PASS timebase"
	$(FRONT_BUILD)/fifo/Vtb_sample_input | grep -q "UNIT PASS sample_input"
	$(FRONT_BUILD)/fifo_late/Vtb_sample_input | grep -q "UNIT PASS sample_input"
	for phase in 0.3 3.0 6.0 7.6 7.95; do \
	  $(FRONT_BUILD)/chain/Vtb_frontend +vectors=$(FRONT_BUILD) +phase=$$phase | grep -q "UNIT PASS frontend" || exit 1; \
	  $(FRONT_BUILD)/chain_late/Vtb_frontend +vectors=$(FRONT_BUILD) +phase=$$phase | grep -q "UNIT PASS frontend" || exit 1; \
	done
	$(FRONT_BUILD)/chain_late/Vtb_frontend +vectors=$(FRONT_BUILD)/gate +phase=7.7 | grep -q "UNIT PASS frontend"
	@echo "unit-frontend: PASS"
