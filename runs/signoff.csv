name,figure,value
rpk_channel,bench_sample_gbps,4.48004
rpk_channel,bench_snapshot_latency,2
rpk_channel,cell_area_um2,267682
rpk_channel,core_area_um2,440681
rpk_channel,die_area_um2,461148
rpk_channel,excepted_endpoints,0
rpk_channel,exceptions,3
rpk_channel,hold_slack_ns,0.107761
rpk_channel,period_ns,7.1428
rpk_channel,power_mw,31.1264
rpk_channel,setup_slack_ns,0.389394
rpk_channel,synth_cells,16838
rpk_channel,timed_endpoints,7901
rpk_channel,wire_length_um,553166
