# Hand-off constraints

# technology and cells
foreach lef $::env(LEFS) {
    read_lef $lef
}

# libraries of the session's corners
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# final layout and its parasitics
if {[file extension $::env(HANDOFF_DB)] eq ".def"} {
    read_def $::env(HANDOFF_DB)
} else {
    read_db $::env(HANDOFF_DB)
}
read_spef $::env(HANDOFF_SPEF)

# constraints as sign-off reads them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# write the resolved constraints
set raw $::env(HANDOFF_SDC).raw
write_sdc -no_timestamp -digits 6 $raw

# Name the driving cell without a library, since a timer at another corner
# holds another one. State the units and the analysis, which the source
# leaves to the libraries and to the timer.
set handle [open $raw]
set lines [split [read -nonewline $handle] \n]
close $handle

set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# $::env(TOP) $::env(HANDOFF_MODE) mode, hand-off constraints"
puts $handle "# Written from [file tail $::env(HANDOFF_DB)] and [file tail $::env(HANDOFF_SOURCE_SDC)] with every port delay's reference pin resolved"
puts $handle "# at [string toupper [join $corners {, }]]. Times in ps, loads in fF."
puts $handle "set_units -time ps -capacitance fF"
puts $handle "set_operating_conditions -analysis_type on_chip_variation"
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    puts $handle $line
}
close $handle
file delete $raw
puts "handoff sdc: wrote $::env(HANDOFF_SDC)"
