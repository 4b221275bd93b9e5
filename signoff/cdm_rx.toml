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

# TOP-LEVEL TESTBENCH
# The partition's own bench (designs/cdm_rx.json) drives the ports as the top
# never does and is the one that binds at a release. The top's bench also runs
# here, with each mutant in all four instances of the partition, but counts
# only outside a release. The top's own sign-off runs it at a release.
[[extra_bench]]
top = "cdm_tb"
files = [
  "rtl/cdm_top.sv",
  "rtl/top_ahb.sv",
  "rtl/top_cdc.sv",
  "rtl/top_cmd.sv",
  "rtl/top_estimator.sv",
  "rtl/top_estimator_power.sv",
  "rtl/top_estimator_scale.sv",
  "rtl/top_packer.sv",
  "rtl/top_packer_stream.sv",
  "rtl/top_regs.sv",
  "rtl/top_reset.sv",
  "rtl/top_rsp.sv",
  "rtl/top_seq.sv",
  "rtl/top_targets.sv",
  "tb/cdm_tb.sv",
]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=backpressure +seed=3",
  "+test=ahb +seed=5",
  "+test=commit +case=commit1",
  "+test=commit +case=commit2",
  "+test=collision",
  "+test=incomplete",
  "+test=edges",
  "+test=reset_core +seed=7",
  "+test=reset_fabric +seed=11",
  "+test=reset_both +seed=1",
  "+test=reset_both +seed=2",
]
