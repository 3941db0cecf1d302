# Port delays against a reference pin

# Sign-off's timer reads the constraints with one corner loaded and the
# layout's wires annotated, so at_mean_arrival gives each corner the
# register nearest that corner's mean on those wires, and it takes the
# pin's arrival on the side of the check, late for setup and early for
# hold, at inputs and outputs alike. The router's copy of the helper
# ranks once, before any wires, and its timer takes an output's pin on
# the capture side. So the layout stages choose the pins here, again
# after every estimate or extraction: -max delays from the slow corner's
# pin, where setup binds, and -min delays from the fast corner's, where
# hold binds.
namespace eval ::port_references {
    variable calls {}
    variable means {}
    variable chosen
    array set chosen {}
}

if {[info commands ::port_references::set_output_delay_as_given] eq ""} {
    rename ::set_output_delay ::port_references::set_output_delay_as_given
    rename ::set_input_delay ::port_references::set_input_delay_as_given
}

# The scene that a side of the check is read at.
proc ::port_references::scene {side} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set wanted [expr {$side eq "-max" ? "ss" : "ff"}]
    expr {$wanted in $scenes ? $wanted : [lindex $scenes 0]}
}

# {source_edge pin_edge} {early late} for each edge of the clock at the pin.
proc ::port_references::arrivals {clock pin scene} {
    set scene_args [expr {[llength [sta::scenes]] > 1 ? [list -scene $scene] : {}}]
    with_output_to_variable text { report_arrival {*}$scene_args -digits 6 $pin }
    set name [get_name $clock]
    set found {}
    foreach {line label source rise_early rise_late fall_early fall_late} \
        [regexp -all -inline -line {^\s*\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        if {$label ne $name} continue
        set source [expr {$source eq "^" ? "rise" : "fall"}]
        if {$rise_early ne "---"} { dict set found [list $source rise] [list $rise_early $rise_late] }
        if {$fall_early ne "---"} { dict set found [list $source fall] [list $fall_early $fall_late] }
    }
    return $found
}

# Edge of the clock pin that launches or opens the register; none for
# clock gates and dividers, whose outputs carry a clock.
proc ::port_references::active_edge {pin} {
    set edge ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set arc_set [$edges next]
        set role [$arc_set role]
        if {$role ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$arc_set to_pin]]} {
            set edge ""
            break
        }
        if {$role ne "combinational"} {
            set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $edge
}

# Choose the pin of each scene for the clock. Every register counts for
# the mean by the active edge, latches too, and the pin is the register
# whose upright rising arrival lies nearest it; ties go by name.
proc ::port_references::choose {clock} {
    set name [get_name $clock]
    set edge_time [dict create \
        rise [sta::time_sta_ui [lindex [$clock waveform] 0]] \
        fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
    set sinks {}
    foreach pin [all_registers -clock $name -clock_pins] {
        # Macros and hardened blocks are no sinks of the tree. The router
        # does not mark a register file as a macro, so ask the database.
        set instance [sta::sta_to_db_inst [$pin instance]]
        if {[[$instance getMaster] isBlock]} continue
        set edge [active_edge $pin]
        if {$edge ne ""} { lappend sinks $pin $edge }
    }
    foreach scene [lsort -unique [lmap side {-max -min} { scene $side }]] {
        set latencies {}
        set upright {}
        foreach {pin edge} $sinks {
            set bounds {}
            dict for {key times} [arrivals $clock $pin $scene] {
                lassign $key source at_pin
                lassign $times early late
                set offset [dict get $edge_time $source]
                if {$at_pin eq $edge} { lappend bounds [expr {$early - $offset}] [expr {$late - $offset}] }
                if {$key eq {rise rise}} { dict set upright $pin [expr {($early + $late) / 2 - $offset}] }
            }
            if {[llength $bounds]} {
                lappend latencies [expr {([tcl::mathfunc::min {*}$bounds] + [tcl::mathfunc::max {*}$bounds]) / 2}]
            }
        }
        if {![llength $latencies] || ![dict size $upright]} {
            error "port references: no register of [get_name $clock] to count port delays from at $scene"
        }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set ranked [lmap {pin time} $upright { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
        set ::port_references::chosen($name,$scene) $pin
        puts [format "port references: %s at %s from %s, %.2f ps off the mean of %d registers" \
            $name $scene $label $off [llength $latencies]]
    }
}

proc ::port_references::at_mean_arrival {clock} {
    set clock [lindex [get_clocks $clock] 0]
    set name [get_name $clock]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $name]
    }
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { set_propagated_clock $other }
    }
    choose $clock
    set pin $::port_references::chosen($name,[scene -max])
    dict set ::port_references::means $pin $name
    return [list -clock $name -reference_pin $pin]
}

# Take over at_mean_arrival each time the constraints source the helper.
proc ::port_references::replace_helper {args} {
    if {[info procs ::at_mean_arrival] ne ""} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} ::port_references::at_mean_arrival
    }
}
if {[lsearch -exact [trace info execution source] {leave ::port_references::replace_helper}] < 0} {
    trace add execution source leave ::port_references::replace_helper
}

# Set one recorded delay from its side's pin. Sign-off's timer gives a
# path to an output no reconvergence credit between the reference pin's
# clock path and the launching register's, where the router's timer does
# (13 ps on a block_sum register's path to a wrap output in the tile).
# So a -max output delay is set against the ideal edge, moved by the
# slow corner pin's late arrival; at the fast corner, whose latency is
# shorter, such paths then read optimistic, and their setup does not
# bind there. Input delays and -min output delays keep their pin, since a
# number would track no corner, and an output's -min delay is moved by
# the pin's spread so that it counts from the early arrival.
proc ::port_references::apply {command side arguments} {
    set at [expr {[lsearch -exact $arguments -reference_pin] + 1}]
    set reference [lindex $arguments $at]
    if {[string match mean:* $reference]} {
        set reference $::port_references::chosen([string range $reference 5 end],[scene $side])
        set arguments [lreplace $arguments $at $at $reference]
    }
    if {$command eq "set_output_delay"} {
        set clock [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]]
        set found [arrivals $clock $reference [scene $side]]
        if {![dict exists $found {rise rise}]} {
            error "port references: no rising [get_name $clock] arrival at [get_full_name $reference]"
        }
        lassign [dict get $found {rise rise}] early late
        set delay [lindex $arguments end-1]
        if {$side eq "-max"} {
            set offset [sta::time_sta_ui [lindex [$clock waveform] 0]]
            set arguments [lreplace [lreplace $arguments end-1 end-1 [expr {$delay - ($late - $offset)}]] $at-1 $at]
        } else {
            set arguments [lreplace $arguments end-1 end-1 [expr {$delay + $late - $early}]]
        }
    }
    ${command}_as_given {*}$arguments
}

# Record a delay with a reference pin for each side, the mean's pin by
# its clock, so that a second reading of the constraints replaces it.
proc ::port_references::record {command args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0 || ($command eq "set_input_delay" && ![dict exists $::port_references::means [lindex $args $at+1]])} {
        return [${command}_as_given {*}$args]
    }
    set reference [lindex $args $at+1]
    if {[dict exists $::port_references::means $reference]} {
        set args [lreplace $args $at+1 $at+1 mean:[dict get $::port_references::means $reference]]
    }
    foreach side {-max -min} {
        if {"-max" ni $args && "-min" ni $args} {
            set arguments [linsert $args 0 $side]
        } elseif {$side in $args} {
            set arguments $args
        } else {
            continue
        }
        dict set ::port_references::calls [list $command $side $arguments] 1
        apply $command $side $arguments
    }
}

proc ::set_input_delay {args} { ::port_references::record set_input_delay {*}$args }
proc ::set_output_delay {args} { ::port_references::record set_output_delay {*}$args }

# Choose the pins again and set every recorded delay from them whenever
# the wires are estimated or extracted, since the wires move the mean
# and the arrivals.
proc align_port_references {} {
    if {![dict size $::port_references::calls]} return
    foreach name [lsort -unique [dict values $::port_references::means]] {
        ::port_references::choose [lindex [get_clocks $name] 0]
    }
    dict for {key _} $::port_references::calls {
        ::port_references::apply {*}$key
    }
    puts "port references: [dict size $::port_references::calls] port delays set from their side's pin"
}

foreach command {estimate_parasitics extract_parasitics} {
    if {[info commands ::port_references::${command}_as_given] eq ""} {
        rename ::$command ::port_references::${command}_as_given
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [uplevel 1 [list ::port_references::COMMAND_as_given {*}$args]]
            align_port_references
            return $result
        }]
    }
}
