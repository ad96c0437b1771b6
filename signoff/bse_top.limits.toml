# bse_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 1.7                  # 3% of 0.7 V at 1.25x workload power, shared with a partition (0.7%)

[timing]
max_delay_ns = 0.9042

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.9042                 # 1,105.92 MHz

[[timing.clock]]
name = ["lite_clk"]
modes = ["func", "bist"]
period_ns = 1.8084                 # AXI4-Lite, core_clk divided by two

[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func", "bist"]
period_ns = 1.8084                 # lite_clk forwarded on its output port

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 5.0                    # 200 MHz from the scan_clk pin; the phase counter runs on it in every mode

[[timing.clock]]
name = ["scan_ph*"]
modes = ["shift"]
period_ns = 25.0                   # five shift phases, one scan_clk cycle each

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]    # hold, setup

# Port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["dl_in_*", "dl_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained search workload: worst snapshot latency, last ingest beat to last result beat
# (2,400 cycles at FINE_MULTS = 4, the built size; the specification's 1,400 is for 8)
[[goal]]
figure = "bench_cycles"
max = 2400
