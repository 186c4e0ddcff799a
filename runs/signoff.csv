name,figure,value
grf_eu,bench_cycles,2335
grf_eu,bench_throughput_pct,100
grf_eu,cell_area_um2,12349.5
grf_eu,core_area_um2,43020.1
grf_eu,die_area_um2,43427.9
grf_eu,excepted_endpoints,0
grf_eu,exceptions,2
grf_eu,hold_slack_ns,0.006821
grf_eu,period_ns,0.833
grf_eu,power_mw,93.4943
grf_eu,setup_slack_ns,-0.007712
grf_eu,synth_cells,64873
grf_eu,timed_endpoints,63834
grf_eu,wire_length_um,1.23752e+06
