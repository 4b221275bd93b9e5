include = "signoff/cdm_rx.limits.toml"
design = "designs/cdm_rx.json"

[files]
synth = "build/flow/cdm_rx/results/ihp-sg13g2/cdm_rx/base/1_2_yosys.v"
def = "build/flow/cdm_rx/final.def"
gds = "build/flow/cdm_rx/results/ihp-sg13g2/cdm_rx/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# TIMING MODES
[[mode]]
name = "func"
sdc = ["constraints/cdm_rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_rx/shift.sdc"]

# PORT BUDGETS
# One set for all four placed instances: maximum delays from the far ones,
# minimum delays from the near ones, rebudgeted once from flat timing.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [-0.1, 5.5]

[[timing.port]]
name = ["cmd_*", "seq_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.1, 4.9]

[[timing.port]]
name = ["sp_*"]
modes = ["func"]
input_ns = [-0.4, 4.5]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 13.0]
output_ns = [-0.1, 10.0]

[[timing.port]]
name = ["sp_*"]
modes = ["shift"]
input_ns = [-0.4, 13.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["seq_frame", "test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass and takes commits from the command bus, so both pins are kept only so that every partition port of the plan exists; they drive nothing"

# PARTITION TESTBENCH
# Drives the ports as the top never does: descriptors at any slot cycle,
# mismatched and swap-cycle slopes, idle slots, dropped words, incomplete
# chirp slots and a reset in mid-traffic.
[[extra_bench]]
top = "cdm_rx_tb"
files = ["tb/rx/cdm_rx_tb.sv"]
plusargs = ["+test=schedule", "+test=ingest"]
