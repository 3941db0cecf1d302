name,figure,value
cpr_tile,bench_lanes,5
cpr_tile,bench_latency_cycles,33
cpr_tile,bench_symbols_per_cycle,40
cpr_tile,cell_area_um2,5760.38
cpr_tile,core_area_um2,7982.84
cpr_tile,die_area_um2,8398.08
cpr_tile,excepted_endpoints,976
cpr_tile,exceptions,5
cpr_tile,hold_slack_ns,0.007175
cpr_tile,max_delays_ns,1.57
cpr_tile,period_ns,0.666667
cpr_tile,power_mw,32.612
cpr_tile,setup_slack_ns,0.001381
cpr_tile,synth_cells,33944
cpr_tile,tile_aspect,2
cpr_tile,timed_endpoints,23000
cpr_tile,wire_length_um,164892
louvar_cpr,bench_lanes,5
louvar_cpr,bench_latency_cycles,33
louvar_cpr,bench_symbols_per_cycle,40
louvar_cpr,cell_area_um2,3000.61
louvar_cpr,core_area_um2,111578
louvar_cpr,die_area_um2,113296
louvar_cpr,excepted_endpoints,12
louvar_cpr,exceptions,17
louvar_cpr,full_rate,0
louvar_cpr,hold_slack_ns,0.004453
louvar_cpr,period_ns,0.666667
louvar_cpr,power_mw,394.008
louvar_cpr,setup_slack_ns,0.007572
louvar_cpr,synth_cells,11178
louvar_cpr,timed_endpoints,22904
louvar_cpr,wire_length_um,420059
louvar_cpr_eco2,bench_lanes,5
louvar_cpr_eco2,bench_latency_cycles,33
louvar_cpr_eco2,bench_symbols_per_cycle,40
louvar_cpr_eco2,cell_area_um2,3000.61
louvar_cpr_eco2,core_area_um2,111578
louvar_cpr_eco2,die_area_um2,113296
louvar_cpr_eco2,excepted_endpoints,12
louvar_cpr_eco2,exceptions,17
louvar_cpr_eco2,full_rate,0
louvar_cpr_eco2,hold_slack_ns,0.004407
louvar_cpr_eco2,period_ns,0.666667
louvar_cpr_eco2,power_mw,394.01
louvar_cpr_eco2,setup_slack_ns,0.007577
louvar_cpr_eco2,synth_cells,11163
louvar_cpr_eco2,timed_endpoints,22908
louvar_cpr_eco2,wire_length_um,420748
louvar_cpr_eco3,bench_lanes,5
louvar_cpr_eco3,bench_latency_cycles,33
louvar_cpr_eco3,bench_symbols_per_cycle,40
louvar_cpr_eco3,cell_area_um2,3000.61
louvar_cpr_eco3,core_area_um2,111578
louvar_cpr_eco3,die_area_um2,113296
louvar_cpr_eco3,excepted_endpoints,22
louvar_cpr_eco3,exceptions,19
louvar_cpr_eco3,full_rate,0
louvar_cpr_eco3,hold_slack_ns,0.004423
louvar_cpr_eco3,multicycles,3
louvar_cpr_eco3,period_ns,0.666667
louvar_cpr_eco3,power_mw,394.01
louvar_cpr_eco3,setup_slack_ns,0.007577
louvar_cpr_eco3,synth_cells,11204
louvar_cpr_eco3,timed_endpoints,22908
louvar_cpr_eco3,wire_length_um,420853
