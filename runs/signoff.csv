name,figure,value
vanderhoof_hpu,bench_cycles,10549
vanderhoof_hpu,bench_cycles_per_histogram,520
vanderhoof_hpu,cell_area_um2,5237
vanderhoof_hpu,core_area_um2,14927.6
vanderhoof_hpu,die_area_um2,16070.7
vanderhoof_hpu,excepted_endpoints,1927
vanderhoof_hpu,exceptions,10
vanderhoof_hpu,hold_slack_ns,0.006881
vanderhoof_hpu,max_delays_ns,10.941
vanderhoof_hpu,period_ns,0.941
vanderhoof_hpu,power_mw,38.9294
vanderhoof_hpu,setup_slack_ns,0.020603
vanderhoof_hpu,synth_cells,28483
vanderhoof_hpu,timed_endpoints,36879
vanderhoof_hpu,wire_length_um,217646
vanderhoof_hpu_compact,bench_cycles,10549
vanderhoof_hpu_compact,bench_cycles_per_histogram,520
vanderhoof_hpu_compact,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_compact,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_compact,cell_area_um2,5283.37
vanderhoof_hpu_compact,core_area_um2,11840.3
vanderhoof_hpu_compact,die_area_um2,12860.9
vanderhoof_hpu_compact,excepted_endpoints,1959
vanderhoof_hpu_compact,exceptions,10
vanderhoof_hpu_compact,hold_slack_ns,0.009294
vanderhoof_hpu_compact,max_delays_ns,10.941
vanderhoof_hpu_compact,period_ns,0.941
vanderhoof_hpu_compact,power_mw,38.6539
vanderhoof_hpu_compact,setup_slack_ns,0.024493
vanderhoof_hpu_compact,synth_cells,28348
vanderhoof_hpu_compact,timed_endpoints,37052
vanderhoof_hpu_compact,wire_length_um,211479
vanderhoof_hpu_eco1,bench_cycles,10549
vanderhoof_hpu_eco1,bench_cycles_per_histogram,520
vanderhoof_hpu_eco1,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_eco1,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_eco1,cell_area_um2,5264.44
vanderhoof_hpu_eco1,core_area_um2,14927.6
vanderhoof_hpu_eco1,die_area_um2,16070.7
vanderhoof_hpu_eco1,excepted_endpoints,1954
vanderhoof_hpu_eco1,exceptions,10
vanderhoof_hpu_eco1,hold_slack_ns,0.007579
vanderhoof_hpu_eco1,max_delays_ns,10.941
vanderhoof_hpu_eco1,period_ns,0.941
vanderhoof_hpu_eco1,power_mw,38.9372
vanderhoof_hpu_eco1,setup_slack_ns,0.020694
vanderhoof_hpu_eco1,synth_cells,28348
vanderhoof_hpu_eco1,timed_endpoints,36970
vanderhoof_hpu_eco1,wire_length_um,220815
vanderhoof_hpu_eco2,bench_cycles,10549
vanderhoof_hpu_eco2,bench_cycles_per_histogram,520
vanderhoof_hpu_eco2,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_eco2,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_eco2,cell_area_um2,5283.37
vanderhoof_hpu_eco2,core_area_um2,11840.3
vanderhoof_hpu_eco2,die_area_um2,12860.9
vanderhoof_hpu_eco2,excepted_endpoints,1959
vanderhoof_hpu_eco2,exceptions,10
vanderhoof_hpu_eco2,hold_slack_ns,0.009345
vanderhoof_hpu_eco2,max_delays_ns,10.941
vanderhoof_hpu_eco2,period_ns,0.941
vanderhoof_hpu_eco2,power_mw,38.6548
vanderhoof_hpu_eco2,setup_slack_ns,0.022567
vanderhoof_hpu_eco2,synth_cells,28380
vanderhoof_hpu_eco2,timed_endpoints,37054
vanderhoof_hpu_eco2,wire_length_um,211930
vanderhoof_hpu_eco3,bench_cycles,10635
vanderhoof_hpu_eco3,bench_cycles_per_histogram,520
vanderhoof_hpu_eco3,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_eco3,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_eco3,cell_area_um2,6441.4
vanderhoof_hpu_eco3,core_area_um2,17654.6
vanderhoof_hpu_eco3,die_area_um2,18895.7
vanderhoof_hpu_eco3,excepted_endpoints,2375
vanderhoof_hpu_eco3,exceptions,10
vanderhoof_hpu_eco3,hold_slack_ns,0.010883
vanderhoof_hpu_eco3,max_delays_ns,10.941
vanderhoof_hpu_eco3,period_ns,0.941
vanderhoof_hpu_eco3,power_mw,29.2759
vanderhoof_hpu_eco3,setup_slack_ns,0.024165
vanderhoof_hpu_eco3,synth_cells,35738
vanderhoof_hpu_eco3,timed_endpoints,41991
vanderhoof_hpu_eco3,wire_length_um,272119
vanderhoof_hpu_grade2,bench_cycles,10604
vanderhoof_hpu_grade2,bench_cycles_per_histogram,520
vanderhoof_hpu_grade2,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_grade2,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_grade2,cell_area_um2,5328.12
vanderhoof_hpu_grade2,core_area_um2,14927.6
vanderhoof_hpu_grade2,die_area_um2,16070.7
vanderhoof_hpu_grade2,excepted_endpoints,1950
vanderhoof_hpu_grade2,exceptions,10
vanderhoof_hpu_grade2,hold_slack_ns,0.006797
vanderhoof_hpu_grade2,max_delays_ns,10.888
vanderhoof_hpu_grade2,period_ns,0.888
vanderhoof_hpu_grade2,power_mw,41.6197
vanderhoof_hpu_grade2,setup_slack_ns,0.043061
vanderhoof_hpu_grade2,synth_cells,29223
vanderhoof_hpu_grade2,timed_endpoints,36974
vanderhoof_hpu_grade2,wire_length_um,215519
vanderhoof_hpu_lowpower,bench_cycles,10635
vanderhoof_hpu_lowpower,bench_cycles_per_histogram,520
vanderhoof_hpu_lowpower,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_lowpower,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_lowpower,cell_area_um2,6441.4
vanderhoof_hpu_lowpower,core_area_um2,17654.6
vanderhoof_hpu_lowpower,die_area_um2,18895.7
vanderhoof_hpu_lowpower,excepted_endpoints,2375
vanderhoof_hpu_lowpower,exceptions,10
vanderhoof_hpu_lowpower,hold_slack_ns,0.010883
vanderhoof_hpu_lowpower,max_delays_ns,10.941
vanderhoof_hpu_lowpower,period_ns,0.941
vanderhoof_hpu_lowpower,power_mw,29.2758
vanderhoof_hpu_lowpower,setup_slack_ns,0.024165
vanderhoof_hpu_lowpower,synth_cells,35222
vanderhoof_hpu_lowpower,timed_endpoints,41991
vanderhoof_hpu_lowpower,wire_length_um,271943
vanderhoof_hpu_taps12,bench_cycles,10635
vanderhoof_hpu_taps12,bench_cycles_per_histogram,520
vanderhoof_hpu_taps12,bench_cycles_per_histogram_limit_1,520
vanderhoof_hpu_taps12,bench_cycles_per_histogram_limit_4,520
vanderhoof_hpu_taps12,cell_area_um2,6468.93
vanderhoof_hpu_taps12,core_area_um2,17654.6
vanderhoof_hpu_taps12,die_area_um2,18895.7
vanderhoof_hpu_taps12,excepted_endpoints,2375
vanderhoof_hpu_taps12,exceptions,10
vanderhoof_hpu_taps12,hold_slack_ns,0.012535
vanderhoof_hpu_taps12,max_delays_ns,10.941
vanderhoof_hpu_taps12,period_ns,0.941
vanderhoof_hpu_taps12,power_mw,42.1003
vanderhoof_hpu_taps12,setup_slack_ns,0.023923
vanderhoof_hpu_taps12,synth_cells,35199
vanderhoof_hpu_taps12,timed_endpoints,41976
vanderhoof_hpu_taps12,wire_length_um,285125
