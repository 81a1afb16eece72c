name,figure,value
fbc,bench_cycles_per_output,16
fbc,bench_refresh_cycles,5469
fbc,bench_rx_latency_cycles,2
fbc,cell_area_um2,1.29072e+06
fbc,core_area_um2,2.77093e+06
fbc,die_area_um2,2.84857e+06
fbc,excepted_endpoints,4180
fbc,exceptions,4
fbc,hold_slack_ns,0.116438
fbc,max_delays_ns,8
fbc,period_ns,8.333
fbc,power_mw,78.5001
fbc,setup_slack_ns,0.226525
fbc,synth_cells,161580
fbc,timed_endpoints,31882
fbc,wire_length_um,3.93798e+06
