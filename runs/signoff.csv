name,figure,value
purslane_snr,bench_drain_cycles,2093
purslane_snr,bench_idle_end_ns,16616
purslane_snr,bench_idle_start_ns,479
purslane_snr,bench_load_end_ns,73509
purslane_snr,bench_load_start_ns,10995
purslane_snr,cell_area_um2,5179.92
purslane_snr,core_area_um2,29441.8
purslane_snr,die_area_um2,30960.9
purslane_snr,excepted_endpoints,8
purslane_snr,exceptions,8
purslane_snr,hold_slack_ns,0.009769
purslane_snr,max_delays_ns,2.667
purslane_snr,period_ns,0.889
purslane_snr,power_mw,34.667
purslane_snr,setup_slack_ns,0.035432
purslane_snr,synth_cells,28670
purslane_snr,timed_endpoints,30294
purslane_snr,wire_length_um,386665
