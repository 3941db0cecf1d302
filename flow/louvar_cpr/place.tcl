# louvar_cpr placement repair and detailed placement

# divided clock source
# The net into the divider's clock buffer carries axi_clk before the point
# where it is defined, so repair would buffer it as data. It stays as it is.
set_dont_touch [get_nets -of_objects [get_pins u_clock_divider.u_clock_buffer/A]]

# port buffers
buffer_ports -inputs -outputs

# test_mode repeaters
# test_mode runs from the west edge along the whole row to every tile, and
# neither buffer_ports nor repair touches a net that case analysis holds
# constant. A chain of buffers, one under each tile's pin, keeps its edges
# within the slew limit.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set test_net [[$block findBTerm test_mode] getNet]
set tile_pins {}
foreach iterm [$test_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cpr_tile"} {
        lappend tile_pins [list [[$iterm getBBox] xMin] $iterm]
    }
}
if {![llength $tile_pins]} { error "place: test_mode reaches no tile" }
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set feed $test_net
set index 0
foreach entry [lsort -integer -index 0 $tile_pins] {
    lassign $entry x iterm
    set repeater [odb::dbInst_create $block $repeater_master test_mode_repeater_$index]
    set net [odb::dbNet_create $block test_mode_chain_$index]
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $repeater setLocation $x [expr {[[$iterm getBBox] yMin] - 3 * $dbu}]
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    set feed $net
    incr index
}
puts "place: test_mode reaches the tiles through $index repeaters"

# Spread again around the port and scan output buffers.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# electrical repair
# scan_en reaches every flop of the top and each tile's south edge, so its
# fanout is bounded to give it a buffer tree.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# legalize
detailed_placement
check_placement -verbose

# timing repair on estimated wires
# Where some ends miss by more than the top can mend, such as paths through
# the tiles' pass-through pins, repair still closes every other end it can.
estimate_parasitics -placement
set_opt_config -close_reachable 1
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# scan enable tree
# Check that no net feeding the flops' SE pins has the whole fanout left.
set enable_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set enable_nets [[$iterm getNet] getName] [llength [[$iterm getNet] getITerms]]
}
set widest [tcl::mathfunc::max 0 {*}[dict values $enable_nets]]
puts "place: scan_en reaches the flops over [dict size $enable_nets] nets, at most $widest pins each"
if {[dict size $enable_nets] < 2 || $widest > 48} { error "place: scan_en has no buffer tree" }
