# louvar_cpr global route

# Only M7 runs over the tiles, so the symbol word to the register files
# crosses the row there. Keep the stock 0.25 reduction on M2 to M6 and leave
# M7 whole for it.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
global_route -congestion_report_file [file dirname $::env(STAGE_OUTPUT)]/congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# report on routed estimates
estimate_parasitics -global_routing
set report [file dirname $::env(STAGE_OUTPUT)]/routed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
