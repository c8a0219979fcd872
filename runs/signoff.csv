name,figure,value
ponrx,bench_cycles,19971
ponrx,bench_drain_beats_per_cycle,1
ponrx,bench_short_drain_beats_per_cycle,1
ponrx,bench_stamp_error_max_ns,7.6
ponrx,cell_area_um2,1.26237e+06
ponrx,core_area_um2,3.00606e+06
ponrx,die_area_um2,3.09477e+06
ponrx,excepted_endpoints,540
ponrx,exceptions,27
ponrx,hold_slack_ns,0.105241
ponrx,max_delays_ns,24
ponrx,period_ns,8
ponrx,power_mw,64.3169
ponrx,setup_slack_ns,0.004849
ponrx,synth_cells,47197
ponrx,timed_endpoints,54231
ponrx,wire_length_um,4.57074e+06
