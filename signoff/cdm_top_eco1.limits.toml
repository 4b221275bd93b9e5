# Top level cdm_top after ECO 1, with the four cdm_rx partitions as hardened
# blocks. The limits of the top, from the specification.

kind = "block"
kit = "ihp-sg13g2"
cells = 40000                      # ceiling: twice the estimate of 20,000 cells

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% per rail

[routing]
top_layer = "TopMetal1"            # signals up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 is the chip grid

# Core clock, 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# Fabric clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz, on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Range spectra from the adjacent range-FFT block
[[timing.port]]
name = ["sp*"]
modes = ["func"]
input_ns = [0.0, 2.7]

# Sequencer strobes
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Output stream and its ready, to the host serial interface across the die
[[timing.port]]
name = ["os_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20

# AHB-Lite slave and interrupt, fabric clock
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
optional = true                    # AHB-Lite inputs that the slave does not read may be left out

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_target_cycles"          # longest interval between target completions on a lane
max = 288

[[goal]]
figure = "bench_targets_per_chirp"      # targets finished per 2,662-cycle chirp per partition
min = 16

[[goal]]
figure = "bench_lane_targets_per_chirp" # the same for the slowest lane
min = 8

# Correction loop, longest over every run
[[goal]]
figure = "bench_max_loop_cycles"        # last first-pass bin out to new slope in all four rotators
max = 16

# Outline at RTL freeze: bounding box of the L, a box of about 1.6:1 around
# four partitions of 1.758 mm2 and the elbow
[[goal]]
figure = "die_area_um2"
max = 14100000
