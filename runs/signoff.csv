name,figure,value
acq_group,bench_report_latency,150
acq_group,bench_stream_end_ns,287589
acq_group,bench_stream_start_ns,8053.74
acq_group,cell_area_um2,560492
acq_group,core_area_um2,1.51514e+06
acq_group,die_area_um2,1.55843e+06
acq_group,excepted_endpoints,2598
acq_group,exceptions,8
acq_group,hold_slack_ns,0.1278
acq_group,max_delays_ns,47.2727
acq_group,period_ns,7.2727
acq_group,power_mw,19.0516
acq_group,report_latency_spread,0
acq_group,setup_slack_ns,0.313421
acq_group,synth_cells,20664
acq_group,timed_endpoints,26109
acq_group,wire_length_um,1.35427e+06
acq_top,bench_adc_msps,128
acq_top,bench_stream_end_ns,111368
acq_top,bench_stream_start_ns,41384.1
acq_top,cell_area_um2,913218
acq_top,core_area_um2,1.12236e+07
acq_top,die_area_um2,1.13411e+07
acq_top,excepted_endpoints,2124
acq_top,exceptions,24
acq_top,hold_slack_ns,0.120116
acq_top,max_delays_ns,47.2727
acq_top,period_ns,7.2727
acq_top,power_mw,155.092
acq_top,setup_slack_ns,0.623182
acq_top,synth_cells,31559
acq_top,timed_endpoints,38453
acq_top,wire_length_um,3.38274e+06
