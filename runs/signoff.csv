name,figure,value
grf_eu,bench_cycles,2335
grf_eu,bench_throughput_pct,100
grf_eu,cell_area_um2,12232
grf_eu,core_area_um2,43020.1
grf_eu,die_area_um2,43427.9
grf_eu,excepted_endpoints,0
grf_eu,exceptions,2
grf_eu,hold_slack_ns,0.007972
grf_eu,period_ns,0.833
grf_eu,power_mw,93.2243
grf_eu,setup_slack_ns,0.000893
grf_eu,synth_cells,64969
grf_eu,timed_endpoints,63883
grf_eu,wire_length_um,1.23047e+06
grf_eu_rev2,bench_cycles,2335
grf_eu_rev2,bench_throughput_pct,100
grf_eu_rev2,cell_area_um2,12320.9
grf_eu_rev2,core_area_um2,40726.4
grf_eu_rev2,die_area_um2,41134.1
grf_eu_rev2,excepted_endpoints,0
grf_eu_rev2,exceptions,2
grf_eu_rev2,hold_slack_ns,0.007968
grf_eu_rev2,period_ns,0.833
grf_eu_rev2,power_mw,93.5873
grf_eu_rev2,setup_slack_ns,0.005354
grf_eu_rev2,synth_cells,64969
grf_eu_rev2,timed_endpoints,63883
grf_eu_rev2,wire_length_um,1.26285e+06
grf_top,bench_cycles,294
grf_top,bench_throughput_pct,100
grf_top,bench_throughput_pct_eu0,100
grf_top,bench_throughput_pct_eu1,100
grf_top,bench_throughput_pct_eu2,100
grf_top,bench_throughput_pct_eu3,100
grf_top,bench_throughput_pct_eu4,100
grf_top,bench_throughput_pct_eu5,100
grf_top,cell_area_um2,10230.6
grf_top,core_area_um2,385615
grf_top,die_area_um2,388853
grf_top,excepted_endpoints,292
grf_top,exceptions,24
grf_top,hold_slack_ns,0.004156
grf_top,max_delays_ns,15.833
grf_top,period_ns,0.833
grf_top,power_mw,603.328
grf_top,setup_slack_ns,0.00522
grf_top,synth_cells,25130
grf_top,timed_endpoints,71349
grf_top,wire_length_um,3.85734e+06
grf_top_rev2,bench_cycles,294
grf_top_rev2,bench_throughput_pct,100
grf_top_rev2,bench_throughput_pct_eu0,100
grf_top_rev2,bench_throughput_pct_eu1,100
grf_top_rev2,bench_throughput_pct_eu2,100
grf_top_rev2,bench_throughput_pct_eu3,100
grf_top_rev2,bench_throughput_pct_eu4,100
grf_top_rev2,bench_throughput_pct_eu5,100
grf_top_rev2,cell_area_um2,8971.03
grf_top_rev2,core_area_um2,371438
grf_top_rev2,die_area_um2,374650
grf_top_rev2,excepted_endpoints,292
grf_top_rev2,exceptions,24
grf_top_rev2,hold_slack_ns,0.005088
grf_top_rev2,max_delays_ns,15.833
grf_top_rev2,period_ns,0.833
grf_top_rev2,power_mw,603.521
grf_top_rev2,setup_slack_ns,0.005839
grf_top_rev2,synth_cells,25130
grf_top_rev2,timed_endpoints,71349
grf_top_rev2,wire_length_um,3.79906e+06
