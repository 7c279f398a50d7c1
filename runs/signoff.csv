name,figure,value
ctr_part,bench_bist_cycles,4051
ctr_part,bench_color_latency_cycles,12
ctr_part,bench_throughput_pct,100
ctr_part,cell_area_um2,5582.77
ctr_part,core_area_um2,18651.6
ctr_part,die_area_um2,19258.1
ctr_part,excepted_endpoints,0
ctr_part,exceptions,8
ctr_part,hold_slack_ns,0.012307
ctr_part,period_ns,0.69
ctr_part,power_mw,53.6368
ctr_part,setup_slack_ns,0.022149
ctr_part,synth_cells,30562
ctr_part,timed_endpoints,55077
ctr_part,wire_length_um,333504
ctr_top,bench_bist_cycles,4051
ctr_top,bench_color_latency_cycles,12
ctr_top,bench_throughput_pct,100
ctr_top,cell_area_um2,8274.05
ctr_top,core_area_um2,267297
ctr_top,die_area_um2,269672
ctr_top,excepted_endpoints,1060
ctr_top,exceptions,37
ctr_top,hold_slack_ns,0.006138
ctr_top,max_delays_ns,0.69
ctr_top,period_ns,0.69
ctr_top,power_mw,463.085
ctr_top,setup_slack_ns,0.023655
ctr_top,synth_cells,33950
ctr_top,timed_endpoints,70323
ctr_top,wire_length_um,652079
