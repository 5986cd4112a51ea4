{
  "top": "rpk_top",
  "files": [
    "rtl/rpk_tables_pkg.sv",
    "rtl/rpk_clock_gate.sv",
    "rtl/rpk_reset_sync.sv",
    "rtl/rpk_nco.sv",
    "rtl/rpk_mixer.sv",
    "rtl/rpk_halfband.sv",
    "rtl/rpk_agc.sv",
    "rtl/rpk_requant.sv",
    "rtl/rpk_channel_regs.sv",
    "rtl/rpk_channel.sv",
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
    "rtl/rpk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.1428, "target_ns": 7.1428},
    {"port": "cfg_clk", "period_ns": 14.2856, "target_ns": 14.2856}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rpk_top_tb",
    "files": ["tb/rpk_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=band_enable",
      "+test=no_band",
      "+test=overflow",
      "+test=pull_dma",
      "+test=pause",
      "+test=read_latency",
      "+test=band_latency",
      "+test=snapshot",
      "+test=axi",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rpk_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "rpk_channel"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rpk_top/config.mk", "sdc": ["constraints/rpk_top.sdc"]},
  "goal": {"figure": "bench_sample_gbps", "claimed": 4.48},
  "lineage": {"kind": "own", "documents": []}
}
