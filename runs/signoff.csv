name,figure,value
acq,bench_alarm_latency_cycles,14
acq,bench_report_latency_cycles,2249
acq,bench_sample_rate_msps,18
acq,cell_area_um2,727315
acq,core_area_um2,6.16861e+06
acq,die_area_um2,6.27476e+06
acq,excepted_endpoints,538
acq,exceptions,17
acq,hold_slack_ns,0.052346
acq,max_delays_ns,11.1
acq,period_ns,11.111
acq,power_mw,128.79
acq,setup_slack_ns,0.625811
acq,synth_cells,76250
acq,timed_endpoints,49778
acq,wire_length_um,3.20727e+06
