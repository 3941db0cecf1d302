# Hold repair with delay cells

# The kit's delay cells give up to twice the delay of a buffer of the same
# area (HB4xp67 34 ps for the 0.102 um2 of BUFx4's 18 ps at FF), so hold
# repair may take them, and only hold repair: the small-drive rule bars
# them everywhere else.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $delay_cells
}

# AXI data pins in shift
# In shift the clock mux gives the slave's registers clk, and sign-off's
# shift constraints time every input on clk from the mean register of
# clk, the slave's registers among them. The functional constraints that
# the layout stages read time the AXI inputs on axi_clk, which the mux
# then blocks, so the flow read those paths about 85 ps short and could
# not mend them within their functional setup, while sign-off read seven
# of them up to 6.6 ps short at FF. This pass times the AXI inputs as the
# shift constraints do and repairs the slave's data pins alone; every
# other end is taken out of hold for it.
proc axi_shift_begin {} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set inputs [get_ports -filter "direction == input" s_axi_*]
    unset_input_delay -clock [get_clocks axi_clk] $inputs
    ::port_references::choose [get_clocks clk]
    set pin $::port_references::chosen(clk,[::port_references::scene -min])
    ::port_references::set_input_delay_as_given -clock clk -min -reference_pin $pin 0 $inputs
    set ends {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"] {
        if {![string match u_axi.* [get_full_name $pin]]} { lappend ends $pin }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "is_macro" *] -filter "direction == input"] {
        lappend ends $pin
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"] {
        lappend ends $pin
    }
    set_false_path -hold -to $ends
    set_false_path -hold -to [all_outputs]
    return [list $inputs $ends]
}

proc axi_shift_end {state} {
    lassign $state inputs ends
    unset_path_exceptions -hold -to $ends
    unset_path_exceptions -hold -to [all_outputs]
    unset_input_delay -clock [get_clocks clk] -min $inputs
    set_case_analysis 0 [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    align_port_references
}

proc axi_shift_hold_slack {} {
    set state [axi_shift_begin]
    set slack [worst_slack -min]
    axi_shift_end $state
    return $slack
}

proc repair_axi_shift_hold {margin} {
    set state [axi_shift_begin]
    puts [format "axi shift hold: %.2f ps before repair" [worst_slack -min]]
    repair_hold $margin
    puts [format "axi shift hold: %.2f ps after repair" [worst_slack -min]]
    axi_shift_end $state
}
