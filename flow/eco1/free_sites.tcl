# ECO 1 placement in free sites

# Every start cell stays where it is. The filled layout has its free sites
# under filler cells, which are one or two sites wide, so each new cell
# takes a run of whole fillers exactly as wide as itself, the nearest such
# run to its anchor, and those fillers go.
# Gather the fillers within reach of the anchors, by row.
proc gather_fillers {anchors} {
    set search [expr {round(40.0 * [$::block getDefUnits])}]
    set anchor_x [lmap anchor $anchors {lindex [$anchor getLocation] 0}]
    set anchor_y [lmap anchor $anchors {lindex [$anchor getLocation] 1}]
    set low_x [expr {[tcl::mathfunc::min {*}$anchor_x] - $search}]
    set high_x [expr {[tcl::mathfunc::max {*}$anchor_x] + $search}]
    set low_y [expr {[tcl::mathfunc::min {*}$anchor_y] - $search}]
    set high_y [expr {[tcl::mathfunc::max {*}$anchor_y] + $search}]
    set ::rows [dict create]
    foreach inst [$::block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
        dict lappend ::rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    dict for {y fillers} $::rows {
        dict set ::rows $y [lsort -integer -index 0 $fillers]
    }
    puts "eco place: fillers in [dict size $::rows] rows around [llength $anchors] anchors"
}

# Find the nearest run of abutting fillers whose widths add up to the
# cell's width. Returns the row, the first filler's index and the count.
proc nearest_run {width target_x target_y} {
    set best {}
    set best_distance inf
    dict for {y fillers} $::rows {
        if {abs($y - $target_y) >= $best_distance} continue
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            set distance [expr {abs($start - $target_x) + abs($y - $target_y)}]
            if {$distance >= $best_distance} continue
            set end $start
            set last $first
            while {$last < $count && [lindex $fillers $last 0] == $end && $end - $start < $width} {
                set end [expr {$end + [lindex $fillers $last 1]}]
                incr last
            }
            if {$end - $start == $width} {
                set best [list $y $first [expr {$last - $first}]]
                set best_distance $distance
            }
        }
    }
    if {![llength $best]} { error "eco place: no free run of $width within reach of ($target_x, $target_y)" }
    return $best
}

# Place each cell of a list of {cell anchor} pairs in the nearest run.
proc place_in_free_sites {entries} {
    gather_fillers [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    set units [$::block getDefUnits]
    foreach entry $entries {
        place_one {*}$entry $units
    }
}

proc place_one {inst anchor units} {
    set width [[$inst getMaster] getWidth]
    lassign [$anchor getLocation] target_x target_y
    lassign [nearest_run $width $target_x $target_y] y first count
    set fillers [dict get $::rows $y]
    set run [lrange $fillers $first [expr {$first + $count - 1}]]
    set orient [[lindex $run 0 2] getOrient]
    foreach filler $run {
        set filler_inst [lindex $filler 2]
        lappend ::removed [list [$filler_inst getName] [[$filler_inst getMaster] getName] "filler under [$inst getName]"]
        odb::dbInst_destroy $filler_inst
    }
    dict set ::rows $y [lreplace $fillers $first [expr {$first + $count - 1}]]
    $inst setOrient $orient
    $inst setLocation [lindex $run 0 0] $y
    $inst setPlacementStatus PLACED
    puts [format "eco place: %s at (%.3f, %.3f) %s, %.1f um from %s" [$inst getName] \
        [expr {[lindex $run 0 0] / double($units)}] [expr {$y / double($units)}] $orient \
        [expr {(abs([lindex $run 0 0] - $target_x) + abs($y - $target_y)) / double($units)}] [$anchor getName]]
}
