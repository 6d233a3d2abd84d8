name,figure,value
acq,bench_alarm_latency_cycles,14
acq,bench_report_latency_cycles,2249
acq,bench_sample_rate_msps,18
acq,cell_area_um2,728771
acq,core_area_um2,6.16861e+06
acq,die_area_um2,6.27476e+06
acq,excepted_endpoints,538
acq,exceptions,17
acq,hold_slack_ns,0.05414
acq,max_delays_ns,11.1
acq,period_ns,11.111
acq,power_mw,144.971
acq,setup_slack_ns,0.34953
acq,synth_cells,75509
acq,timed_endpoints,51352
acq,wire_length_um,3.11777e+06
acq_eco,bench_alarm_latency_cycles,14
acq_eco,bench_report_latency_cycles,2249
acq_eco,bench_sample_rate_msps,18
acq_eco,cell_area_um2,728771
acq_eco,core_area_um2,6.16861e+06
acq_eco,die_area_um2,6.27476e+06
acq_eco,excepted_endpoints,538
acq_eco,exceptions,17
acq_eco,hold_slack_ns,0.05414
acq_eco,max_delays_ns,11.1
acq_eco,period_ns,11.111
acq_eco,power_mw,144.97
acq_eco,setup_slack_ns,0.34953
acq_eco,synth_cells,75116
acq_eco,timed_endpoints,51352
acq_eco,wire_length_um,3.11788e+06
