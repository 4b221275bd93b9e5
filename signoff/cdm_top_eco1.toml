include = "signoff/cdm_top.limits.toml"
design = "designs/cdm_top_eco1.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD AHB-LITE INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hmastlock", "hprot", "htrans[0]"]
reason = "the slave answers every transfer as a single one and applies no protection or lock, so these AHB-Lite inputs are kept for the bus but not read"

# LAYOUT
[files]
synth = "build/eco1/synth/1_2_yosys.v"
def = "build/eco1/final.def"
gds = "build/eco1/flow/results/ihp-sg13g2/cdm_top/base/6_final.gds"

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

# ECO 1'S OWN TARGET
# Cells that the ECO adds to the release's routed top: the corrected size plan
# of 2,876 plus 10%, as each level is held within 10% of its plan
# (specification, section ECO 1, Expected figures)
[[goal]]
figure = "cells_added"
max = 3163

# FROZEN LAYOUT
# The ECO starts from the release's routed top.
[frozen]
start = "build/flow/cdm_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  # Estimator cells that the repair resized or moved, and estimator flops
  # that the ECO replaced. Cells that the ECO adds are no change of the
  # start's placement and need no entry.
  "u_estimator.*",
  # The list below is written by scripts/eco1_except.py from the placement
  # stage's removed.txt (make eco1-except).
  # Estimator gates and buffers of the release left without loads, removed
  "_34579_",
  "_34582_",
  "_34583_",
  "_34800_",
  "_34839_",
  "_34840_",
  "_34841_",
  "_34842_",
  "_34999_",
  "_35233_",
  "_35234_",
  "_35237_",
  "_36068_",
  "_36069_",
  "_36070_",
  "_36071_",
  "_36072_",
  "_36073_",
  "_36074_",
  "_36075_",
  "_36076_",
  "_36077_",
  "_36078_",
  "_36079_",
  "_36080_",
  "_36081_",
  "_36082_",
  "_36083_",
  "_36084_",
  "_36085_",
  "_36089_",
  "_36090_",
  "_36093_",
  "_36094_",
  "_36095_",
  "_36096_",
  "_36097_",
  "_36098_",
  "_36099_",
  "_36100_",
  "_36101_",
  "_36102_",
  "_36103_",
  "_36104_",
  "_36105_",
  "_36106_",
  "_36107_",
  "_36108_",
  "_36109_",
  "_36110_",
  "_36111_",
  "_36112_",
  "_36113_",
  "_36114_",
  "_36115_",
  "_36116_",
  "_36117_",
  "_36118_",
  "_36119_",
  "_36120_",
  "_36121_",
  "_36122_",
  "_36123_",
  "_36124_",
  "_36125_",
  "_36126_",
  "_36127_",
  "_36128_",
  "_36129_",
  "_36130_",
  "_36131_",
  "_36132_",
  "_36133_",
  "_36134_",
  "_36135_",
  "_36136_",
  "_36137_",
  "_36138_",
  "_36139_",
  "_36140_",
  "_36141_",
  "_36142_",
  "_36143_",
  "_36144_",
  "_36145_",
  "_36146_",
  "_36147_",
  "_36150_",
  "_36151_",
  "_36152_",
  "_36153_",
  "_36154_",
  "_36155_",
  "_36158_",
  "_36159_",
  "_36161_",
  "_36162_",
  "_36163_",
  "_36164_",
  "_36165_",
  "_36166_",
  "_36167_",
  "_36168_",
  "_36170_",
  "_36171_",
  "_36173_",
  "_36174_",
  "_36175_",
  "_36176_",
  "_36178_",
  "_36179_",
  "_36180_",
  "_36181_",
  "_36182_",
  "_36183_",
  "_36184_",
  "_36185_",
  "_36186_",
  "_36187_",
  "_36188_",
  "_36189_",
  "_36190_",
  "_36191_",
  "_36192_",
  "_36193_",
  "_36194_",
  "_36195_",
  "_36196_",
  "_36197_",
  "_36198_",
  "_36199_",
  "_36200_",
  "_36201_",
  "_36202_",
  "_36203_",
  "_36204_",
  "_36205_",
  "_36206_",
  "_36207_",
  "_36208_",
  "_36209_",
  "_36210_",
  "_36211_",
  "_36212_",
  "_36213_",
  "_36214_",
  "_36215_",
  "_36216_",
  "_36217_",
  "_36218_",
  "_36219_",
  "_36220_",
  "_36221_",
  "_36222_",
  "_36223_",
  "_36224_",
  "_36225_",
  "_36226_",
  "_36227_",
  "_36228_",
  "_43232_",
  "_43233_",
  "_43234_",
  "_43235_",
  "_43236_",
  "_43237_",
  "_43238_",
  "_43239_",
  "_43240_",
  "_43241_",
  "_43242_",
  "_43243_",
  "_43244_",
  "_43245_",
  "_43246_",
  "_43247_",
  "_43248_",
  "_43249_",
  "_43250_",
  "_43251_",
  "_43252_",
  "_43253_",
  "_43254_",
  "_43255_",
  "_43256_",
  "_43257_",
  "_43258_",
  "_43259_",
  "_43261_",
  "_43263_",
  "_43264_",
  "_43265_",
  "_43266_",
  "_43267_",
  "_43268_",
  "_43269_",
  "_43270_",
  "_43271_",
  "_43272_",
  "_43273_",
  "_43274_",
  "_43275_",
  "_43276_",
  "_43277_",
  "_43278_",
  "_43279_",
  "_43280_",
  "_43281_",
  "_43282_",
  "_43283_",
  "_46372_",
  "_46373_",
  "_46374_",
  "_46375_",
  "_46376_",
  "_46377_",
  "fanout2356",
  "fanout2357",
  "fanout2358",
  "fanout7560",
  "fanout7561",
  "fanout7573",
  "fanout7579",
  "fanout7580",
  "fanout7602",
  "fanout7695",
  "max_cap2262",
  "max_cap2263",
  "max_cap2264",
  "max_cap2265",
  "max_cap2266",
  "rebuffer4786",
  "rebuffer4787",
  "rebuffer4788",
  "rebuffer4789",
  "rebuffer4911",
  "rebuffer4912",
  "rebuffer4913",
  "remap5281",
]
reason = "the ECO replaces the estimator's logic from the patched RTL's synthesis, clocks its new flops from copied leaf buffers and repairs timing on the new logic alone, and every other cell keeps its place"

# SUPPLY SOURCES
# The chip grid on TopMetal2 continues past the outline's left and right
# edges, so the supply enters each strap at its ends there. The notch edges
# face the range-FFT block and feed nothing, so the right arm's straps are fed
# from the right edge alone.
# FEED POINTS (written by scripts/feed_points.py from the top's DEF)
[power]
sources.VDD = [
  ["TopMetal2", 4754.840, 12.340],
  ["TopMetal2", 4754.840, 33.780],
  ["TopMetal2", 4754.840, 93.780],
  ["TopMetal2", 4754.840, 153.780],
  ["TopMetal2", 4754.840, 213.780],
  ["TopMetal2", 4754.840, 273.780],
  ["TopMetal2", 4754.840, 333.780],
  ["TopMetal2", 4754.840, 393.780],
  ["TopMetal2", 4754.840, 453.780],
  ["TopMetal2", 4754.840, 513.780],
  ["TopMetal2", 4754.840, 573.780],
  ["TopMetal2", 4754.840, 633.780],
  ["TopMetal2", 4754.840, 693.780],
  ["TopMetal2", 4754.840, 753.780],
  ["TopMetal2", 4754.840, 813.780],
  ["TopMetal2", 4754.840, 873.780],
  ["TopMetal2", 4754.840, 933.780],
  ["TopMetal2", 4754.840, 993.780],
  ["TopMetal2", 4754.840, 1053.780],
  ["TopMetal2", 4754.840, 1113.780],
  ["TopMetal2", 4754.840, 1173.780],
  ["TopMetal2", 4754.840, 1233.780],
  ["TopMetal2", 4754.840, 1293.780],
  ["TopMetal2", 4754.840, 1353.780],
  ["TopMetal2", 4754.840, 1413.780],
  ["TopMetal2", 4754.840, 1473.780],
  ["TopMetal2", 4754.840, 1533.780],
  ["TopMetal2", 4754.840, 1593.780],
  ["TopMetal2", 4754.840, 1653.780],
  ["TopMetal2", 4754.840, 1713.780],
  ["TopMetal2", 4754.840, 1773.780],
  ["TopMetal2", 4754.840, 1833.780],
  ["TopMetal2", 4754.840, 1893.780],
  ["TopMetal2", 1.000, 1953.780],
  ["TopMetal2", 4754.840, 1953.780],
  ["TopMetal2", 1.000, 2013.780],
  ["TopMetal2", 4754.840, 2013.780],
  ["TopMetal2", 1.000, 2073.780],
  ["TopMetal2", 4754.840, 2073.780],
  ["TopMetal2", 1.000, 2133.780],
  ["TopMetal2", 4754.840, 2133.780],
  ["TopMetal2", 1.000, 2193.780],
  ["TopMetal2", 4754.840, 2193.780],
  ["TopMetal2", 1.000, 2253.780],
  ["TopMetal2", 4754.840, 2253.780],
  ["TopMetal2", 1.000, 2313.780],
  ["TopMetal2", 4754.840, 2313.780],
  ["TopMetal2", 1.000, 2373.780],
  ["TopMetal2", 4754.840, 2373.780],
  ["TopMetal2", 1.000, 2433.780],
  ["TopMetal2", 4754.840, 2433.780],
  ["TopMetal2", 1.000, 2493.780],
  ["TopMetal2", 4754.840, 2493.780],
  ["TopMetal2", 1.000, 2553.780],
  ["TopMetal2", 4754.840, 2553.780],
  ["TopMetal2", 1.000, 2613.780],
  ["TopMetal2", 4754.840, 2613.780],
  ["TopMetal2", 1.000, 2673.780],
  ["TopMetal2", 4754.840, 2673.780],
  ["TopMetal2", 1.000, 2733.780],
  ["TopMetal2", 4754.840, 2733.780],
  ["TopMetal2", 1.000, 2793.780],
  ["TopMetal2", 4754.840, 2793.780],
  ["TopMetal2", 1.000, 2853.780],
  ["TopMetal2", 4754.840, 2853.780],
  ["TopMetal2", 1.000, 2913.780],
  ["TopMetal2", 4754.840, 2913.780],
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
# workload (62.2 mW at u_rx0, run R14), as in the release top's configuration.
macro_mw.cdm_rx = 62.2
