# louvar_cpr placement repair and detailed placement

# divided clock source
# The net into the divider's clock buffer carries axi_clk before the point
# where it is defined, so repair would buffer it as data. It stays as it is.
set_dont_touch [get_nets -of_objects [get_pins u_clock_divider.u_clock_buffer/A]]

# port buffers
buffer_ports -inputs -outputs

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
