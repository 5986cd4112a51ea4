include = "signoff/rpk_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL has the ports with outputs tied low"
