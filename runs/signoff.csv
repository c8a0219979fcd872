name,figure,value
ponrx,bench_cycles,22870
ponrx,bench_drain_beats_per_cycle,1
ponrx,bench_short_drain_beats_per_cycle,1
ponrx,bench_short_drain_group5_beats_per_cycle,1
ponrx,bench_stamp_error_max_ns,7.6
ponrx,cell_area_um2,1.2241e+06
ponrx,core_area_um2,3.00606e+06
ponrx,die_area_um2,3.09477e+06
ponrx,excepted_endpoints,12346
ponrx,exceptions,28
ponrx,hold_slack_ns,0.084153
ponrx,max_delays_ns,24
ponrx,period_ns,8
ponrx,power_mw,64.3135
ponrx,setup_slack_ns,0.327104
ponrx,synth_cells,47180
ponrx,timed_endpoints,54235
ponrx,wire_length_um,4.60465e+06
ponrx_eco1,bench_cycles,22870
ponrx_eco1,bench_drain_beats_per_cycle,1
ponrx_eco1,bench_short_drain_beats_per_cycle,1
ponrx_eco1,bench_short_drain_group5_beats_per_cycle,1
ponrx_eco1,bench_stamp_error_max_ns,7.6
ponrx_eco1,cell_area_um2,1.22422e+06
ponrx_eco1,core_area_um2,3.00606e+06
ponrx_eco1,die_area_um2,3.09477e+06
ponrx_eco1,excepted_endpoints,12346
ponrx_eco1,exceptions,28
ponrx_eco1,hold_slack_ns,0.084153
ponrx_eco1,max_delays_ns,24
ponrx_eco1,period_ns,8
ponrx_eco1,power_mw,64.3126
ponrx_eco1,setup_slack_ns,0.32711
ponrx_eco1,synth_cells,47176
ponrx_eco1,timed_endpoints,54235
ponrx_eco1,wire_length_um,4.60529e+06
ponrx_eco2,bench_cycles,22870
ponrx_eco2,bench_drain_beats_per_cycle,1
ponrx_eco2,bench_short_drain_beats_per_cycle,1
ponrx_eco2,bench_short_drain_group5_beats_per_cycle,1
ponrx_eco2,bench_stamp_error_max_ns,7.6
ponrx_eco2,cell_area_um2,1.22423e+06
ponrx_eco2,core_area_um2,3.00606e+06
ponrx_eco2,die_area_um2,3.09477e+06
ponrx_eco2,excepted_endpoints,12362
ponrx_eco2,exceptions,34
ponrx_eco2,hold_slack_ns,0.0803
ponrx_eco2,max_delays_ns,24
ponrx_eco2,period_ns,8
ponrx_eco2,power_mw,64.3127
ponrx_eco2,setup_slack_ns,0.32711
ponrx_eco2,synth_cells,47176
ponrx_eco2,timed_endpoints,78846
ponrx_eco2,wire_length_um,4.60529e+06
ponrx_eco3,bench_cycles,22870
ponrx_eco3,bench_drain_beats_per_cycle,1
ponrx_eco3,bench_short_drain_beats_per_cycle,1
ponrx_eco3,bench_short_drain_group5_beats_per_cycle,1
ponrx_eco3,bench_stamp_error_max_ns,7.6
ponrx_eco3,cell_area_um2,1.23016e+06
ponrx_eco3,core_area_um2,3.00606e+06
ponrx_eco3,die_area_um2,3.09477e+06
ponrx_eco3,excepted_endpoints,12372
ponrx_eco3,exceptions,36
ponrx_eco3,hold_slack_ns,0.091606
ponrx_eco3,max_delays_ns,24
ponrx_eco3,period_ns,8
ponrx_eco3,power_mw,66.5738
ponrx_eco3,setup_slack_ns,0.457397
ponrx_eco3,synth_cells,47138
ponrx_eco3,timed_endpoints,78861
ponrx_eco3,wire_length_um,4.64422e+06
ponrx_r2,bench_cycles,22870
ponrx_r2,bench_drain_beats_per_cycle,1
ponrx_r2,bench_short_drain_beats_per_cycle,1
ponrx_r2,bench_short_drain_group5_beats_per_cycle,1
ponrx_r2,bench_stamp_error_max_ns,7.6
ponrx_r2,cell_area_um2,1.23016e+06
ponrx_r2,core_area_um2,3.00606e+06
ponrx_r2,die_area_um2,3.09477e+06
ponrx_r2,excepted_endpoints,12372
ponrx_r2,exceptions,36
ponrx_r2,hold_slack_ns,0.091606
ponrx_r2,max_delays_ns,24
ponrx_r2,period_ns,8
ponrx_r2,power_mw,66.5754
ponrx_r2,setup_slack_ns,0.457397
ponrx_r2,synth_cells,47176
ponrx_r2,timed_endpoints,78861
ponrx_r2,wire_length_um,4.64299e+06
ponrx_r3,bench_cycles,22870
ponrx_r3,bench_drain_beats_per_cycle,1
ponrx_r3,bench_short_drain_beats_per_cycle,1
ponrx_r3,bench_short_drain_group5_beats_per_cycle,1
ponrx_r3,bench_stamp_error_max_ns,7.6
ponrx_r3,cell_area_um2,1.2049e+06
ponrx_r3,core_area_um2,3.00606e+06
ponrx_r3,die_area_um2,3.09477e+06
ponrx_r3,excepted_endpoints,12372
ponrx_r3,exceptions,36
ponrx_r3,hold_slack_ns,0.092957
ponrx_r3,max_delays_ns,24
ponrx_r3,period_ns,8
ponrx_r3,power_mw,52.2892
ponrx_r3,setup_slack_ns,0.423629
ponrx_r3,synth_cells,41763
ponrx_r3,timed_endpoints,79095
ponrx_r3,wire_length_um,4.58703e+06
ponrx_r4,bench_cycles,22870
ponrx_r4,bench_drain_beats_per_cycle,1
ponrx_r4,bench_short_drain_beats_per_cycle,1
ponrx_r4,bench_short_drain_group5_beats_per_cycle,1
ponrx_r4,bench_stamp_error_max_ns,7.6
ponrx_r4,cell_area_um2,1.18436e+06
ponrx_r4,core_area_um2,2.63605e+06
ponrx_r4,die_area_um2,2.71973e+06
ponrx_r4,excepted_endpoints,12372
ponrx_r4,exceptions,36
ponrx_r4,hold_slack_ns,0.089111
ponrx_r4,max_delays_ns,24
ponrx_r4,period_ns,8
ponrx_r4,power_mw,52.508
ponrx_r4,setup_slack_ns,0.457872
ponrx_r4,synth_cells,41763
ponrx_r4,timed_endpoints,79095
ponrx_r4,wire_length_um,4.41432e+06
ponrx_r41,bench_cycles,23457
ponrx_r41,bench_drain_beats_per_cycle,1
ponrx_r41,bench_short_drain_beats_per_cycle,1
ponrx_r41,bench_short_drain_group5_beats_per_cycle,1
ponrx_r41,bench_stamp_error_max_ns,15.1
ponrx_r41,cell_area_um2,1.1931e+06
ponrx_r41,core_area_um2,2.63605e+06
ponrx_r41,die_area_um2,2.71973e+06
ponrx_r41,excepted_endpoints,12467
ponrx_r41,exceptions,37
ponrx_r41,hold_slack_ns,0.086554
ponrx_r41,max_delays_ns,26
ponrx_r41,period_ns,8
ponrx_r41,power_mw,50.4632
ponrx_r41,setup_slack_ns,0.380404
ponrx_r41,synth_cells,41827
ponrx_r41,timed_endpoints,79452
ponrx_r41,wire_length_um,4.23608e+06
