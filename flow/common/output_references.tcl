# Output delays against a reference pin

# Sign-off's timer takes the reference pin of an output delay on the side
# of the check, late for setup and early for hold, as it does for an input
# delay. The router's timer takes it on the capture side, early for setup
# and late for hold, so it reads every such output path worse by the 5%
# derates' spread at the reference pin (about 20 ps at SS in the tile and
# 30 ps at FF in the top). The layout stages therefore shift each of these
# output delays by that spread, measured at the pin: -max at the slow
# corner, where setup binds, and -min at the fast one, where hold binds.
# The other corner is then read off by the difference of the two spreads,
# pessimistic for hold at SS and optimistic for setup at FF, where the
# output paths have over 150 ps of slack.
namespace eval ::output_references {
    variable calls {}
}

if {[info commands ::output_references::set_output_delay_as_given] eq ""} {
    rename ::set_output_delay ::output_references::set_output_delay_as_given
}

# Late minus early arrival of the clock's rising edge at the pin.
proc ::output_references::spread {clock pin side} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set scene [lindex $scenes 0]
    set wanted [expr {$side eq "-max" ? "ss" : "ff"}]
    if {$wanted in $scenes} { set scene $wanted }
    set scene_args [expr {[llength $scenes] > 1 ? [list -scene $scene] : {}}]
    with_output_to_variable text { report_arrival {*}$scene_args -digits 6 $pin }
    set head [string map {( \\( ) \\) ^ \\^} "([get_name $clock] ^) r "]
    if {![regexp "${head}(\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "output references: no rising [get_name $clock] arrival at [get_full_name $pin]"
    }
    expr {$late - $early}
}

# Set one recorded output delay, shifted by the spread of its reference pin.
proc ::output_references::apply {arguments} {
    set reference [lindex $arguments [expr {[lsearch -exact $arguments -reference_pin] + 1}]]
    set clock [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]]
    set side [expr {"-max" in $arguments ? "-max" : "-min"}]
    set delay [lindex $arguments end-1]
    set spread [spread $clock $reference $side]
    set shifted [expr {$side eq "-max" ? $delay - $spread : $delay + $spread}]
    set_output_delay_as_given {*}[lreplace $arguments end-1 end-1 $shifted]
}

proc ::set_output_delay {args} {
    if {"-reference_pin" ni $args} {
        return [::output_references::set_output_delay_as_given {*}$args]
    }
    foreach side {-max -min} {
        if {"-max" ni $args && "-min" ni $args} {
            set arguments [linsert $args 0 $side]
        } elseif {$side in $args} {
            set arguments $args
        } else {
            continue
        }
        lappend ::output_references::calls $arguments
        ::output_references::apply $arguments
    }
}

# Shift the delays again whenever the wires are estimated or extracted,
# since they change the spread.
proc align_output_references {} {
    foreach arguments $::output_references::calls {
        ::output_references::apply $arguments
    }
    if {[llength $::output_references::calls]} {
        puts "output references: [llength $::output_references::calls] output delays taken on the side of their check"
    }
}

foreach command {estimate_parasitics extract_parasitics} {
    if {[info commands ::output_references::${command}_as_given] eq ""} {
        rename ::$command ::output_references::${command}_as_given
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [uplevel 1 [list ::output_references::COMMAND_as_given {*}$args]]
            align_output_references
            return $result
        }]
    }
}
