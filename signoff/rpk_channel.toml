include = "signoff/rpk_channel.limits.toml"
design = "designs/rpk_channel.json"

[files]
synth = "build/rpk_channel/1_synth.v"
odb = "build/rpk_channel/6_final.odb"
gds = "build/rpk_channel/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL has the ports with outputs tied low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only bypasses the reset synchronizers, which are at the top; the partition has none but keeps the port so that its test ports are those of the specification"

[[mode]]
name = "func"
sdc = ["constraints/rpk_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpk_channel.sdc"]

# Partition budgets, derived from the top floorplan in the partition notes: maximum delays from the farthest
# copy, minimum delays from the nearest.
[[timing.port]]
name = ["adc_data*"]
input_ns = [0.05, 4.6]

[[timing.port]]
name = ["band_i4*", "band_q4*", "band_i2*", "band_q2*", "band_valid"]
output_ns = [-0.15, 1.3]

[[timing.port]]
name = ["band_enable"]
input_ns = [0.2, 2.5]

[[timing.port]]
name = ["reg_addr*", "reg_wdata*", "reg_write", "reg_read"]
input_ns = [0.25, 2.5]

[[timing.port]]
name = ["reg_rdata*"]
output_ns = [0.1, 2.2]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.2, 3.5]

# Test ports are budgeted in both modes as wire from the test pins in the south of the top.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [0.2, 3.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0
