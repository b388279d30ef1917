# Veneer-IPM injection phase monitor: the specification's limits
kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 instances

# Corners: the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C

[limits]
ir_drop_pct = 3                    # static IR drop per rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # block grid; TopMetal2 belongs to the chip

# Clocks, functional mode
[[timing.clock]]
name = "bclk"
modes = ["func"]
period_ns = 8.005                  # 124.92 MHz, RF/4
uncertainty_ns = [0.05, 0.241]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 8.005                  # 124.92 MHz, forwarded by the front-end
uncertainty_ns = [0.05, 0.241]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 16.010                 # 62.46 MHz, bclk divided by two
uncertainty_ns = [0.05, 0.481]

[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, readout serializer
uncertainty_ns = [0.05, 0.300]

# Clock, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz test clock through all four trees
uncertainty_ns = [0.05, 1.200]

# Port budgets, functional mode
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.2]              # sample bus on the forwarded adc_clk
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "turn_marker"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "injection_*"
modes = ["func"]
input_ns = [0.0, 4.4]              # injection_trigger
output_ns = [0.0, 4.0]             # injection_veto
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.2]              # against aclk
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Port budgets, scan shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]             # a quarter of the shift period
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Drivers and loads of every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 20

# Throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_slots_per_turn"                # fewest slots estimated in one turn
min = 330

[[goal]]
figure = "bench_context_updates_pct"           # updates made of updates due, all allocated contexts
min = 100

[[goal]]
figure = "bench_max_veto_latency_cycles"       # sample-bus input register to injection_veto
max = 11

[[goal]]
figure = "bench_max_result_latency_turns"      # window close to the record's last word out
max = 2

# Outline fixed at RTL freeze: 53% starting utilization over the L gives a
# 2,177.28 um square bounding box with a 1,088.64 um notch at the north-east
[[goal]]
figure = "die_area_um2"                        # bounding box of the L
max = 4740549
