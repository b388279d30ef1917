# ============================================================================
# ipm.toml : sign-off configuration of the ipm block
# ============================================================================

include = "signoff/ipm.limits.toml"
design  = "design.json"

# aclk is bclk divided by two in the clock tracker, so the two keep one phase.
related_clocks = [["aclk", "bclk"]]

# The back end's folder, which make passes as BACKEND_DIR
[vars]
backend = "build/backend"

[files]
synth = "build/flow/synth.v"
odb   = "$backend/final.odb"
gds   = "$backend/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ipm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipm_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in func mode
# ----------------------------------------------------------------------------
# Idle outside shift mode, they keep 2 ns against their chain's clock.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
driver    = "sg13g2_buf_8"
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_8"
load_ff   = 20

# ----------------------------------------------------------------------------
# Functional ports in shift mode
# ----------------------------------------------------------------------------
# The tester holds them still while it shifts, and they get the scan ports'
# budget of a quarter of the shift period.
[[timing.port]]
name      = "sample_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "turn_marker"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "injection_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "readout_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and the chains are stitched during placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register of the map holds write bits 31 to 24, so the top byte and its strobe are ignored"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of a response is always 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test modes first: in shift mode the reset wrappers pass the ports straight
# through and every domain shifts on scan_clk.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["bclk_rst_n", "aclk_rst_n", "adc_rst_n", "dclk_rst_n"]
reason = "in shift mode the reset ports bypass their synchronizers and are held inactive by the tester"

# AXI4 wants BVALID and RVALID low from the edge after the first one that
# samples the reset low, which the synchronized aclk reset reaches one edge
# late.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["aclk_rst_n"]
to     = ["s_axi_bvalid", "s_axi_rvalid"]
reason = "the AXI response valids are cleared by the port itself and released while the synchronized aclk reset still holds both channels idle, so they hold 0 through the release; no bclk register samples them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["bclk_rst_n", "aclk_rst_n", "adc_rst_n", "dclk_rst_n"]
reason = "each reset port is released through the reset synchronizer of its own domain"

# Synthesis names the Gray write pointer of the sample FIFO after the
# synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_input.u_write_pointer_sync.d"]
reason = "sample FIFO write pointer in Gray code, adc_clk to bclk"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_input.entry_word", "u_sample_input.entry_written"]
reason = "sample FIFO entries, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bclk_reset.stage"]
to     = ["u_sample_input.u_reader_reset_sync.capture"]
reason = "bclk reset state, seen by the write half of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_reset.stage"]
to     = ["u_sample_input.u_writer_reset_sync.capture"]
reason = "adc_clk reset state, seen by the read half of the sample FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.commit_gray", "u_result_fifo.read_gray"]
reason = "result FIFO read pointer in Gray code, dclk to bclk, and commit pointer by records of four words, bclk to dclk, whose value torn for one cycle releases no uncommitted word because the read side issues one word a cycle on an inequality compare"

[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.read_side_up"]
reason = "result FIFO read half out of reset, seen by the write half"

[[crossing]]
scheme = "reset"
from   = ["u_bclk_reset.stage"]
to     = ["u_result_fifo.u_read_reset.stage"]
reason = "a bclk reset clears the result FIFO read half through its dclk reset synchronizer"

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------
# From the clock gating plan (Specification, section 8.6): the estimate
# for the layout's gates and copies on the workload, which lies below 15%
# under release 1.2's 159.82 mW, and release 1.2's cell area.
[[goal]]
figure = "power_mw"
max    = 129.0

[[goal]]
figure = "cell_area_um2"
max    = 1762270
