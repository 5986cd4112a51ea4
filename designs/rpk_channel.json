{
  "top": "rpk_channel",
  "files": [
    "rtl/rpk_tables_pkg.sv",
    "rtl/rpk_clock_gate.sv",
    "rtl/rpk_nco.sv",
    "rtl/rpk_mixer.sv",
    "rtl/rpk_halfband.sv",
    "rtl/rpk_agc.sv",
    "rtl/rpk_requant.sv",
    "rtl/rpk_channel_regs.sv",
    "rtl/rpk_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.1428, "target_ns": 7.1428}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rpk_top_tb",
    "files": [
      "rtl/rpk_reset_sync.sv",
      "rtl/rpk_band_align.sv",
      "rtl/rpk_packer.sv",
      "rtl/rpk_sram_256x64.sv",
      "rtl/rpk_bank.sv",
      "rtl/rpk_record_buffer.sv",
      "rtl/rpk_bank_xbar.sv",
      "rtl/rpk_read_engine.sv",
      "rtl/rpk_axil_regs.sv",
      "rtl/rpk_reg_bridge.sv",
      "rtl/rpk_snapshot_station.sv",
      "rtl/rpk_top.sv",
      "tb/rpk_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": ["+test=workload", "+test=band_enable", "+test=resets"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rpk_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rpk_channel/config.mk", "sdc": ["constraints/rpk_channel.sdc"]},
  "goal": {"figure": "bench_sample_gbps", "claimed": 4.48},
  "lineage": {"kind": "own", "documents": []}
}
