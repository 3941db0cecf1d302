# louvar_cpr detailed route

set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# route
# M7 is the top layer. It crosses the tiles, whose views block M1 to M6.
detailed_route -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $stage_dir/route_drc.rpt \
    -or_seed 1 -verbose 1

# antennas
# ASAP7's technology LEF states no antenna rules, so this count is zero on
# this kit. It stays so that the stage stops on a kit that has them.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas > 0} {
    error "route: $antennas nets break the antenna rules, see $stage_dir/antenna.rpt"
}
puts "route: no antenna violations"

# repair on extracted wires
# Only the ends under the margins are repaired, and the change is routed
# again, for up to three rounds while an end stays under them. The router's
# own routed repair keeps a reserve of about 7 ps on every end, which took
# the top from 1,800 to over 3,000 hold buffers to mend 7 to 30 ends that
# missed by a few ps.
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

for {set round 1} {$round <= 3} {incr round} {
    extract_wires
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "route: round %d, setup %.2f ps, hold %.2f ps" $round $setup $hold]
    if {$setup >= 0 && $hold >= $::env(HOLD_MARGIN)} break

    global_route -start_incremental
    repair_timing -setup
    repair_hold $::env(HOLD_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $stage_dir/route_drc.rpt \
        -or_seed 1 -verbose 1
}
