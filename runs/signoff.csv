name,figure,value
lzd_part,bench_cycles,942816
lzd_part,bench_decision_interval_cycles,4
lzd_part,bench_decisions_per_kcycle,2972
lzd_part,bench_history_requests_per_kdecision,0
lzd_part,bench_restore_cycles,889
lzd_part,bench_tailrate_decisions_per_kcycle,2989
lzd_part,bench_tailrate_history_requests,0
lzd_part,cell_area_um2,12588.8
lzd_part,core_area_um2,49145.6
lzd_part,die_area_um2,49145.6
lzd_part,excepted_endpoints,232
lzd_part,exceptions,18
lzd_part,hold_slack_ns,0.013197
lzd_part,max_delays_ns,10.952
lzd_part,period_ns,0.952
lzd_part,power_mw,200.22
lzd_part,setup_slack_ns,0.04725
lzd_part,synth_cells,68495
lzd_part,timed_endpoints,57510
lzd_part,wire_length_um,1.11363e+06
lzd_top,bench_cycles,942816
lzd_top,bench_decision_interval_cycles,4
lzd_top,bench_decisions_per_kcycle,2972
lzd_top,bench_history_requests_per_kdecision,0
lzd_top,bench_restore_cycles,889
lzd_top,bench_tailrate_decisions_per_kcycle,2989
lzd_top,bench_tailrate_history_requests,0
lzd_top,cell_area_um2,17499
lzd_top,core_area_um2,322785
lzd_top,die_area_um2,322785
lzd_top,excepted_endpoints,456
lzd_top,exceptions,18
lzd_top,hold_slack_ns,0.001022
lzd_top,max_delays_ns,10.952
lzd_top,period_ns,0.952
lzd_top,power_mw,1017.69
lzd_top,setup_slack_ns,0.017738
lzd_top,synth_cells,51361
lzd_top,timed_endpoints,94266
lzd_top,wire_length_um,2.87445e+06
