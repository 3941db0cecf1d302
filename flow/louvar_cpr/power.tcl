# louvar_cpr taps and power grid

# well taps
# Rows keep 0.864 um off the tiles and 0.54 um off their tops and bottoms,
# so the channels between tiles keep rows for the wrap registers and repeaters.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x 0.864 \
    -halo_width_y 0.54

# Every row piece needs a tap of its own. Short pieces, such as those in the
# channels, can be left without one, so check each and add what is missing.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set location [$inst getLocation]
    dict lappend taps_by_row [lindex $location 1] [lindex $location 0]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_master "row_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "power: $added taps added in short rows"

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile supply straps
# The tile's supply pins are M6 straps. The top's own M6 straps repeat them
# in the strips and channels, at the same pitch and on the same tracks, so the
# tile's side pins, which avoid its own straps, avoid the top's too.
proc lowest_m6_strap {net} {
    set boxes {}
    foreach mterm [$::tile_master getMTerms] {
        if {[$mterm getName] ne $net} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                lappend boxes [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $boxes] < 2} { error "power: the tile has no M6 straps on $net" }
    set boxes [lsort -integer -index 0 $boxes]
    list [um [lindex $boxes 0 0]] [um [expr {[lindex $boxes 0 1] - [lindex $boxes 0 0]}]] \
        [um [expr {[lindex $boxes 1 0] - [lindex $boxes 0 0]}]]
}
lassign [lowest_m6_strap VSS] vss_y m6_width m6_pitch
lassign [lowest_m6_strap VDD] vdd_y
if {$vdd_y < $vss_y} { error "power: the tile's lowest M6 strap is VDD, expected VSS" }
set m6_spacing [expr {$vdd_y - $vss_y - $m6_width}]
set core_bottom [um [[$block getCoreArea] yMin]]
# pdngen places a strap by its centre line.
set m6_offset [expr {fmod($row_bottom + $vss_y + $m6_width / 2 - $core_bottom, $m6_pitch)}]

# core grid
# M1 and M2 rails, M5 and M6 straps in the strips and channels, and M7 straps
# over the whole die, tiles and register files included. A second set of M5
# straps and a second, wider set of M6 straps sit halfway between the first,
# the M5 set for the channels and columns, the M6 set for the strips and the
# west column. Both are removed where they would cover the tiles' pins.
set m7_width $::env(M7_STRAP_WIDTH)
set m7_pitch $::env(M7_STRAP_PITCH)
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset [expr {0.3 + $m6_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch $m6_pitch -offset [expr {$m6_offset + $m6_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts from M6 to M7 go 78 nm apart. The default array puts them 66 nm
# apart, which breaks the kit's V6 spacing rule in the DRC deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# tiles
# The top's M7 straps land on the tile's M6 supply pins. The halo keeps the
# top's lower straps clear of the tile pins along its edges.
define_pdn_grid -name tiles -macro -cells cpr_tile -voltage_domains CORE -halo {0.864 0.54 0.864 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# register files
# Their supply pins are M4 bars across the whole width. M5 straps over the
# body, clear of the west pin edge, join them to the M6 and M7 straps above.
define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.2
add_pdn_stripe -grid srams -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# strip straps
# The second set of M6 straps serves the strips and the west column. Beside
# the tiles it would cover their side pins, so remove it in the band of the
# tiles, except in the west column, where it stops 4 um short of the first
# tile to leave its side pins free.
set tile_tracks [dict create]
set west_limit ""
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set box [$inst getBBox]
    set band_bottom [expr {[$box yMin] - round(0.54 * $dbu)}]
    set band_top [expr {[$box yMax] + round(0.54 * $dbu)}]
    set left [expr {[$box xMin] - round(4.0 * $dbu)}]
    if {$west_limit eq "" || $left < $west_limit} { set west_limit $left }
    if {[dict size $tile_tracks]} continue
    foreach mterm [$tile_master getMTerms] {
        if {[$mterm getName] ni {VDD VSS}} continue
        foreach mpin [$mterm getMPins] {
            foreach pin [$mpin getGeometry] {
                if {[[$pin getTechLayer] getName] ne "M6"} continue
                dict set tile_tracks [expr {[$box yMin] + [$pin yMin]}] [expr {[$box yMin] + [$pin yMax]}]
            }
        }
    }
}
proc on_tile_track {low high} {
    dict for {track_low track_high} $::tile_tracks {
        if {$low >= $track_low && $high <= $track_high} { return 1 }
    }
    return 0
}
set removed 0
set trimmed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set west_wire [odb::dbSWire_create $net ROUTED]
    foreach swire [$net getSWires] {
        if {$swire eq $west_wire} continue
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL" || "M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                lassign [$wire getViaXY] x y
                set low $y
                set high $y
                set west [expr {$x + [[$via getBBox] xMax] <= $west_limit}]
            } else {
                if {[[$wire getTechLayer] getName] ne "M6"} continue
                set low [$wire yMin]
                set high [$wire yMax]
                set west [expr {[$wire xMin] < $west_limit}]
            }
            if {$low < $band_bottom || $high > $band_top || [on_tile_track $low $high]} continue
            if {$west && ![$wire isVia] && [$wire xMax] > $west_limit} {
                odb::dbSBox_create $west_wire [$wire getTechLayer] [$wire xMin] $low $west_limit $high STRIPE
                incr trimmed
            } elseif {$west} {
                continue
            }
            odb::dbSBox_destroy $wire
            incr removed
        }
    }
}
puts "power: $removed M6 straps and vias removed beside the tiles, $trimmed cut short in the west column"

# channel straps
# The second set of M5 straps serves the channels, the columns and the
# strips. Beside the tiles it would cover their pins, so remove it in the
# band of the tiles with its via stacks. In the strips it stays, and halves
# the run of the cells' rails to the next strap, where the feeders draw most.
set tile_spans {}
set tile_band {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set box [$inst getBBox]
    lappend tile_spans [list [expr {[$box xMin] - round(0.864 * $dbu)}] [expr {[$box xMax] + round(0.864 * $dbu)}]]
    set tile_band [list [expr {[$box yMin] - round(0.54 * $dbu)}] [expr {[$box yMax] + round(0.54 * $dbu)}]]
}
proc in_tile_band {y1 y2} {
    expr {$y2 > [lindex $::tile_band 0] && $y1 < [lindex $::tile_band 1]}
}
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - round(0.54 * $dbu)}] [expr {[$box yMin] - round(0.27 * $dbu)}] \
        [expr {[$box xMax] + round(0.54 * $dbu)}] [expr {[$box yMax] + round(0.27 * $dbu)}]]
}
proc over_sram {x y} {
    foreach box $::sram_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}
set core_left [[$block getCoreArea] xMin]
set m5_pitch [expr {round($m6_pitch * $dbu)}]
set m5_removed 0
foreach net_name {VDD VSS} {
    set doomed [dict create]
    set swires [[$block findNet $net_name] getSWires]
    foreach swire $swires {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            set x [$wire xCenter]
            set phase [expr {($x - $core_left) % $m5_pitch}]
            if {$phase < $m5_pitch / 4 || $phase > $m5_pitch * 3 / 4} continue
            if {![in_tile_band [$wire yMin] [$wire yMax]]} continue
            foreach span $tile_spans {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} { dict set doomed $x 1; break }
            }
        }
    }
    foreach swire $swires {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                lassign [$wire getViaXY] x y
            } elseif {[[$wire getTechLayer] getName] in {M3 M4 M5}} {
                set x [$wire xCenter]
                set y [$wire yCenter]
            } else {
                continue
            }
            if {![dict exists $doomed $x] || [over_sram $x $y] || ![in_tile_band $y $y]} continue
            odb::dbSBox_destroy $wire
            incr m5_removed
        }
    }
}
puts "power: $m5_removed M5 straps and vias removed over and under the tiles"

# channel M7 straps
# The channels and columns get no feed point of their own and draw from the
# strips 65 um away, so they get a second M7 strap of each net between the
# first ones. Each takes the via array of the first strap of its net on
# every M6 strap it crosses. Over the tiles the tracks stay free for the
# signals to the register files.
set m7_added 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set m6_wires {}
    set arrays [dict create]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
                set y [lindex [$wire getViaXY] 1]
                set area [expr {[[$via getBBox] dx] * [[$via getBBox] dy]}]
                if {![dict exists $arrays $y] || [lindex [dict get $arrays $y] 1] < $area} {
                    dict set arrays $y [list $via $area]
                }
            } elseif {[[$wire getTechLayer] getName] eq "M7"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            } elseif {[[$wire getTechLayer] getName] eq "M6"} {
                lappend m6_wires [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set channel_wire [odb::dbSWire_create $net ROUTED]
    set shift [expr {round($m7_pitch / 4 * $dbu)}]
    foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set x1 [expr {$x1 + $shift}]
        set x2 [expr {$x2 + $shift}]
        set clear 1
        foreach span $tile_spans {
            if {$x2 > [lindex $span 0] && $x1 < [lindex $span 1]} { set clear 0; break }
        }
        if {!$clear || $x2 > [[$block getCoreArea] xMax]} continue
        odb::dbSBox_create $channel_wire [[ord::get_db_tech] findLayer M7] $x1 $y1 $x2 $y2 STRIPE
        incr m7_added
        set x [expr {($x1 + $x2) / 2}]
        foreach m6 $m6_wires {
            lassign $m6 u1 v1 u2 v2
            if {$u1 > $x1 || $u2 < $x2} continue
            set y [expr {($v1 + $v2) / 2}]
            if {![dict exists $arrays $y]} continue
            odb::dbSBox_create $channel_wire [lindex [dict get $arrays $y] 0] $x $y STRIPE
        }
    }
}
puts "power: $m7_added M7 straps added in the channels and columns"

# M6-M7 vias
# Where an M6 strap ends under an M7 strap, pdngen can stack several narrow
# via arrays whose cuts break the V6 spacing. Keep the largest of each stack.
set dropped 0
foreach net_name {VDD VSS} {
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
            set box [$via getBBox]
            lassign [$wire getViaXY] x y
            lappend arrays [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $y [expr {[$box dx] * [$box dy]}] $wire]
        }
    }
    set arrays [lsort -integer -index 0 $arrays]
    set arrays [lsort -integer -index 2 $arrays]
    set gap [expr {round(0.1 * $dbu)}]
    set previous ""
    foreach array $arrays {
        lassign $array x1 x2 y area wire
        if {$previous ne "" && [lindex $previous 2] == $y && $x1 < [lindex $previous 1] + $gap} {
            if {$area > [lindex $previous 3]} {
                odb::dbSBox_destroy [lindex $previous 4]
                set previous $array
            } else {
                odb::dbSBox_destroy $wire
            }
            incr dropped
            continue
        }
        set previous $array
    }
}
puts "power: $dropped stacked M6-M7 via arrays removed"

# Remove M7 straps that no via joins to an M6 strap, such as the last one at
# the east edge, whose M6 straps stop short of it. A strap cut off so would
# carry no current and fails the grid check.
set lone 0
foreach net_name {VDD VSS} {
    set straps {}
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M7"} continue
                lappend cuts [$wire getViaXY]
            } elseif {[[$wire getTechLayer] getName] eq "M7"} {
                lappend straps $wire
            }
        }
    }
    foreach strap $straps {
        set joined 0
        foreach cut $cuts {
            lassign $cut x y
            if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            odb::dbSBox_destroy $strap
            incr lone
        }
    }
}
puts "power: $lone M7 straps without a via to M6 removed"

# Stop if an M6 strap over a register file crosses no M7 strap of its net.
# Such a strap feeds its M5 straps only through the one beside it that
# reaches past the macro.
proc supply_boxes {net_name layer} {
    set boxes {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $boxes
}
foreach net_name {VDD VSS} {
    set m7_boxes [supply_boxes $net_name M7]
    set m6_boxes [supply_boxes $net_name M6]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
        set box [$inst getBBox]
        foreach m6 $m6_boxes {
            lassign $m6 x1 y1 x2 y2
            if {$y1 < [$box yMin] || $y2 > [$box yMax] || $x2 <= [$box xMin] || $x1 >= [$box xMax]} continue
            set crossed 0
            foreach m7 $m7_boxes {
                lassign $m7 u1 v1 u2 v2
                if {$u1 < $x2 && $u2 > $x1 && $v1 <= $y1 && $v2 >= $y2} { set crossed 1; break }
            }
            if {!$crossed} {
                error "power: $net_name M6 strap at y [um $y1] over [$inst getName] crosses no M7 strap"
            }
        }
    }
}

# feed points
# The DSP's M8 straps cross the block FEED_PITCH apart and join every M7
# strap of their net where they cross it. Each crossing is a feed point of
# the IR-drop run.
set feed_pitch $::env(FEED_PITCH)
proc m7_straps {net_name} {
    set net [$::block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    return $straps
}

set feed_file [open [file dirname $::env(STAGE_OUTPUT)]/power_sources.toml w]
puts $feed_file "# Generated by flow/louvar_cpr/power.tcl: feed points where M8 straps $feed_pitch um apart cross the M7 straps"
puts $feed_file {[power]}
foreach net {VDD VSS} {
    set straps [m7_straps $net]
    if {![llength $straps]} { error "power: no M7 straps on $net" }
    set points {}
    for {set y [expr {$feed_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap strap_x low high
            if {$y < $low || $y > $high} continue
            lappend points [format {["M7", %.3f, %.3f]} $strap_x $y]
        }
    }
    puts $feed_file "sources.$net = \[[join $points {, }]\]"
    puts "power: [llength $points] feed points on $net"
}
close $feed_file
