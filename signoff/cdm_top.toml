include = "signoff/cdm_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base/1_2_yosys.v"
def = "build/flow/cdm_top/final.def"
gds = "build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cdm_rx"
lef = "build/flow/cdm_rx/views/cdm_rx.lef"
gds = "build/flow/cdm_rx/views/cdm_rx.gds"
lib = { slow = "build/flow/cdm_rx/views/cdm_rx_slow.lib", typical = "build/flow/cdm_rx/views/cdm_rx_typ.lib", fast = "build/flow/cdm_rx/views/cdm_rx_fast.lib" }

# TIMING MODES
[[mode]]
name = "func"
sdc = ["constraints/cdm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_top/shift.sdc"]

[timing]
max_delay_ns = 20.0                 # the resets in shift; crossings and resets in func are bounded at 7.0

# Scan ports in functional mode keep the spectra's and the stream's budgets
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 4.2]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass one synchronizer each"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester owns the resets"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# HANDSHAKE CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_c", "u_cdc.req_h", "u_regs.irq_core", "u_regs.irq_enable[0]"]
reason = "the register handshake's request and acknowledge and the interrupt level each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.addr_h", "u_cdc.wdata_h", "u_cdc.write_h"]
reason = "the access's payload is loaded only while the handshake is idle and holds until the core has acknowledged, so the core samples it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdata_c"]
to = ["u_ahb.hrdata"]
reason = "read data is loaded before the acknowledge rises and holds until the request falls, so the fabric side samples it only after the synchronized acknowledge"

# UNREAD AHB-LITE INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]"]
reason = "the slave answers every transfer as a single one and applies no protection or lock, so these AHB-Lite inputs are kept for the bus but not read"
