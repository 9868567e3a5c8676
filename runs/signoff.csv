name,figure,value
mcf,bench_cycles,32673
mcf,bench_idle_from_ns,442.5
mcf,bench_idle_to_ns,3442.5
mcf,bench_in_samples_per_kcycle,4000
mcf,bench_latency_cycles,7114
mcf,bench_steady_from_ns,8545.5
mcf,bench_steady_to_ns,24928.5
mcf,cell_area_um2,3352.85
mcf,core_area_um2,15578.4
mcf,die_area_um2,246344
mcf,excepted_endpoints,556
mcf,exceptions,15
mcf,hold_slack_ns,0.012708
mcf,max_delays_ns,2.5
mcf,period_ns,1
mcf,power_mw,644.018
mcf,setup_slack_ns,0.129805
mcf,synth_cells,12876
mcf,timed_endpoints,21990
mcf,wire_length_um,452733
mcf_1100,bench_cycles,32739
mcf_1100,bench_idle_from_ns,433.6
mcf_1100,bench_idle_to_ns,3163.6
mcf_1100,bench_in_samples_per_kcycle,4000
mcf_1100,bench_latency_cycles,7114
mcf_1100,bench_steady_from_ns,7798.8
mcf_1100,bench_steady_to_ns,22690.9
mcf_1100,cell_area_um2,3236.83
mcf_1100,core_area_um2,15578.4
mcf_1100,die_area_um2,246344
mcf_1100,excepted_endpoints,656
mcf_1100,exceptions,19
mcf_1100,hold_slack_ns,0.010261
mcf_1100,max_delays_ns,3.409
mcf_1100,period_ns,0.909
mcf_1100,power_mw,707.618
mcf_1100,setup_slack_ns,0.069796
mcf_1100,synth_cells,12904
mcf_1100,timed_endpoints,22018
mcf_1100,wire_length_um,450469
mcf_compact,bench_cycles,32673
mcf_compact,bench_idle_from_ns,442.5
mcf_compact,bench_idle_to_ns,3442.5
mcf_compact,bench_in_samples_per_kcycle,4000
mcf_compact,bench_latency_cycles,7114
mcf_compact,bench_steady_from_ns,8545.5
mcf_compact,bench_steady_to_ns,24928.5
mcf_compact,cell_area_um2,3299.72
mcf_compact,core_area_um2,13618.9
mcf_compact,die_area_um2,199874
mcf_compact,excepted_endpoints,556
mcf_compact,exceptions,15
mcf_compact,hold_slack_ns,0.011299
mcf_compact,max_delays_ns,2.5
mcf_compact,period_ns,1
mcf_compact,power_mw,645.658
mcf_compact,setup_slack_ns,0.094371
mcf_compact,synth_cells,12902
mcf_compact,timed_endpoints,22018
mcf_compact,wire_length_um,409543
mcf_eco1,bench_cycles,32673
mcf_eco1,bench_idle_from_ns,442.5
mcf_eco1,bench_idle_to_ns,3442.5
mcf_eco1,bench_in_samples_per_kcycle,4000
mcf_eco1,bench_latency_cycles,7114
mcf_eco1,bench_steady_from_ns,8545.5
mcf_eco1,bench_steady_to_ns,24928.5
mcf_eco1,cell_area_um2,3356.97
mcf_eco1,core_area_um2,15578.4
mcf_eco1,die_area_um2,246344
mcf_eco1,excepted_endpoints,556
mcf_eco1,exceptions,15
mcf_eco1,hold_slack_ns,0.012708
mcf_eco1,max_delays_ns,2.5
mcf_eco1,period_ns,1
mcf_eco1,power_mw,644.031
mcf_eco1,setup_slack_ns,0.129769
mcf_eco1,synth_cells,12910
mcf_eco1,timed_endpoints,22018
mcf_eco1,wire_length_um,453151
mcf_eco2,bench_cycles,32673
mcf_eco2,bench_idle_from_ns,442.5
mcf_eco2,bench_idle_to_ns,3442.5
mcf_eco2,bench_in_samples_per_kcycle,4000
mcf_eco2,bench_latency_cycles,7114
mcf_eco2,bench_steady_from_ns,8545.5
mcf_eco2,bench_steady_to_ns,24928.5
mcf_eco2,cell_area_um2,3299.72
mcf_eco2,core_area_um2,13618.9
mcf_eco2,die_area_um2,199874
mcf_eco2,excepted_endpoints,624
mcf_eco2,exceptions,15
mcf_eco2,hold_slack_ns,0.011299
mcf_eco2,max_delays_ns,2.5
mcf_eco2,period_ns,1
mcf_eco2,power_mw,645.661
mcf_eco2,setup_slack_ns,0.080979
mcf_eco2,synth_cells,12913
mcf_eco2,timed_endpoints,22018
mcf_eco2,wire_length_um,411465
mcf_lp,bench_cycles,32673
mcf_lp,bench_idle_from_ns,442.5
mcf_lp,bench_idle_to_ns,3442.5
mcf_lp,bench_in_samples_per_kcycle,4000
mcf_lp,bench_latency_cycles,7114
mcf_lp,bench_steady_from_ns,8545.5
mcf_lp,bench_steady_to_ns,24928.5
mcf_lp,cell_area_um2,3328.4
mcf_lp,core_area_um2,13618.9
mcf_lp,die_area_um2,199874
mcf_lp,excepted_endpoints,624
mcf_lp,exceptions,15
mcf_lp,hold_slack_ns,0.012539
mcf_lp,max_delays_ns,2.5
mcf_lp,period_ns,1
mcf_lp,power_mw,309.077
mcf_lp,setup_slack_ns,0.094067
mcf_lp,synth_cells,12918
mcf_lp,timed_endpoints,22034
mcf_lp,wire_length_um,409459
mcf_slice,bench_cycles,32673
mcf_slice,bench_idle_from_ns,442.5
mcf_slice,bench_idle_to_ns,3442.5
mcf_slice,bench_in_samples_per_kcycle,4000
mcf_slice,bench_latency_cycles,7114
mcf_slice,bench_steady_from_ns,8545.5
mcf_slice,bench_steady_to_ns,24928.5
mcf_slice,cell_area_um2,9469.68
mcf_slice,core_area_um2,26239.3
mcf_slice,die_area_um2,27657.7
mcf_slice,excepted_endpoints,0
mcf_slice,exceptions,2
mcf_slice,hold_slack_ns,0.014726
mcf_slice,period_ns,1
mcf_slice,power_mw,78.4345
mcf_slice,setup_slack_ns,0.063355
mcf_slice,synth_cells,51869
mcf_slice,timed_endpoints,49146
mcf_slice,wire_length_um,454736
mcf_slice_1100,bench_cycles,32739
mcf_slice_1100,bench_idle_from_ns,433.6
mcf_slice_1100,bench_idle_to_ns,3163.6
mcf_slice_1100,bench_in_samples_per_kcycle,4000
mcf_slice_1100,bench_latency_cycles,7114
mcf_slice_1100,bench_steady_from_ns,7798.8
mcf_slice_1100,bench_steady_to_ns,22690.9
mcf_slice_1100,cell_area_um2,9629.22
mcf_slice_1100,core_area_um2,26239.3
mcf_slice_1100,die_area_um2,27657.7
mcf_slice_1100,excepted_endpoints,0
mcf_slice_1100,exceptions,2
mcf_slice_1100,hold_slack_ns,0.014448
mcf_slice_1100,period_ns,0.909
mcf_slice_1100,power_mw,86.1827
mcf_slice_1100,setup_slack_ns,0.050192
mcf_slice_1100,synth_cells,53654
mcf_slice_1100,timed_endpoints,49146
mcf_slice_1100,wire_length_um,469036
mcf_slice_compact,bench_cycles,32673
mcf_slice_compact,bench_idle_from_ns,442.5
mcf_slice_compact,bench_idle_to_ns,3442.5
mcf_slice_compact,bench_in_samples_per_kcycle,4000
mcf_slice_compact,bench_latency_cycles,7114
mcf_slice_compact,bench_steady_from_ns,8545.5
mcf_slice_compact,bench_steady_to_ns,24928.5
mcf_slice_compact,cell_area_um2,9820.61
mcf_slice_compact,core_area_um2,21811.7
mcf_slice_compact,die_area_um2,22208.3
mcf_slice_compact,excepted_endpoints,0
mcf_slice_compact,exceptions,2
mcf_slice_compact,hold_slack_ns,0.019259
mcf_slice_compact,period_ns,1
mcf_slice_compact,power_mw,78.7036
mcf_slice_compact,setup_slack_ns,0.055996
mcf_slice_compact,synth_cells,51869
mcf_slice_compact,timed_endpoints,49146
mcf_slice_compact,wire_length_um,421897
mcf_slice_lp,bench_cycles,32673
mcf_slice_lp,bench_idle_from_ns,442.5
mcf_slice_lp,bench_idle_to_ns,3442.5
mcf_slice_lp,bench_in_samples_per_kcycle,4000
mcf_slice_lp,bench_latency_cycles,7114
mcf_slice_lp,bench_steady_from_ns,8545.5
mcf_slice_lp,bench_steady_to_ns,24928.5
mcf_slice_lp,cell_area_um2,9946.71
mcf_slice_lp,core_area_um2,21811.7
mcf_slice_lp,die_area_um2,22208.3
mcf_slice_lp,excepted_endpoints,0
mcf_slice_lp,exceptions,2
mcf_slice_lp,hold_slack_ns,0.018087
mcf_slice_lp,period_ns,1
mcf_slice_lp,power_mw,36.6169
mcf_slice_lp,setup_slack_ns,0.066063
mcf_slice_lp,synth_cells,53098
mcf_slice_lp,timed_endpoints,49212
mcf_slice_lp,wire_length_um,425326
