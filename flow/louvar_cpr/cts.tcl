# louvar_cpr clock tree

set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Price clock wires as M5, where the trunks run, not by the platform's mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# register file clocks
# The tree builder would put the register files on a macro tree of their
# own, clocked well before the flops. Their clock pins are taken off the
# clock for now and joined to the register tree once it stands, read pin
# before write pin for each.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_pins] register file clock pins held back"

# tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 -max_sink_slew 50
set_propagated_clock [all_clocks]

# Core clock leaf buffers, each with the net that feeds its parent buffer.
# The AXI registers sit behind the clock mux and are left out.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match u_axi.* [$inst getName]]} continue
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    dict set leaves [$leaf getName] [list {*}[centre [$leaf getBBox]] [[[$parent getInst] findITerm A] getNet]]
}
if {![dict size $leaves]} { error "cts: no leaf buffers of the core clock" }

# Each register file gets a clock buffer of its own beside its clock pins,
# fed from the net two levels above the nearest leaf buffer. Its edge then
# comes about one buffer ahead of the flops around it, which gives its read
# data more time and its write pins more hold margin. Its pins take 25 fF
# each, too much to hang on a net of the tree directly.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach {read_pin write_pin} $sram_pins {
    lassign [centre [$read_pin getBBox]] x y
    set best ""
    dict for {name entry} $leaves {
        lassign $entry leaf_x leaf_y feed
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $feed] }
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $net
    $read_pin connect $net
    $write_pin connect $net
    $buffer setLocation [expr {round($x) - 2000}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
}

# divider
# The divider register takes its clock from the first levels of the core
# clock tree, so that axi_clk, which leaves it through a buffer and the clock
# mux, reaches the AXI registers close to the core clock's own registers. Of
# the nets of levels 0 to 3 the one whose buffer is nearest the divider is
# taken, because a bare wire from the root across half the die would cost
# more than a level. The scan lockup latch behind it moves along.
set divider ""
foreach inst [$block getInsts] {
    if {[string match {u_clock_divider.divided*} [$inst getName]]} { set divider $inst }
}
if {$divider eq ""} { error "cts: no divider register" }
lassign [centre [$divider getBBox]] divider_x divider_y

set level_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level <= 3} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            lappend level_nets [list $out [centre [$inst getBBox]]]
            lappend next $out
        }
    }
    set frontier $next
}
set best ""
foreach entry $level_nets {
    lassign $entry net where
    set distance [expr {abs([lindex $where 0] - $divider_x) + abs([lindex $where 1] - $divider_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
}
if {$best eq ""} { error "cts: no net of the first tree levels" }
set early_net [lindex $best 1]

set moved [list [$divider findITerm CLK]]
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} { lappend moved [$inst findITerm CLK] }
}
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $early_net
}
puts "cts: divider on [$early_net getName], register files on the register tree"

# Read the constraints again, so port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# register file keep-outs
# The blockages on the register files' pin edges have kept other cells
# away, and the room now goes to the hold buffers of their pins.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# repair
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
check_placement -verbose

# clock report
set clock_report [file dirname $::env(STAGE_OUTPUT)]/clock.rpt
set handle [open $clock_report w]
puts $handle "# Generated by flow/louvar_cpr/cts.tcl: skew and latency over the ss and ff corners"
close $handle
report_clock_skew >> $clock_report
report_clock_latency >> $clock_report
