include = "signoff/cdm_top_eco1.limits.toml"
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
