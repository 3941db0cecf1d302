# Late clock for the last wrap ends

# A few wrap slot ends into the exchange registers can stay short after
# the routed repair, by two OA222 levels and the wire across the tile. The
# registers' own outputs have tens of ps to spare, so each such register
# gets a clock buffer of its own, about 20 ps late at SS, and the change is
# routed. Only registers whose outputs have 25 ps take it, and only the
# new buffers move.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set wrap_ports [get_ports {eb_wrap_in[*] wb_wrap_in[*]}]
set late_pins {}
foreach path [find_timing_paths -from $wrap_ports -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set register [get_cells -of_objects $pin]
    set out_slack [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
    if {$out_slack < 25} {
        puts "late clock: [get_full_name $register] keeps only $out_slack ps on its output, left as it is"
        continue
    }
    lappend late_pins [get_full_name [get_pins -of_objects $register -filter "name == CLK"]]
}

global_route -start_incremental
set index 0
set touched {}
foreach name $late_pins {
    set iterm [$block findITerm $name]
    lappend touched [$iterm getNet]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name late_clock_$index -net_name late_clock_$index
    incr index
}
puts "late clock: $index wrap registers on a late clock buffer of their own"

set locked {}
foreach inst [$block getInsts] {
    if {[string match late_clock_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {$index > 0} {
    detailed_route -output_drc [file dirname $::env(STAGE_OUTPUT)]/late_clock_drc.rpt -or_seed 1 -verbose 1
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
