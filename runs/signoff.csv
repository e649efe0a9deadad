name,figure,value
acq_group,bench_report_latency,150
acq_group,cell_area_um2,558984
acq_group,core_area_um2,1.51514e+06
acq_group,die_area_um2,1.55843e+06
acq_group,excepted_endpoints,2598
acq_group,exceptions,8
acq_group,hold_slack_ns,0.133888
acq_group,max_delays_ns,47.2727
acq_group,period_ns,7.2727
acq_group,power_mw,38.1537
acq_group,report_latency_spread,0
acq_group,setup_slack_ns,0.785566
acq_group,synth_cells,22040
acq_group,timed_endpoints,25757
acq_group,wire_length_um,1.23124e+06
