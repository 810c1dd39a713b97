name,figure,value
zoomraster-base,bench_record_stall_cycles,0
zoomraster-base,bench_spectrum_interval_cycles,257
zoomraster-base,cell_area_um2,662170
zoomraster-base,core_area_um2,5.3083e+06
zoomraster-base,die_area_um2,5.35728e+06
zoomraster-base,excepted_endpoints,2290
zoomraster-base,exceptions,20
zoomraster-base,hold_slack_ns,0.056411
zoomraster-base,max_delays_ns,72
zoomraster-base,period_ns,12
zoomraster-base,power_mw,196.959
zoomraster-base,setup_slack_ns,0.805347
zoomraster-base,synth_cells,67058
zoomraster-base,timed_endpoints,42502
zoomraster-base,wire_length_um,3.20078e+06
zoomraster-deep,bench_record_stall_cycles,0
zoomraster-deep,bench_spectrum_interval_cycles,257
zoomraster-deep,cell_area_um2,636365
zoomraster-deep,core_area_um2,5.29201e+06
zoomraster-deep,die_area_um2,5.34094e+06
zoomraster-deep,excepted_endpoints,2364
zoomraster-deep,exceptions,20
zoomraster-deep,hold_slack_ns,0.032526
zoomraster-deep,max_delays_ns,72
zoomraster-deep,period_ns,12
zoomraster-deep,power_mw,196.052
zoomraster-deep,setup_slack_ns,-17.2336
zoomraster-deep,synth_cells,66948
zoomraster-deep,timed_endpoints,42717
zoomraster-deep,wire_length_um,3.54903e+06
