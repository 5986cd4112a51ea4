include = "signoff/rpk_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/rpk_top/1_synth.v"
odb = "build/rpk_top/6_final.odb"
gds = "build/rpk_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's views are built from its routed database by make channel-views, one session a corner.
[[macro]]
name = "rpk_channel"
lef = "build/rpk_channel/views/rpk_channel.lef"
gds = "build/rpk_channel/6_final.gds"
lib = { slow = "build/rpk_channel/views/rpk_channel_slow_1p08V_125C.lib", typical = "build/rpk_channel/views/rpk_channel_typ_1p20V_25C.lib", fast = "build/rpk_channel/views/rpk_channel_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rpk_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpk_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL has the ports with outputs tied low"

# Scan ports are timed in shift only; the 10 ns budgets are the tester's, a quarter of the 40 ns shift period.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 10.0]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = ["adc*"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["snap_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
