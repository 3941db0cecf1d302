name,figure,value
cpr_tile,bench_lanes,5
cpr_tile,bench_latency_cycles,33
cpr_tile,bench_symbols_per_cycle,40
cpr_tile,cell_area_um2,5773.49
cpr_tile,core_area_um2,7982.84
cpr_tile,die_area_um2,8398.08
cpr_tile,excepted_endpoints,976
cpr_tile,exceptions,5
cpr_tile,hold_slack_ns,0.003536
cpr_tile,max_delays_ns,1.57
cpr_tile,period_ns,0.666667
cpr_tile,power_mw,32.3139
cpr_tile,setup_slack_ns,0.000558
cpr_tile,synth_cells,33809
cpr_tile,timed_endpoints,22874
cpr_tile,wire_length_um,166590
