# louvar_cpr global placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(0.864 * $dbu)}]

# tiles by index
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpr_tile"} continue
    regexp {\[(\d+)\\?\]$} [$inst getName] -> index
    set tile_box($index) [$inst getBBox]
}
set row_bottom [$tile_box(0) yMin]
set row_top [$tile_box(0) yMax]
set middle [expr {([$tile_box(3) xMax] + [$tile_box(4) xMin]) / 2}]

# Each fence holds the named registers and the logic that feeds only them.
# The placer keeps every other cell out of a fence, so the fences are taken
# away again once the cells have their places, and later steps move freely.
proc fence {name box patterns {except {}}} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members [dict create]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set excepted 0
        foreach pattern $except {
            if {[string match $pattern [$inst getName]]} { set excepted 1 }
        }
        if {$excepted} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] $inst }
        }
    }
    if {![dict size $members]} { error "global place: fence $name holds no register" }
    set registers [dict size $members]

    # Take in, until none is left, every gate whose outputs reach members alone.
    set grown 1
    while {$grown} {
        set grown 0
        dict for {member_name inst} $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[dict exists $members [$driver getName]] || [[$driver getMaster] isSequential]} continue
                    set inside 1
                    foreach output [$driver getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                        }
                    }
                    if {$inside} {
                        dict set members [$driver getName] $driver
                        set grown 1
                    }
                }
            }
        }
    }
    dict for {member_name inst} $members { $group addInst $inst }
    puts "global place: fence $name holds $registers registers and [expr {[dict size $members] - $registers}] gates"
    return $group
}

# wrap registers
# Both wrap registers stay in the middle channel, on the straight nets from
# the east pins of tile 3 to the west pins of tile 4.
set fences {}
lappend fences [fence wrap_channel [list [$tile_box(3) xMax] $row_bottom [$tile_box(4) xMin] $row_top] {u_eb_wrap.* u_wb_wrap.*}]

# west column
# The AXI slave, its clock divider and mux and the first configuration stages
# sit beside the AXI pins, so that the divided clock has a short way to go.
lappend fences [fence west_column [list [$core xMin] $row_bottom [expr {[$tile_box(0) xMin] - $halo}] $row_top] \
    {u_axi.* u_clock_divider.* u_clock_mux.* u_config.core_copy* u_config.west_column*} {u_axi.slip_clear*}]

# slip counters
# The counters take slip_fire, the end of the deepest path of the slip
# detector, in the same cycle. Left free they drift west towards the AXI
# slave that reads them, so they are held in the middle of the north strip,
# beside the quadrant unit, together with the AXI register that clears them.
# The read path and the way to that register have a whole AXI cycle.
set reach [expr {round(15 * $dbu)}]
lappend fences [fence slip_counters [list [expr {$middle - $reach}] [expr {$row_top + round(2 * $dbu)}] \
    [expr {$middle + $reach}] [expr {$row_top + round(8 * $dbu)}]] {u_slip.slip_plus* u_slip.slip_minus* u_slip.slip_half* u_slip.clear_seen* u_axi.slip_clear*}]

# configuration broadcast
# The second broadcast stage drives all eight tiles, up to 300 um each way,
# and its place on that net matters to nothing but timing. Left free it
# drifts west towards the first stage and leaves the far tiles 450 um away,
# so it is held in the middle of the south strip and fixed there below.
set spread [expr {round(15 * $dbu)}]
lappend fences [fence config_broadcast [list [expr {$middle - $spread}] [$core yMin] \
    [expr {$middle + $spread}] [expr {$row_bottom - $halo}]] {u_config.south_middle*}]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# fixed sources
# The divider register, the inverter to its clock buffer, the buffer and the
# clock mux are fixed where the fence put them. Later placement would pull
# them towards the reset pin in the middle of the south edge and string
# axi_clk across half the die before its tree starts.
detailed_placement
set source_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_clock_divider.divided*} [$inst getName]] || [string match {u_clock_mux.*} [$inst getName]]} {
        lappend source_cells $inst
    }
}
set clock_buffer [$block findInst u_clock_divider.u_clock_buffer]
if {$clock_buffer eq "NULL"} { error "global place: no divider clock buffer" }
lappend source_cells $clock_buffer
foreach iterm [[[$clock_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend source_cells [$iterm getInst] }
}
foreach inst [$block getInsts] {
    if {[string match {u_config.south_middle*} [$inst getName]]} { lappend source_cells $inst }
}
# The registers stay open to the scan stitch and the tree, the gates are
# kept from repair as well.
foreach inst $source_cells {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
puts "global place: [llength $source_cells] cells of the divided clock source and the broadcast stage fixed"

# lift the fences
foreach group $fences {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
