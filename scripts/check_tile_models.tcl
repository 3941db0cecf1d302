# Port paths of the tile for the model check

set result $::env(MODEL_PATHS)
set corner $::env(MODEL_CORNER)

# design at one corner
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_DB)

# The router's own settings, which make its timer take a gate's inputs one
# at a time as sign-off's does.
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}

# The port delays count from a register's clock pin once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# Stop on a driver with loads that the parasitics leave out.
source scripts/unannotated_drivers.tcl
set unused [unannotated_drivers "model paths"]
puts "model paths: $corner, $unused unannotated drivers without loads"

set clock_names {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_names [get_name $source] }
}

set handle [open $result w]
puts $handle "# model paths of [current_design] at $corner"
foreach name $clock_names {
    puts $handle "# clock $name"
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    puts $handle "# port [get_name $port] $direction"
    switch -- $direction {
        input { lappend inputs $port }
        output { lappend outputs $port }
        power - ground {}
        default { error "model paths: port [get_name $port] is $direction" }
    }
}
close $handle

proc report {head args} {
    set handle [open $::result a]
    puts $handle "# report $head"
    close $handle
    report_checks {*}$args -format json -digits 4 >> $::result
}

# Paths from each data input to every endpoint, the worst to each, and
# from each input to every output by the edge at the output.
set limit 1000000
foreach port $inputs {
    set name [get_name $port]
    if {$name in $clock_names} continue
    foreach edge {rise fall} {
        foreach delay {max min} {
            report "from $name $edge $delay" -${edge}_from $port -path_delay $delay \
                -group_path_count $limit -endpoint_path_count 1
            report "through $name $edge $delay" -from $port -${edge}_to [all_outputs] -path_delay $delay \
                -group_path_count $limit -endpoint_path_count 1
        }
    }
}

# Paths from the registers to each output.
foreach port $outputs {
    set name [get_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            report "to $name $edge $delay" -from [all_registers -clock_pins] -${edge}_to $port \
                -path_delay $delay -group_path_count 1
        }
    }
}

set handle [open $result a]
puts $handle "# end"
close $handle
puts "model paths: $corner, [llength $inputs] inputs and [llength $outputs] outputs in $result"
