name,figure,value
ctr_part,bench_bist_cycles,4051
ctr_part,bench_color_latency_cycles,12
ctr_part,bench_throughput_pct,100
ctr_part,cell_area_um2,5607.93
ctr_part,core_area_um2,18292.1
ctr_part,die_area_um2,18892.8
ctr_part,excepted_endpoints,0
ctr_part,exceptions,8
ctr_part,hold_slack_ns,0.006547
ctr_part,period_ns,0.69
ctr_part,power_mw,53.5779
ctr_part,setup_slack_ns,0.012446
ctr_part,synth_cells,30562
ctr_part,timed_endpoints,55077
ctr_part,wire_length_um,337205
ctr_top,bench_bist_cycles,4051
ctr_top,bench_color_latency_cycles,12
ctr_top,bench_throughput_pct,100
ctr_top,cell_area_um2,8997.65
ctr_top,core_area_um2,263363
ctr_top,die_area_um2,265720
ctr_top,excepted_endpoints,616
ctr_top,exceptions,37
ctr_top,hold_slack_ns,0.011032
ctr_top,max_delays_ns,0.69
ctr_top,period_ns,0.69
ctr_top,power_mw,462.214
ctr_top,setup_slack_ns,0.0097
ctr_top,synth_cells,33940
ctr_top,timed_endpoints,47893
ctr_top,wire_length_um,658379
