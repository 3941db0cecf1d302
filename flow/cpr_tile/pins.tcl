# cpr_tile pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

proc um {value} { expr {$value / double($::dbu)} }

# ports by bus
set ports [dict create]
set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_bterms $bterm
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend ports $base $bit
    } else {
        dict set ports $name {}
    }
}

proc width_of {base} { llength [dict get $::ports $base] }
proc port_name {base {bit ""}} {
    if {$bit eq ""} { return $base }
    return "$base\[$bit\]"
}

# strap keep-outs
# Pins keep off the M5 and M6 straps, so each one leaves the edge on a free track.
proc strap_bands {layer axis clearance} {
    set bands {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$axis eq "x"} {
                    lappend bands [list [expr {[um [$box xMin]] - $clearance}] [expr {[um [$box xMax]] + $clearance}]]
                } else {
                    lappend bands [list [expr {[um [$box yMin]] - $clearance}] [expr {[um [$box yMax]] + $clearance}]]
                }
            }
        }
    }
    return $bands
}

proc in_bands {value bands} {
    foreach band $bands {
        lassign $band low high
        if {$value >= $low && $value <= $high} { return 1 }
    }
    return 0
}

set corner_gap 2.0
set m5_bands [strap_bands M5 x 0.1]
set m6_bands [strap_bands M6 y 0.15]

# south and north slots
# Every second M5 track (offset 0.012, pitch 0.048) between the corner gaps.
set edge_slots {}
for {set k 0} {0.012 + 0.048 * $k <= $die_width - $corner_gap} {incr k 2} {
    set x [expr {0.012 + 0.048 * $k}]
    if {$x < $corner_gap || [in_bands $x $m5_bands]} continue
    lappend edge_slots [format %.3f $x]
}

proc take_slot {edge want} {
    upvar #0 used_$edge used
    set best ""
    foreach slot $::edge_slots {
        if {[info exists used($slot)]} continue
        if {$best eq "" || abs($slot - $want) < abs($best - $want)} { set best $slot }
    }
    if {$best eq ""} { error "pins: no free slot left on the $edge edge" }
    set used($best) 1
    return $best
}

set placements {}
proc plan {name layer x y} {
    lappend ::placements [list $name $layer $x $y]
}

# south edge
# The clock takes the middle; each lane's symbol lies under its lane, west first.
set lanes [expr {[width_of in_data] / 16}]
set lane_width [expr {$core_width / $lanes}]
set middle [expr {$die_width / 2.0}]
set bit_step 0.384

plan clk M5 [take_slot south $middle] 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set centre [expr {$core_left + ($lane + 0.5) * $lane_width}]
    for {set j 0} {$j < 16} {incr j} {
        set want [expr {$centre + ($j - 7.5) * $bit_step}]
        plan [port_name in_data [expr {16 * $lane + $j}]] M5 [take_slot south $want] 0
    }
}

set controls {in_valid rst_n test_mode scan_en}
foreach bit [lsort -integer [dict get $ports tile_index]] { lappend controls [port_name tile_index $bit] }
set offset 1
foreach name $controls {
    set side [expr {$offset % 2 ? 1 : -1}]
    plan $name M5 [take_slot south [expr {$middle + $side * 0.192 * (($offset + 1) / 2)}]] 0
    incr offset
}

set settings {}
foreach base {cfg_format cfg_ring_inner cfg_ring_outer cfg_scale_inner cfg_scale_outer cfg_weight0 cfg_weight1 cfg_weight2} {
    if {[dict get $ports $base] eq ""} {
        lappend settings $base
    } else {
        foreach bit [lsort -integer [dict get $ports $base]] { lappend settings [port_name $base $bit] }
    }
}
set spread [expr {($die_width - 2 * $corner_gap) / [llength $settings]}]
set index 0
foreach name $settings {
    plan $name M5 [take_slot south [expr {$corner_gap + ($index + 0.5) * $spread}]] 0
    incr index
}

# north edge
# Output and SRAM data of a lane sit side by side above it, in the order of in_data.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set centre [expr {$core_left + ($lane + 0.5) * $lane_width}]
    for {set j 0} {$j < 16} {incr j} {
        set bit [expr {16 * $lane + $j}]
        set want [expr {$centre + ($j - 7.5) * $bit_step}]
        plan [port_name out_data $bit] M5 [take_slot north $want] $die_height
        plan [port_name dly_data $bit] M5 [take_slot north [expr {$want + 0.192}]] $die_height
    }
    for {set b 0} {$b < 2} {incr b} {
        set want [expr {$centre + 3.5 + 0.192 * $b}]
        plan [port_name lane_quadrant [expr {2 * $lane + $b}]] M5 [take_slot north $want] $die_height
    }
}

set results {out_valid}
foreach base {angle increment} {
    foreach bit [lsort -integer [dict get $ports $base]] { lappend results [port_name $base $bit] }
}
set offset 0
foreach name $results {
    set side [expr {$offset % 2 ? 1 : -1}]
    plan $name M5 [take_slot north [expr {$middle + $side * 0.192 * (($offset + 2) / 2)}]] $die_height
    incr offset
}

# west and east slots
# A slot holds an M4 track (0.012 + 0.192 n) and the M6 track 4 nm above it
# (0.016 + 0.192 n). The two grids never meet exactly, so a feedthrough that
# changes layer keeps its y to 4 nm.
set side_slots {}
for {set n 0} {0.016 + 0.192 * $n <= $die_height - $corner_gap} {incr n} {
    set y4 [expr {0.012 + 0.192 * $n}]
    set y6 [expr {0.016 + 0.192 * $n}]
    if {$y4 < $corner_gap || [in_bands $y6 $m6_bands]} continue
    lappend side_slots [list [format %.3f $y4] [format %.3f $y6]]
}

# Each entry is one slot: {west_M4 west_M6 east_M4 east_M6}, empty where unused.
set rows {}
set wrap_east [width_of eb_wrap_in]
set wrap_west [width_of wb_wrap_in]
set wrap_low [expr {($wrap_west + 1) / 2}]
set sum_bits [width_of eb_sum1_in]

proc wrap_row {east_bit west_bit} {
    set row [list {} {} {} {}]
    if {$east_bit ne ""} {
        lset row 0 [port_name eb_wrap_in $east_bit]
        lset row 2 [port_name eb_wrap_out $east_bit]
    }
    if {$west_bit ne ""} {
        lset row 1 [port_name wb_wrap_out $west_bit]
        lset row 3 [port_name wb_wrap_in $west_bit]
    }
    return $row
}

set east_low [expr {$wrap_east / 2}]
for {set k 0} {$k < $wrap_low} {incr k} {
    lappend rows [wrap_row [expr {$k < $east_low ? $k : ""}] $k]
}
for {set i 0} {$i < $sum_bits} {incr i} {
    lappend rows [list [port_name eb_sum1_in $i] [port_name eb_sum2_in $i] [port_name eb_sum1_out $i] [port_name eb_sum2_out $i]]
}
foreach i [lsort -integer [dict get $ports eb_angle_in]] {
    lappend rows [list [port_name eb_angle_in $i] {} [port_name eb_angle_out $i] {}]
}
for {set i 0} {$i < $sum_bits} {incr i} {
    lappend rows [list [port_name wb_sum1_out $i] [port_name wb_sum2_out $i] [port_name wb_sum1_in $i] [port_name wb_sum2_in $i]]
}
for {set k $wrap_low} {$k < $wrap_west} {incr k} {
    set east_bit [expr {$east_low + $k - $wrap_low}]
    lappend rows [wrap_row [expr {$east_bit < $wrap_east ? $east_bit : ""}] $k]
}

# Spread the rows over the middle of the edge, one free slot between rows.
set needed [expr {2 * [llength $rows]}]
if {$needed > [llength $side_slots]} { error "pins: $needed side slots needed, [llength $side_slots] free" }
set first [expr {([llength $side_slots] - $needed) / 2}]
array set side_used {}
set index $first
foreach row $rows {
    lassign [lindex $side_slots $index] y4 y6
    lassign $row west4 west6 east4 east6
    if {$west4 ne ""} { plan $west4 M4 0 $y4 }
    if {$west6 ne ""} { plan $west6 M6 0 $y6 }
    if {$east4 ne ""} { plan $east4 M4 $die_width $y4 }
    if {$east6 ne ""} { plan $east6 M6 $die_width $y6 }
    set side_used($index) 1
    incr index 2
}

# Scan chain i enters and leaves in the middle of its eighth of the height.
set chains [width_of scan_in]
for {set i 0} {$i < $chains} {incr i} {
    set want [expr {($i + 0.5) * $die_height / $chains}]
    set best ""
    for {set n 0} {$n < [llength $side_slots]} {incr n} {
        if {[info exists side_used($n)]} continue
        set y [lindex $side_slots $n 0]
        if {$best eq "" || abs($y - $want) < abs([lindex $side_slots $best 0] - $want)} { set best $n }
    }
    set side_used($best) 1
    set y4 [lindex $side_slots $best 0]
    plan [port_name scan_in $i] M4 0 $y4
    plan [port_name scan_out $i] M4 $die_width $y4
}

# place
set planned {}
foreach placement $placements {
    lassign $placement name layer x y
    if {[dict exists $planned $name]} { error "pins: $name planned twice" }
    dict set planned $name 1
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set missing {}
foreach bterm $signal_bterms {
    if {![dict exists $planned [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no place planned for [join $missing {, }]" }
puts "pins: [llength $placements] placed"

# pin plan
set plan_file [open [file dirname $::env(STAGE_OUTPUT)]/pins.txt w]
puts $plan_file "# Generated by flow/cpr_tile/pins.tcl: the pin plan of $::env(TOP), die $die_width x $die_height um"
puts $plan_file "# pin layer edge x_um y_um (centre of the pin shape)"
set named {}
foreach bterm $signal_bterms { lappend named [list [$bterm getName] $bterm] }
foreach entry [lsort -dictionary -index 0 $named] {
    set bterm [lindex $entry 1]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                set edge north
            }
            puts $plan_file [format "%-20s %-3s %-5s %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] $edge $x $y]
        }
    }
}
close $plan_file
