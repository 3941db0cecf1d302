# cpr_tile detailed route

set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# route
detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1

# antennas
# The kit's LEF gives no antenna rules and no diode cell, so bridges are the
# only repair there is, and the stage stops on any violation left.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas > 0} {
    error "route: $antennas antenna violations left, see $stage_dir/antenna.rpt"
}
puts "route: no antenna violations"

# wires for the routed repair
# Extract once here, so that the output delays that follow a reference pin
# are shifted by the spread on the routed tree before the repair.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
