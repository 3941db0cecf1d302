# louvar_cpr macro placement

# instances by master, in index order
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index]} {
            error "macros: no index in [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc place_fixed {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-45s %9.3f %9.3f R0" [$inst getName] $x $y]
}

# tiles
# Every tile stands in R0, so the east pins of one face the west pins of the
# next on the same track.
set tiles [instances_of cpr_tile]
if {[llength $tiles] != 8} { error "macros: [llength $tiles] tiles, not 8" }
set tile 0
foreach inst $tiles {
    place_fixed $inst [expr {$row_left + $tile * $tile_pitch}] $row_bottom
    incr tile
}

# register files
# SRAM j holds symbols 4j to 4j+3 and is centred over them, at (4j + 2) of
# the row's 8 x LANES symbols. It sits just north of the tiles, since its read
# data goes to the tiles' north edge, and the output registers lie above it.
set srams [instances_of $::env(SRAM_MASTER)]
set symbols [expr {4 * [llength $srams]}]
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# A bottom edge on a multiple of 2.16 um is on a row boundary and an M4 track.
set sram_bottom [snap_up [expr {$row_top + $::env(SRAM_GAP)}] 2.16]
if {$sram_bottom + $sram_height > $die_height - $margin_y} { error "macros: the register files do not fit the north strip" }

set keepout $::env(SRAM_KEEPOUT)
set j 0
foreach inst $srams {
    set centre [expr {$row_left + $row_width * (4 * $j + 2) / double($symbols)}]
    set left [expr {round(($centre - $sram_width / 2) / $step_x) * $step_x}]
    place_fixed $inst $left $sram_bottom

    # Keep placement off the pin edge, the west one in R0, so that its hold
    # buffers find room next to the pins. The clock tree stage clears the
    # blockage again ahead of hold repair. Its last 1.728 um stay open for
    # the row end caps, which would else stand on it, and both its edges lie
    # on the site grid.
    create_blockage -region [list [expr {$left - [snap_up $keepout $step_x]}] $sram_bottom \
        [expr {$left - 1.728}] [expr {$sram_bottom + $sram_height}]]
    incr j
}
