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
from = ["u_cdc.ack_c", "u_cdc.req_h", "u_regs.status_sticky", "u_regs.commit_pending"]
reason = "the register handshake's request and acknowledge and each STATUS level for the interrupt pass a two-flop synchronizer"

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

# SUPPLY SOURCES
# The chip grid on TopMetal2 continues past the outline's left and right
# edges, so the supply enters each strap at its ends there. The notch edges
# face the range-FFT block and feed nothing, so the right arm's straps are fed
# from the right edge alone.
# FEED POINTS (written by scripts/feed_points.py from the top's DEF)
[power]
sources.VDD = [
  ["TopMetal2", 4754.840, 12.340],
  ["TopMetal2", 4754.840, 34.780],
  ["TopMetal2", 4754.840, 94.780],
  ["TopMetal2", 4754.840, 154.780],
  ["TopMetal2", 4754.840, 214.780],
  ["TopMetal2", 4754.840, 274.780],
  ["TopMetal2", 4754.840, 334.780],
  ["TopMetal2", 4754.840, 394.780],
  ["TopMetal2", 4754.840, 454.780],
  ["TopMetal2", 4754.840, 514.780],
  ["TopMetal2", 4754.840, 574.780],
  ["TopMetal2", 4754.840, 634.780],
  ["TopMetal2", 4754.840, 694.780],
  ["TopMetal2", 4754.840, 754.780],
  ["TopMetal2", 4754.840, 814.780],
  ["TopMetal2", 4754.840, 874.780],
  ["TopMetal2", 4754.840, 934.780],
  ["TopMetal2", 4754.840, 994.780],
  ["TopMetal2", 4754.840, 1054.780],
  ["TopMetal2", 4754.840, 1114.780],
  ["TopMetal2", 4754.840, 1174.780],
  ["TopMetal2", 4754.840, 1234.780],
  ["TopMetal2", 4754.840, 1294.780],
  ["TopMetal2", 4754.840, 1354.780],
  ["TopMetal2", 4754.840, 1414.780],
  ["TopMetal2", 4754.840, 1474.780],
  ["TopMetal2", 4754.840, 1534.780],
  ["TopMetal2", 4754.840, 1594.780],
  ["TopMetal2", 4754.840, 1654.780],
  ["TopMetal2", 4754.840, 1714.780],
  ["TopMetal2", 4754.840, 1774.780],
  ["TopMetal2", 4754.840, 1834.780],
  ["TopMetal2", 4754.840, 1894.780],
  ["TopMetal2", 1.000, 1954.780],
  ["TopMetal2", 4754.840, 1954.780],
  ["TopMetal2", 1.000, 2014.780],
  ["TopMetal2", 4754.840, 2014.780],
  ["TopMetal2", 1.000, 2074.780],
  ["TopMetal2", 4754.840, 2074.780],
  ["TopMetal2", 1.000, 2134.780],
  ["TopMetal2", 4754.840, 2134.780],
  ["TopMetal2", 1.000, 2194.780],
  ["TopMetal2", 4754.840, 2194.780],
  ["TopMetal2", 1.000, 2254.780],
  ["TopMetal2", 4754.840, 2254.780],
  ["TopMetal2", 1.000, 2314.780],
  ["TopMetal2", 4754.840, 2314.780],
  ["TopMetal2", 1.000, 2374.780],
  ["TopMetal2", 4754.840, 2374.780],
  ["TopMetal2", 1.000, 2434.780],
  ["TopMetal2", 4754.840, 2434.780],
  ["TopMetal2", 1.000, 2494.780],
  ["TopMetal2", 4754.840, 2494.780],
  ["TopMetal2", 1.000, 2554.780],
  ["TopMetal2", 4754.840, 2554.780],
  ["TopMetal2", 1.000, 2614.780],
  ["TopMetal2", 4754.840, 2614.780],
  ["TopMetal2", 1.000, 2674.780],
  ["TopMetal2", 4754.840, 2674.780],
  ["TopMetal2", 1.000, 2734.780],
  ["TopMetal2", 4754.840, 2734.780],
  ["TopMetal2", 1.000, 2794.780],
  ["TopMetal2", 4754.840, 2794.780],
  ["TopMetal2", 1.000, 2854.780],
  ["TopMetal2", 4754.840, 2854.780],
  ["TopMetal2", 1.000, 2914.780],
  ["TopMetal2", 4754.840, 2914.780],
  ["TopMetal2", 1.000, 2924.830],
  ["TopMetal2", 4754.840, 2924.830],
]
sources.VSS = [
  ["TopMetal2", 4754.840, 8.140],
  ["TopMetal2", 4754.840, 23.780],
  ["TopMetal2", 4754.840, 83.780],
  ["TopMetal2", 4754.840, 143.780],
  ["TopMetal2", 4754.840, 203.780],
  ["TopMetal2", 4754.840, 263.780],
  ["TopMetal2", 4754.840, 323.780],
  ["TopMetal2", 4754.840, 383.780],
  ["TopMetal2", 4754.840, 443.780],
  ["TopMetal2", 4754.840, 503.780],
  ["TopMetal2", 4754.840, 563.780],
  ["TopMetal2", 4754.840, 623.780],
  ["TopMetal2", 4754.840, 683.780],
  ["TopMetal2", 4754.840, 743.780],
  ["TopMetal2", 4754.840, 803.780],
  ["TopMetal2", 4754.840, 863.780],
  ["TopMetal2", 4754.840, 923.780],
  ["TopMetal2", 4754.840, 972.040],
  ["TopMetal2", 4754.840, 983.780],
  ["TopMetal2", 4754.840, 1043.780],
  ["TopMetal2", 4754.840, 1103.780],
  ["TopMetal2", 4754.840, 1163.780],
  ["TopMetal2", 4754.840, 1223.780],
  ["TopMetal2", 4754.840, 1283.780],
  ["TopMetal2", 4754.840, 1343.780],
  ["TopMetal2", 4754.840, 1403.780],
  ["TopMetal2", 4754.840, 1463.780],
  ["TopMetal2", 4754.840, 1523.780],
  ["TopMetal2", 4754.840, 1583.780],
  ["TopMetal2", 4754.840, 1643.780],
  ["TopMetal2", 4754.840, 1703.780],
  ["TopMetal2", 4754.840, 1763.780],
  ["TopMetal2", 4754.840, 1823.780],
  ["TopMetal2", 4754.840, 1883.780],
  ["TopMetal2", 1.000, 1943.780],
  ["TopMetal2", 4754.840, 1943.780],
  ["TopMetal2", 1.000, 2003.780],
  ["TopMetal2", 4754.840, 2003.780],
  ["TopMetal2", 1.000, 2063.780],
  ["TopMetal2", 4754.840, 2063.780],
  ["TopMetal2", 1.000, 2123.780],
  ["TopMetal2", 4754.840, 2123.780],
  ["TopMetal2", 1.000, 2183.780],
  ["TopMetal2", 4754.840, 2183.780],
  ["TopMetal2", 1.000, 2243.780],
  ["TopMetal2", 4754.840, 2243.780],
  ["TopMetal2", 1.000, 2303.780],
  ["TopMetal2", 4754.840, 2303.780],
  ["TopMetal2", 1.000, 2363.780],
  ["TopMetal2", 4754.840, 2363.780],
  ["TopMetal2", 1.000, 2423.780],
  ["TopMetal2", 4754.840, 2423.780],
  ["TopMetal2", 1.000, 2483.780],
  ["TopMetal2", 4754.840, 2483.780],
  ["TopMetal2", 1.000, 2543.780],
  ["TopMetal2", 4754.840, 2543.780],
  ["TopMetal2", 1.000, 2603.780],
  ["TopMetal2", 4754.840, 2603.780],
  ["TopMetal2", 1.000, 2663.780],
  ["TopMetal2", 4754.840, 2663.780],
  ["TopMetal2", 1.000, 2723.780],
  ["TopMetal2", 4754.840, 2723.780],
  ["TopMetal2", 1.000, 2783.780],
  ["TopMetal2", 4754.840, 2783.780],
  ["TopMetal2", 1.000, 2843.780],
  ["TopMetal2", 4754.840, 2843.780],
  ["TopMetal2", 1.000, 2903.780],
  ["TopMetal2", 4754.840, 2903.780],
]
# END FEED POINTS

# The [power] table goes on. Each partition counts at its power in the top's
# workload (62.2 mW at u_rx0, run R14), since the partition's own bench, which
# signs it off, runs lighter traffic (56.1 mW).
macro_mw.cdm_rx = 62.2
