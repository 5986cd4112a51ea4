name,figure,value
rpk_channel,bench_sample_gbps,4.48004
rpk_channel,bench_snapshot_latency,2
rpk_channel,cell_area_um2,262045
rpk_channel,core_area_um2,440681
rpk_channel,die_area_um2,461148
rpk_channel,excepted_endpoints,0
rpk_channel,exceptions,3
rpk_channel,hold_slack_ns,0.055602
rpk_channel,period_ns,7.1428
rpk_channel,power_mw,27.4435
rpk_channel,setup_slack_ns,0.403558
rpk_channel,synth_cells,16838
rpk_channel,timed_endpoints,7901
rpk_channel,wire_length_um,549065
rpk_top,bench_band_latency_spread,0
rpk_top,bench_fetch_latency,5
rpk_top,bench_read_latency,1
rpk_top,bench_sample_gbps,4.48004
rpk_top,bench_snapshot_latency,2
rpk_top,cell_area_um2,333576
rpk_top,core_area_um2,6.94552e+06
rpk_top,die_area_um2,7.06366e+06
rpk_top,excepted_endpoints,36
rpk_top,exceptions,7
rpk_top,hold_slack_ns,0.081764
rpk_top,max_delays_ns,2
rpk_top,period_ns,7.1428
rpk_top,power_mw,142.58
rpk_top,setup_slack_ns,0.127558
rpk_top,synth_cells,10310
rpk_top,timed_endpoints,16870
rpk_top,wire_length_um,3.01605e+06
