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
# over the whole die, tiles and register files included.
set m7_width $::env(M7_STRAP_WIDTH)
set m7_pitch $::env(M7_STRAP_PITCH)
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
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
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.2
add_pdn_stripe -grid srams -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# feed points
# The DSP feeds each rail at bumps FEED_PITCH apart in x and y, VSS offset by
# half a pitch in x. Each point is put on the nearest M7 strap of its net and
# written out for the IR-drop run.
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
puts $feed_file "# Generated by flow/louvar_cpr/power.tcl: feed points on the M7 straps, $feed_pitch um apart"
puts $feed_file {[power]}
foreach net {VDD VSS} shift {0.0 0.5} {
    set straps [m7_straps $net]
    if {![llength $straps]} { error "power: no M7 straps on $net" }
    set points {}
    for {set y [expr {$feed_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
        for {set x [expr {$feed_pitch * (0.5 + $shift)}]} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
            set best ""
            foreach strap $straps {
                lassign $strap strap_x low high
                if {$y < $low || $y > $high} continue
                if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} { set best $strap_x }
            }
            if {$best ne ""} { lappend points [format {["M7", %.3f, %.3f]} $best $y] }
        }
    }
    puts $feed_file "sources.$net = \[[join $points {, }]\]"
    puts "power: [llength $points] feed points on $net"
}
close $feed_file
