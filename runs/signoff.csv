name,figure,value
acq_group,bench_report_latency,150
acq_group,cell_area_um2,568308
acq_group,core_area_um2,1.51514e+06
acq_group,die_area_um2,1.55843e+06
acq_group,excepted_endpoints,2598
acq_group,exceptions,8
acq_group,hold_slack_ns,0.132531
acq_group,max_delays_ns,47.2727
acq_group,period_ns,7.2727
acq_group,power_mw,38.676
acq_group,report_latency_spread,0
acq_group,setup_slack_ns,0.347847
acq_group,synth_cells,22059
acq_group,timed_endpoints,25757
acq_group,wire_length_um,1.24721e+06
acq_top,bench_adc_msps,128
acq_top,cell_area_um2,953768
acq_top,core_area_um2,1.12236e+07
acq_top,die_area_um2,1.13411e+07
acq_top,excepted_endpoints,2114
acq_top,exceptions,24
acq_top,hold_slack_ns,0.125736
acq_top,max_delays_ns,47.2727
acq_top,period_ns,7.2727
acq_top,power_mw,211.922
acq_top,setup_slack_ns,0.124783
acq_top,synth_cells,38039
acq_top,timed_endpoints,38337
acq_top,wire_length_um,3.4531e+06
acq_top_eco,bench_adc_msps,128
acq_top_eco,cell_area_um2,953768
acq_top_eco,core_area_um2,1.12236e+07
acq_top_eco,die_area_um2,1.13411e+07
acq_top_eco,excepted_endpoints,2116
acq_top_eco,exceptions,24
acq_top_eco,hold_slack_ns,0.125736
acq_top_eco,max_delays_ns,47.2727
acq_top_eco,period_ns,7.2727
acq_top_eco,power_mw,211.925
acq_top_eco,setup_slack_ns,0.118789
acq_top_eco,synth_cells,38024
acq_top_eco,timed_endpoints,38343
acq_top_eco,wire_length_um,3.4576e+06
