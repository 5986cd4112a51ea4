include = "signoff/rpk_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]
# The top is 7 mm2 with sixteen SRAMs and four partitions, so every tool gets three times its time-out.
patience = 3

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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "every access is one 32-bit word, so address bits [1:0] are not used, and the protection inputs are ignored, as the interface description states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so the low bit of each response is always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is synchronized on assertion and on release by the clk reset synchronizer, two stages without an asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage"]
modes = ["func"]
reason = "the AXI reset is synchronized on assertion and on release by the cfg_clk reset synchronizer, two stages without an asynchronous clear"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in functional mode, so no scan input is ever captured; the tester drives scan_in only in shift mode, where it is timed against the shift clock"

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
