# cpr_tile global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the lane of each flop by name, and of each gate by the flops that
# its outputs reach first; a gate that reaches anything else stays free.
proc lane_of_flop {inst} {
    if {[regexp {^g_lane\\\[(\d+)\\\]\.} [$inst getName] -> lane]} { return $lane }
    return other
}

proc is_stop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [string match ICG* [$master getName]]}
}

proc lanes_ahead {inst} {
    global ahead
    if {[info exists ahead($inst)]} { return $ahead($inst) }
    set ahead($inst) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { lappend found other }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set next [$sink getInst]
            if {[is_stop $next]} {
                lappend found [lane_of_flop $next]
            } else {
                lappend found {*}[lanes_ahead $next]
            }
        }
    }
    set ahead($inst) [lsort -unique $found]
    return $ahead($inst)
}

array set members {}
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[is_stop $inst]} {
        set lane [lane_of_flop $inst]
    } else {
        set lanes [lanes_ahead $inst]
        set lane [expr {[llength $lanes] == 1 ? [lindex $lanes 0] : "other"}]
    }
    if {$lane eq "other"} continue
    lappend members($lane) $inst
    set area($lane) [expr {[info exists area($lane)] ? $area($lane) : 0.0}]
    set area($lane) [expr {$area($lane) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# lane fences
# The placer alone pulled lane 0 up to the middle of the west side, away
# from its symbol pins. Each lane first takes the strip under its pins,
# as tall as its cells need at the placement density, from the south edge.
# The fences go again once placed, so repair and legalization stay free.
set lanes [llength [array names members]]
set lane_width [expr {([$core xMax] - [$core xMin]) / $lanes}]
set row_height [expr {int(0.27 * $dbu)}]
set regions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set height [expr {$area($lane) / ($lane_width / $dbu) / $::env(PLACE_DENSITY) * $dbu}]
    set height [expr {int(ceil($height / $row_height)) * $row_height}]
    set left [expr {int([$core xMin] + $lane * $lane_width)}]
    set right [expr {int([$core xMin] + ($lane + 1) * $lane_width)}]
    set region [odb::dbRegion_create $block "lane_$lane"]
    odb::dbBox_create $region $left [$core yMin] $right [expr {[$core yMin] + $height}]
    set group [odb::dbGroup_create $region "lane_$lane"]
    foreach inst $members($lane) { $group addInst $inst }
    lappend regions $region
    puts [format "lane fence %d: %d cells, %.0f um2, %.1f um tall" $lane [llength $members($lane)] \
        $area($lane) [expr {double($height) / $dbu}]]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach region $regions {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
