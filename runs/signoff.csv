name,figure,value
purslane_snr,bench_drain_cycles,2093
purslane_snr,bench_idle_end_ns,16616
purslane_snr,bench_idle_start_ns,479
purslane_snr,bench_load_end_ns,73509
purslane_snr,bench_load_start_ns,10995
purslane_snr,cell_area_um2,5234.69
purslane_snr,core_area_um2,29441.8
purslane_snr,die_area_um2,30960.9
purslane_snr,excepted_endpoints,10
purslane_snr,exceptions,8
purslane_snr,hold_slack_ns,0.009168
purslane_snr,max_delays_ns,2.667
purslane_snr,period_ns,0.889
purslane_snr,power_mw,34.7795
purslane_snr,setup_slack_ns,0.119219
purslane_snr,synth_cells,29300
purslane_snr,timed_endpoints,30307
purslane_snr,wire_length_um,379877
purslane_snr-rev1,bench_drain_cycles,2093
purslane_snr-rev1,bench_idle_end_ns,16616
purslane_snr-rev1,bench_idle_start_ns,479
purslane_snr-rev1,bench_load_end_ns,73509
purslane_snr-rev1,bench_load_start_ns,10995
purslane_snr-rev1,cell_area_um2,5234.69
purslane_snr-rev1,core_area_um2,29441.8
purslane_snr-rev1,die_area_um2,30960.9
purslane_snr-rev1,excepted_endpoints,10
purslane_snr-rev1,exceptions,8
purslane_snr-rev1,hold_slack_ns,0.009169
purslane_snr-rev1,max_delays_ns,2.667
purslane_snr-rev1,period_ns,0.889
purslane_snr-rev1,power_mw,34.7802
purslane_snr-rev1,setup_slack_ns,0.119219
purslane_snr-rev1,synth_cells,29392
purslane_snr-rev1,timed_endpoints,30307
purslane_snr-rev1,wire_length_um,380060
purslane_snr-rev1_1250,bench_drain_cycles,2093
purslane_snr-rev1_1250,bench_idle_end_ns,14952
purslane_snr-rev1_1250,bench_idle_start_ns,431
purslane_snr-rev1_1250,bench_load_end_ns,66150
purslane_snr-rev1_1250,bench_load_start_ns,9894
purslane_snr-rev1_1250,cell_area_um2,5234.69
purslane_snr-rev1_1250,core_area_um2,29441.8
purslane_snr-rev1_1250,die_area_um2,30960.9
purslane_snr-rev1_1250,excepted_endpoints,10
purslane_snr-rev1_1250,exceptions,8
purslane_snr-rev1_1250,hold_slack_ns,0.009169
purslane_snr-rev1_1250,max_delays_ns,2.4
purslane_snr-rev1_1250,period_ns,0.8
purslane_snr-rev1_1250,power_mw,38.5825
purslane_snr-rev1_1250,setup_slack_ns,0.030219
purslane_snr-rev1_1250,synth_cells,29392
purslane_snr-rev1_1250,timed_endpoints,30307
purslane_snr-rev1_1250,wire_length_um,380060
purslane_snr-rev2,bench_drain_cycles,2093
purslane_snr-rev2,bench_idle_end_ns,16616
purslane_snr-rev2,bench_idle_start_ns,479
purslane_snr-rev2,bench_load_end_ns,73509
purslane_snr-rev2,bench_load_start_ns,10995
purslane_snr-rev2,cell_area_um2,5247.98
purslane_snr-rev2,core_area_um2,29441.8
purslane_snr-rev2,die_area_um2,30960.9
purslane_snr-rev2,excepted_endpoints,10
purslane_snr-rev2,exceptions,8
purslane_snr-rev2,hold_slack_ns,0.009943
purslane_snr-rev2,max_delays_ns,2.667
purslane_snr-rev2,period_ns,0.889
purslane_snr-rev2,power_mw,31.4282
purslane_snr-rev2,setup_slack_ns,0.112422
purslane_snr-rev2,synth_cells,29218
purslane_snr-rev2,timed_endpoints,30319
purslane_snr-rev2,wire_length_um,377920
purslane_snr-rev2_1250,bench_drain_cycles,2093
purslane_snr-rev2_1250,bench_idle_end_ns,14952
purslane_snr-rev2_1250,bench_idle_start_ns,431
purslane_snr-rev2_1250,bench_load_end_ns,66150
purslane_snr-rev2_1250,bench_load_start_ns,9894
purslane_snr-rev2_1250,cell_area_um2,5247.98
purslane_snr-rev2_1250,core_area_um2,29441.8
purslane_snr-rev2_1250,die_area_um2,30960.9
purslane_snr-rev2_1250,excepted_endpoints,10
purslane_snr-rev2_1250,exceptions,8
purslane_snr-rev2_1250,hold_slack_ns,0.009943
purslane_snr-rev2_1250,max_delays_ns,2.4
purslane_snr-rev2_1250,period_ns,0.8
purslane_snr-rev2_1250,power_mw,34.8577
purslane_snr-rev2_1250,setup_slack_ns,0.023422
purslane_snr-rev2_1250,synth_cells,29218
purslane_snr-rev2_1250,timed_endpoints,30319
purslane_snr-rev2_1250,wire_length_um,377920
purslane_snr_1250,bench_drain_cycles,2093
purslane_snr_1250,bench_idle_end_ns,14952
purslane_snr_1250,bench_idle_start_ns,431
purslane_snr_1250,bench_load_end_ns,66150
purslane_snr_1250,bench_load_start_ns,9894
purslane_snr_1250,cell_area_um2,5234.69
purslane_snr_1250,core_area_um2,29441.8
purslane_snr_1250,die_area_um2,30960.9
purslane_snr_1250,excepted_endpoints,10
purslane_snr_1250,exceptions,8
purslane_snr_1250,hold_slack_ns,0.009168
purslane_snr_1250,max_delays_ns,2.4
purslane_snr_1250,period_ns,0.8
purslane_snr_1250,power_mw,38.5817
purslane_snr_1250,setup_slack_ns,0.030219
purslane_snr_1250,synth_cells,29300
purslane_snr_1250,timed_endpoints,30307
purslane_snr_1250,wire_length_um,379877
purslane_snr_l2,bench_drain_cycles,2093
purslane_snr_l2,bench_idle_end_ns,16616
purslane_snr_l2,bench_idle_start_ns,479
purslane_snr_l2,bench_load_end_ns,125293
purslane_snr_l2,bench_load_start_ns,21127
purslane_snr_l2,cell_area_um2,4079.24
purslane_snr_l2,core_area_um2,16885.7
purslane_snr_l2,die_area_um2,18039.1
purslane_snr_l2,excepted_endpoints,12
purslane_snr_l2,exceptions,8
purslane_snr_l2,hold_slack_ns,0.007944
purslane_snr_l2,max_delays_ns,2.667
purslane_snr_l2,period_ns,0.889
purslane_snr_l2,power_mw,17.2487
purslane_snr_l2,setup_slack_ns,0.042932
purslane_snr_l2,synth_cells,22667
purslane_snr_l2,timed_endpoints,23475
purslane_snr_l2,wire_length_um,201251
purslane_snr_w256,bench_drain_cycles,2093
purslane_snr_w256,bench_idle_end_ns,16616
purslane_snr_w256,bench_idle_start_ns,479
purslane_snr_w256,bench_load_end_ns,73509
purslane_snr_w256,bench_load_start_ns,10995
purslane_snr_w256,cell_area_um2,6030.7
purslane_snr_w256,core_area_um2,29441.8
purslane_snr_w256,die_area_um2,30960.9
purslane_snr_w256,excepted_endpoints,8
purslane_snr_w256,exceptions,8
purslane_snr_w256,hold_slack_ns,0.007825
purslane_snr_w256,max_delays_ns,2.667
purslane_snr_w256,period_ns,0.889
purslane_snr_w256,power_mw,33.0152
purslane_snr_w256,setup_slack_ns,0.029319
purslane_snr_w256,synth_cells,31365
purslane_snr_w256,timed_endpoints,33590
purslane_snr_w256,wire_length_um,534173
