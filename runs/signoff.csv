name,figure,value
acq,bench_alarm_latency_cycles,14
acq,bench_report_latency_cycles,2249
acq,bench_sample_rate_msps,18
acq,cell_area_um2,696464
acq,core_area_um2,6.1539e+06
acq,die_area_um2,6.25992e+06
acq,excepted_endpoints,538
acq,exceptions,14
acq,hold_slack_ns,-2.39718
acq,max_delays_ns,11.1
acq,period_ns,11.111
acq,power_mw,145.416
acq,setup_slack_ns,-1.63189
acq,synth_cells,74872
acq,timed_endpoints,49719
acq,wire_length_um,3.35853e+06
