name,figure,value
osnr_monitor,bench_passthrough_cycles,3
osnr_monitor,bench_pilots_per_kcycle,4000
osnr_monitor,cell_area_um2,5659.15
osnr_monitor,core_area_um2,16068.3
osnr_monitor,die_area_um2,17253.4
osnr_monitor,excepted_endpoints,0
osnr_monitor,exceptions,2
osnr_monitor,hold_slack_ns,0.009693
osnr_monitor,period_ns,0.984615
osnr_monitor,power_mw,45.9775
osnr_monitor,setup_slack_ns,0.028192
osnr_monitor,synth_cells,27360
osnr_monitor,timed_endpoints,35394
osnr_monitor,wire_length_um,186904
osnr_monitor_alarm,bench_passthrough_cycles,3
osnr_monitor_alarm,bench_pilots_per_kcycle,4000
osnr_monitor_alarm,cell_area_um2,5724.25
osnr_monitor_alarm,core_area_um2,16068.3
osnr_monitor_alarm,die_area_um2,17253.4
osnr_monitor_alarm,excepted_endpoints,0
osnr_monitor_alarm,exceptions,3
osnr_monitor_alarm,hold_slack_ns,0.008651
osnr_monitor_alarm,period_ns,0.984615
osnr_monitor_alarm,power_mw,46.1078
osnr_monitor_alarm,repair_buffers,157
osnr_monitor_alarm,setup_slack_ns,0.027941
osnr_monitor_alarm,synth_cells,27709
osnr_monitor_alarm,timed_endpoints,35810
osnr_monitor_alarm,wire_length_um,202936
osnr_monitor_fast,bench_passthrough_cycles,3
osnr_monitor_fast,bench_pilots_per_kcycle,4000
osnr_monitor_fast,cell_area_um2,5797.46
osnr_monitor_fast,core_area_um2,16068.3
osnr_monitor_fast,die_area_um2,17253.4
osnr_monitor_fast,excepted_endpoints,0
osnr_monitor_fast,exceptions,3
osnr_monitor_fast,hold_slack_ns,0.012231
osnr_monitor_fast,period_ns,0.853333
osnr_monitor_fast,power_mw,53.5284
osnr_monitor_fast,setup_slack_ns,0.025281
osnr_monitor_fast,synth_cells,28094
osnr_monitor_fast,timed_endpoints,36046
osnr_monitor_fast,wire_length_um,203999
osnr_monitor_fast_broadcast,bench_passthrough_cycles,3
osnr_monitor_fast_broadcast,bench_pilots_per_kcycle,4000
osnr_monitor_fast_broadcast,cell_area_um2,5797.46
osnr_monitor_fast_broadcast,core_area_um2,16068.3
osnr_monitor_fast_broadcast,die_area_um2,17253.4
osnr_monitor_fast_broadcast,excepted_endpoints,0
osnr_monitor_fast_broadcast,exceptions,3
osnr_monitor_fast_broadcast,hold_slack_ns,0.012231
osnr_monitor_fast_broadcast,period_ns,0.853333
osnr_monitor_fast_broadcast,power_mw,53.5309
osnr_monitor_fast_broadcast,setup_slack_ns,0.023897
osnr_monitor_fast_broadcast,synth_cells,28076
osnr_monitor_fast_broadcast,timed_endpoints,36048
osnr_monitor_fast_broadcast,wire_length_um,204374
osnr_monitor_fast_low_power,bench_passthrough_cycles,3
osnr_monitor_fast_low_power,bench_pilots_per_kcycle,4000
osnr_monitor_fast_low_power,cell_area_um2,5745.35
osnr_monitor_fast_low_power,core_area_um2,16068.3
osnr_monitor_fast_low_power,die_area_um2,17253.4
osnr_monitor_fast_low_power,excepted_endpoints,0
osnr_monitor_fast_low_power,exceptions,3
osnr_monitor_fast_low_power,hold_slack_ns,0.012475
osnr_monitor_fast_low_power,period_ns,0.853333
osnr_monitor_fast_low_power,power_mw,34.9874
osnr_monitor_fast_low_power,setup_slack_ns,0.028566
osnr_monitor_fast_low_power,synth_cells,26652
osnr_monitor_fast_low_power,timed_endpoints,36374
osnr_monitor_fast_low_power,wire_length_um,211175
