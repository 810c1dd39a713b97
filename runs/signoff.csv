name,figure,value
zoomraster-base,bench_record_stall_cycles,0
zoomraster-base,bench_spectrum_interval_cycles,257
zoomraster-base,cell_area_um2,634437
zoomraster-base,core_area_um2,5.29201e+06
zoomraster-base,die_area_um2,5.34094e+06
zoomraster-base,excepted_endpoints,2326
zoomraster-base,exceptions,20
zoomraster-base,hold_slack_ns,-0.011467
zoomraster-base,max_delays_ns,72
zoomraster-base,period_ns,12
zoomraster-base,power_mw,195.821
zoomraster-base,setup_slack_ns,-10.2706
zoomraster-base,synth_cells,66948
zoomraster-base,timed_endpoints,42698
zoomraster-base,wire_length_um,3.52445e+06
zoomraster-deep,bench_record_stall_cycles,0
zoomraster-deep,bench_spectrum_interval_cycles,257
zoomraster-deep,cell_area_um2,619482
zoomraster-deep,core_area_um2,5.02334e+06
zoomraster-deep,die_area_um2,5.07145e+06
zoomraster-deep,excepted_endpoints,2254
zoomraster-deep,exceptions,20
zoomraster-deep,hold_slack_ns,-2.57611
zoomraster-deep,max_delays_ns,72
zoomraster-deep,period_ns,12
zoomraster-deep,power_mw,197.446
zoomraster-deep,setup_slack_ns,-9.73537
zoomraster-deep,synth_cells,66905
zoomraster-deep,timed_endpoints,42662
zoomraster-deep,wire_length_um,3.52946e+06
