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

# The top's bench reaches the partition only through the register bridge and the packer; this one drives the
# partition's own pins.
[[extra_bench]]
top = "rpk_channel_tb"
files = ["tb/rpk_channel_tb.sv"]
plusargs = ["+test=gain_ceiling"]

[[mode]]
name = "func"
sdc = ["constraints/rpk_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpk_channel.sdc"]

# Partition budgets. The constraints take each group's budget from the top's timing (generated with make
# channel-budgets); each bound below is the loosest of its group in either mode, where the ports that the top
# leaves untimed keep the constraints' own budgets.
[[timing.port]]
name = ["adc_data*"]
input_ns = [-0.176, 4.462]

[[timing.port]]
name = ["band_i4*", "band_q4*", "band_i2*", "band_q2*", "band_valid"]
output_ns = [-0.110, 1.575]

[[timing.port]]
name = ["band_enable"]
input_ns = [0.179, 1.866]

[[timing.port]]
name = ["reg_addr*", "reg_wdata*", "reg_write", "reg_read"]
input_ns = [0.194, 3.432]

[[timing.port]]
name = ["reg_rdata*"]
output_ns = [0.218, 3.841]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.246, 3.209]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [0.2, 3.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.055, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0
