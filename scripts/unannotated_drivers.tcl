# Drivers without parasitics

# Stop on a driver with loads that the parasitics leave out, after a line
# that names each one. The unused outputs of adders, which have no loads,
# are listed too and pass. Excused is a dictionary of drivers with loads
# that may go without parasitics, each with its reason. The count of the
# drivers without loads is returned.
proc unannotated_drivers {label {excused {}}} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

    # read each listed driver and count its loads
    set counts {}
    set listed {}
    set section ""
    set loadless 0
    set faults 0
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
            dict set listed $section 0
            continue
        }
        set pattern [string map {\[ \\\[ \] \\\]} $line]
        set driver [get_pins -quiet $pattern]
        if {![llength $driver]} { set driver [get_ports -quiet $pattern] }
        if {$section eq "" || [llength $driver] != 1} { error "$label: unparsed annotation line '$line'" }
        dict incr listed $section

        # Count the leaf loads across the hierarchy, not only those on the driver's own level.
        # An output left open, such as a spare gate's, has no net; the
        # router's timer names it NULL.
        set net [get_nets -quiet -of_objects $driver]
        set loads [expr {[llength $net] && $net ne "NULL" ? [llength [sta::net_load_pins $net]] : 0}]
        set name [get_full_name $driver]
        if {$section eq "unannotated" && !$loads} {
            incr loadless
            continue
        }
        if {$section eq "unannotated"} {
            set message "$name drives $loads loads without parasitics"
        } else {
            set message "$name drives $loads loads, some outside its parasitics"
        }
        if {[dict exists $excused $name]} {
            puts "$label: $message, excused: [dict get $excused $name]"
        } else {
            puts "$label: $message"
            incr faults
        }
    }

    # check that both lists were read whole
    foreach section {unannotated "partially unannotated"} {
        if {![dict exists $counts $section]} { error "$label: the annotation report gives no count of $section drivers" }
        if {[dict get $listed $section] != [dict get $counts $section]} {
            error "$label: [dict get $listed $section] of [dict get $counts $section] $section drivers read"
        }
    }
    if {$faults} { error "$label: $faults drivers with loads have no parasitics" }
    return $loadless
}
