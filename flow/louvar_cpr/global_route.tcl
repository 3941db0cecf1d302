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
repair_hold $::env(HOLD_MARGIN)

# scan shift hold
# In shift the clock mux feeds the AXI registers from clk, a clock path that
# functional timing never sees, so the scan paths are repaired once more with
# test_mode and scan_en held high. Only the scan inputs are repaired in this
# pass. The router's timer still checks the flops' D pins, which the scan
# enable has deselected, and the other ends would only be padded again to the
# margin. The routed repair, which keeps the same margin, runs in functional
# mode and repeats the AXI pass below.
# The AXI registers' data pins, which the mux clocks from clk in shift,
# get a pass of their own with the AXI inputs timed as the shift
# constraints time them (hold_repair.tcl).
set other_ends [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"]
foreach pin [get_pins -of_objects [get_cells -filter "is_macro" *] -filter "direction == input"] {
    if {![string match scan_in* [get_property $pin lib_pin_name]]} { lappend other_ends $pin }
}
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_false_path -hold -to $other_ends
repair_hold $::env(HOLD_MARGIN)
unset_path_exceptions -hold -to $other_ends
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_axi_shift_hold $::env(HOLD_MARGIN)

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
