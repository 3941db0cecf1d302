# Free sites for cells placed by script

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macros with a keep-out, placement blockages and fixed cells (taps) take
# their sites in every row that they cross, and each spare then its own.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

array unset taken
array set taken {}
proc take {x0 y0 x1 y1} {
    foreach row $::rows {
        set row_y [lindex $row 0]
        if {$row_y + $::row_height <= $y0 || $row_y >= $y1} continue
        lappend ::taken($row_y) [list $x0 $x1]
    }
}

set keepout [expr {int([env_or MACRO_KEEPOUT 1.0] * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $keepout : 0}]
    take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free {row_y x0 x1} {
    if {![info exists ::taken($row_y)]} { return 1 }
    foreach span $::taken($row_y) {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Put cells side by side, west to east, on the free sites nearest the
# point, fixed there.
proc place_near {insts x y} {
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set best {}
    set reach [expr {6 * $::row_height}]
    while {$best eq ""} {
        foreach row $::rows {
            lassign $row row_y row_x0 row_x1 orient
            if {abs($row_y + $::row_height / 2 - $y) > $reach} continue
            set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $::site_width) * $::site_width}]
            for {set step 0} {$step < 2000} {incr step} {
                set found 0
                foreach sign {1 -1} {
                    set left [expr {$start + $sign * $step * $::site_width}]
                    if {$left < $row_x0 || $left + $width > $row_x1} continue
                    if {![is_free $row_y $left [expr {$left + $width}]]} continue
                    set distance [expr {hypot($left + $width / 2 - $x, $row_y + $::row_height / 2 - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $row_y $orient] }
                    set found 1
                    break
                }
                if {$found || ($best ne "" && $step * $::site_width > [lindex $best 0])} break
            }
        }
        set reach [expr {$reach * 2}]
        if {$reach > 400 * $::dbu} { error "no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um" }
    }
    lassign $best distance left row_y orient
    take $left $row_y [expr {$left + $width}] [expr {$row_y + $::row_height}]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
}
