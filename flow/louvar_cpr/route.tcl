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
# Setup is repaired to SETUP_MARGIN, since sign-off's extraction read the
# top's paths a few ps slower than the flow's. The rounds' new buffers can
# drive long wires (a rebuffer's 200 um net read 329.6 ps of slew at SS in
# sign-off, 320 allowed, and 320.4 in the flow), so each round also
# repairs slew and load with SLEW_MARGIN percent in hand, and a round
# follows while a pin is over its limit.
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

for {set round 1} {$round <= 3} {incr round} {
    extract_wires
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set axi_hold [axi_shift_hold_slack]
    set slews [sta::max_slew_violation_count]
    puts [format "route: round %d, setup %.2f ps, hold %.2f ps, AXI hold in shift %.2f ps, %d pins over their slew limit" \
        $round $setup $hold $axi_hold $slews]
    if {$setup >= $::env(SETUP_MARGIN) && $hold >= $::env(HOLD_MARGIN) && $axi_hold >= $::env(HOLD_MARGIN)
        && $slews == 0} break

    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold $::env(HOLD_MARGIN)
    repair_axi_shift_hold $::env(HOLD_MARGIN)
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $stage_dir/route_drc.rpt \
        -or_seed 1 -verbose 1
}
extract_wires
puts [format "route: final, setup %.2f ps, hold %.2f ps, AXI hold in shift %.2f ps, %d pins over their slew limit" \
    [worst_slack -max] [worst_slack -min] [axi_shift_hold_slack] [sta::max_slew_violation_count]]
