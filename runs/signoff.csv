name,figure,value
lzd_part,bench_cycles,69077
lzd_part,bench_decision_interval_cycles,3.999
lzd_part,bench_decisions_per_kcycle,2931
lzd_part,bench_history_requests_per_kdecision,1.3
lzd_part,bench_restore_cycles,883
lzd_part,cell_area_um2,11826.1
lzd_part,core_area_um2,47940.9
lzd_part,die_area_um2,47940.9
lzd_part,excepted_endpoints,232
lzd_part,exceptions,18
lzd_part,hold_slack_ns,0.014095
lzd_part,max_delays_ns,10.952
lzd_part,period_ns,0.952
lzd_part,power_mw,196.176
lzd_part,setup_slack_ns,0.05188
lzd_part,synth_cells,61948
lzd_part,timed_endpoints,56948
lzd_part,wire_length_um,1.09913e+06
lzd_top,bench_cycles,69077
lzd_top,bench_decision_interval_cycles,3.999
lzd_top,bench_decisions_per_kcycle,2931
lzd_top,bench_history_requests_per_kdecision,1.3
lzd_top,bench_restore_cycles,883
lzd_top,cell_area_um2,16691.9
lzd_top,core_area_um2,320038
lzd_top,die_area_um2,320038
lzd_top,excepted_endpoints,456
lzd_top,exceptions,18
lzd_top,hold_slack_ns,0.001659
lzd_top,max_delays_ns,10.952
lzd_top,period_ns,0.952
lzd_top,power_mw,1002.08
lzd_top,setup_slack_ns,-0.009292
lzd_top,synth_cells,51578
lzd_top,timed_endpoints,93964
lzd_top,wire_length_um,2.79816e+06
