# bse_panel: the specification's limits for one partition (hardened, four instances)
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.7                  # 3% of 0.7 V at 1.25x workload power, shared with the top (1.7%)

[timing]
max_delay_ns = 0.9042

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.9042                 # 1,105.92 MHz

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 5.0                    # 200 MHz scan clock; the partition is timed at it in shift

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]    # hold, setup

[routing]
top_layer = "M6"
top_supply_layer = "M6"
