name,figure,value
ctr_part,bench_bist_cycles,4051
ctr_part,bench_color_latency_cycles,12
ctr_part,bench_throughput_pct,100
ctr_part,cell_area_um2,5532.38
ctr_part,core_area_um2,18292.1
ctr_part,die_area_um2,18892.8
ctr_part,excepted_endpoints,0
ctr_part,exceptions,8
ctr_part,hold_slack_ns,0.012528
ctr_part,period_ns,0.69
ctr_part,power_mw,53.4472
ctr_part,setup_slack_ns,0.014857
ctr_part,synth_cells,30529
ctr_part,timed_endpoints,55077
ctr_part,wire_length_um,327750
ctr_top,bench_bist_cycles,4051
ctr_top,bench_color_latency_cycles,12
ctr_top,bench_throughput_pct,100
ctr_top,cell_area_um2,7578.65
ctr_top,core_area_um2,263363
ctr_top,die_area_um2,265720
ctr_top,excepted_endpoints,616
ctr_top,exceptions,37
ctr_top,hold_slack_ns,0.009514
ctr_top,max_delays_ns,0.69
ctr_top,period_ns,0.69
ctr_top,power_mw,465.511
ctr_top,setup_slack_ns,0.037432
ctr_top,synth_cells,34594
ctr_top,timed_endpoints,47893
ctr_top,wire_length_um,642195
