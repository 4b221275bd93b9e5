# Receiver partition cdm_rx, hardened once and placed four times in cdm_top.
# Limits from the specification. The partition's port budgets are the
# project's own and stand in signoff/cdm_rx.toml.

kind = "block"
kit = "ihp-sg13g2"
cells = 58000                      # ceiling: twice the estimate of 29,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 2.5% per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

# Core clock, 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 37,200 cells with scan flip-flops at 62% utilization
# beside the four SRAMs and their keep-outs
[[goal]]
figure = "die_area_um2"
max = 1770000
