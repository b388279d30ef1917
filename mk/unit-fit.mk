# ============================================================================
# unit-fit.mk : fit engine unit test against the integer model
# ============================================================================

FIT_BUILD    := $(BUILD)/fit
FIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FIT_RTL      := rtl/ipm_pkg.sv rtl/ipm_clock_gate.sv rtl/ipm_sram_1p64x64.sv rtl/ipm_sram_2p256x32.sv \
                rtl/fit_multiplier.sv rtl/fit_reciprocal.sv rtl/fit_sqrt.sv rtl/fit_cordic.sv \
                rtl/fit_engine.sv
FIT_MODELS   := tests/models/sg13g2_slgcp_1.v $(FIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(FIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(FIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(FIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-fit
unit-fit: $(FIT_BUILD)/fit_vectors.hex
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module fit_engine_tb -Mdir $(FIT_BUILD)/obj \
	  $(FIT_RTL) $(FIT_MODELS) tests/unit/fit/fit_engine_tb.sv
	$(FIT_BUILD)/obj/Vfit_engine_tb +vectors=$(FIT_BUILD)/fit_vectors.hex | tee $(FIT_BUILD)/unit-fit.log
	grep -q "^UNIT-FIT PASS" $(FIT_BUILD)/unit-fit.log
	iverilog -g2012 -DFUNCTIONAL -s fit_engine_tb -o $(FIT_BUILD)/fit_engine_tb.vvp \
	  $(FIT_RTL) $(FIT_MODELS) tests/unit/fit/fit_engine_tb.sv
	vvp -n $(FIT_BUILD)/fit_engine_tb.vvp +vectors=$(FIT_BUILD)/fit_vectors.hex | tee $(FIT_BUILD)/unit-fit-icarus.log
	grep -q "^UNIT-FIT PASS" $(FIT_BUILD)/unit-fit-icarus.log

$(FIT_BUILD)/fit_vectors.hex: tests/unit/fit/make_vectors.py model/fit.py
	mkdir -p $(FIT_BUILD)
	$(PYTHON) tests/unit/fit/make_vectors.py $@
