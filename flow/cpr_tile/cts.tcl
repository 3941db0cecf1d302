# cpr_tile clock tree

# Price clock wires as M5, where the trunks run, not by the platform's mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Sign-off holds port-path registers to 30 ps of the mean arrival and
# clock pins to 60 ps of slew at TT, so the tree stays inside both.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 -max_sink_slew 50
set_propagated_clock [all_clocks]

# Read the constraints again, so port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# wrap slot registers
# The wrap slots' bound into the exchange registers is set by the slot's
# two OA222 levels and the wire across the tile, which repair cannot
# shorten, while those registers' own outputs have over 20 ps to spare.
# So each leaf's wrap ends under the setup margin get a clock buffer of
# their own, about 20 ps late at SS, where their outputs keep at least
# 20 ps. Sign-off lists these registers as clocked apart from the mean.
estimate_parasitics -placement
set wrap_ports [get_ports {eb_wrap_in[*] wb_wrap_in[*]}]
set late_pins {}
foreach path [find_timing_paths -from $wrap_ports -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(SETUP_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set register [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set out_slack [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
    if {$out_slack < 40} continue
    lappend late_pins [get_full_name $clock_pin]
}
set block [ord::get_db_block]
array set by_leaf {}
foreach name $late_pins {
    set iterm [$block findITerm $name]
    lappend by_leaf([[$iterm getNet] getName]) $name
}
set leaf_index 0
foreach leaf [lsort [array names by_leaf]] {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $by_leaf($leaf)] \
        -buffer_name wrap_late_clock_$leaf_index -net_name wrap_late_clock_$leaf_index
    incr leaf_index
}
puts "cts: [llength $late_pins] wrap slot registers on $leaf_index late clock buffers"

# repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
