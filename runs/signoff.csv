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
