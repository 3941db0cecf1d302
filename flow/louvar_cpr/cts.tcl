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

# AXI clock registers
# The slave's registers and the spare flops beside it hang on axi_clk,
# behind the clock mux, and stay out of the core clock's figures.
set axi_registers {}
foreach inst [$block getInsts] {
    if {![string match u_axi.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        dict set axi_registers [[$iterm getInst] getName] 1
    }
}
proc on_axi_clock {inst} {
    dict exists $::axi_registers [$inst getName]
}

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

# symbol input registers
set input_registers {}
foreach inst [$block getInsts] {
    if {![string match $::env(INPUT_REGISTERS) [$inst getName]]} continue
    lappend input_registers $inst
    [$inst findITerm CLK] disconnect
}
if {![llength $input_registers]} { error "cts: no register matches $::env(INPUT_REGISTERS)" }
puts "cts: [llength $input_registers] symbol input register clock pins held back"

# spare flops
# Some spare clusters stand where no other register of their clock is, and
# the tree builder reached them with branches of their own, which made the
# whole tree deeper. Their clock pins are held back and hung on the
# nearest leaf of their own clock once the tree stands.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lappend spare_flops $inst [on_axi_clock $inst]
    [$inst findITerm CLK] disconnect
}
puts "cts: [expr {[llength $spare_flops] / 2}] spare flop clock pins held back"

# tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 -max_sink_slew 50
set_propagated_clock [all_clocks]

# Leaf buffers of each clock that drive the design's own flops.
set spare_leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set driver [driver_of $clock_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set spare_leaves [$clock_net getName] [list {*}[centre [[$driver getInst] getBBox]] $clock_net [on_axi_clock $inst]]
}
foreach {inst axi} $spare_flops {
    lassign [centre [$inst getBBox]] x y
    set nearest ""
    dict for {name leaf} $spare_leaves {
        lassign $leaf leaf_x leaf_y net leaf_axi
        if {$leaf_axi != $axi} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
    }
    if {$nearest eq ""} { error "cts: no leaf of the clock of [$inst getName]" }
    [$inst findITerm CLK] connect [lindex $nearest 1]
}

# Core clock leaf buffers, each with the net that feeds its parent buffer.
# The AXI registers sit behind the clock mux and are left out.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [on_axi_clock $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set driver [driver_of $clock_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    dict set leaves [$leaf getName] [list {*}[centre [$leaf getBBox]] [[[$parent getInst] findITerm A] getNet]]
}
if {![dict size $leaves]} { error "cts: no leaf buffers of the core clock" }

# symbol input clock subtrees
# The symbol inputs may change right at the tree's mean arrival, so with the
# 5% derates on a tree of about 500 ps their registers missed hold by 30 to
# 50 ps and took over 2,000 hold buffers. They are clocked INPUT_CLOCK_EARLY
# ahead of the other registers at the fast corner instead. The input paths
# have over 200 ps of setup slack to give, but the paths onward into the
# tiles lose the hold that the inputs gain. So the registers under each tile
# get a subtree of their own, hung on the branch that clocks that tile, and
# the common clock path of those paths stays long.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc sta_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

proc mean_clock_pin_arrival {insts corner} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [rise_arrival [sta_pin [$inst findITerm CLK]] $corner]}]
    }
    expr {$sum / [llength $insts]}
}

# Group the registers by the tile above them.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpr_tile"} { lappend tiles $inst }
}
set groups [dict create]
foreach inst $input_registers {
    set x [lindex [centre [$inst getBBox]] 0]
    set nearest ""
    foreach tile $tiles {
        set distance [expr {abs([lindex [centre [$tile getBBox]] 0] - $x)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $tile] }
    }
    dict lappend groups [lindex $nearest 1] $inst
}

# Build each subtree under a root at its registers' centre, fed from the
# clock port for now.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set roots {}
set index 0
dict for {tile members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre [$inst getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set root [odb::dbInst_create $block $root_master input_clock_root_$index]
    set net [odb::dbNet_create $block input_clock_$index]
    $net setSigType CLOCK
    [$root findITerm A] connect [[$block findBTerm clk] getNet]
    [$root findITerm Y] connect $net
    foreach inst $members {
        [$inst findITerm CLK] connect $net
    }
    $root setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $root setPlacementStatus PLACED
    lappend roots [list $root $tile $members]
    incr index
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew 25 -max_sink_slew 50 \
    -clk_nets [lmap entry $roots { [[[lindex $entry 0] findITerm Y] getNet] getName }]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure each subtree's own delay, then take the roots off the clock port,
# whose wire to all of them slows the whole tree, before the other
# registers' mean is taken.
set roots [lmap entry $roots {
    lassign $entry root tile members
    set delay [expr {[mean_clock_pin_arrival $members ff] - [rise_arrival [sta_pin [$root findITerm A]] ff]}]
    list $root $tile $members $delay
}]
foreach entry $roots {
    [[lindex $entry 0] findITerm A] disconnect
}
estimate_parasitics -placement

set other_registers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [on_axi_clock $inst]} continue
    if {[string match $::env(INPUT_REGISTERS) [$inst getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    lappend other_registers $inst
}
set target [expr {[mean_clock_pin_arrival $other_registers ff] - $::env(INPUT_CLOCK_EARLY)}]

# Hang each root on the net above its tile's clock pin, and size it, so
# that its registers come nearest the target. The three nets whose arrival
# with the subtree's own delay comes nearest are tried with every clock
# buffer, behind none, one or two BUFx4, because the steps between the
# tree's levels reach 50 ps.
proc hang_root {root steps net count master_name} {
    foreach inst [list $root {*}$steps] {
        if {[[$inst findITerm A] getNet] ne "NULL"} { [$inst findITerm A] disconnect }
    }
    set feed $net
    foreach step [lrange $steps 0 [expr {$count - 1}]] {
        [$step findITerm A] connect $feed
        set feed [[$step findITerm Y] getNet]
    }
    [$root findITerm A] connect $feed
    $root swapMaster [[ord::get_db] findMaster $master_name]
}

set step_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $roots {
    lassign $entry root tile members delay
    set above {}
    set net [[$tile findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend above [list [rise_arrival [sta_pin $driver] ff] $net]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $above]} { error "cts: no clock buffer above [$tile getName]" }

    set steps {}
    foreach order {0 1} {
        set step [odb::dbInst_create $block $step_master input_clock_step_${index}_$order]
        set step_net [odb::dbNet_create $block input_step_clock_${index}_$order]
        $step_net setSigType CLOCK
        [$step findITerm Y] connect $step_net
        $step setLocation {*}[$root getLocation]
        $step setPlacementStatus PLACED
        lappend steps $step
    }

    set ranked [lsort -real -index 0 [lmap entry $above {
        list [expr {abs([lindex $entry 0] + $delay - $target)}] [lindex $entry 1]
    }]]
    set best ""
    foreach entry [lrange $ranked 0 2] {
        foreach count {0 1 2} {
            foreach master_name $::env(CLOCK_BUFFERS) {
                hang_root $root $steps [lindex $entry 1] $count $master_name
                estimate_parasitics -placement
                set miss [expr {[mean_clock_pin_arrival $members ff] - $target}]
                if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
                    set best [list $miss [lindex $entry 1] $count $master_name]
                }
            }
        }
    }
    lassign $best miss net count master_name
    hang_root $root $steps $net $count $master_name
    foreach step [lrange $steps $count end] {
        set step_net [[$step findITerm Y] getNet]
        odb::dbInst_destroy $step
        odb::dbNet_destroy $step_net
    }
    puts [format "cts: %d input registers under %s on %s, root %s behind %d BUFx4, %.1f ps off the aim at ff" \
        [llength $members] [$tile getName] [$net getName] $master_name $count $miss]
    incr index
}
estimate_parasitics -placement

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

# divider clock path
# axi_clk leaves the divider register through an inverter, the clock
# buffer that carries the generated clock and the clock mux, all small
# cells with slow edges (192 ps at SS from the divider's clock pin to the
# mux output). Stronger cells of the same functions shorten the way to the
# AXI registers.
set buffer_pin [$block findITerm {u_clock_divider.u_clock_buffer/A}]
if {$buffer_pin eq "NULL"} { error "cts: no clock buffer of the divider" }
set inverter [[driver_of [$buffer_pin getNet]] getInst]
if {![string match INV* [[$inverter getMaster] getName]]} { error "cts: the divider's clock buffer is not behind an inverter" }
set grown {}
foreach {inst master} [list $inverter INVx4_ASAP7_75t_L \
                           [$block findInst u_clock_divider.u_clock_buffer] BUFx8_ASAP7_75t_L \
                           [$block findInst u_clock_mux.u_select] AO22x2_ASAP7_75t_L] {
    if {$inst eq "NULL"} { error "cts: a cell of the divider's clock path is missing" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
    lappend grown $inst [$inst getPlacementStatus]
}
# The larger cells may overlap their neighbours, so they are legalised
# with the rest and fixed again.
foreach {inst status} $grown { $inst setPlacementStatus PLACED }
detailed_placement
foreach {inst status} $grown { $inst setPlacementStatus $status }
estimate_parasitics -placement

# divider
# The divider register takes its clock from an early level of the core
# clock tree, so that axi_clk, which leaves it through a buffer and the
# clock mux, reaches the AXI registers close to the core clock's own
# registers. Where the core tree came out shallower or deeper, a fixed
# level put the AXI registers over 100 ps from the core registers, and the
# AXI-to-core paths missed setup. So each net of levels 0 to 5 is tried,
# and the divider takes the one that brings the AXI registers' mean
# arrival nearest the core registers' at SS, where those paths bind. The
# scan lockup latch behind it moves along.
set divider ""
foreach inst [$block getInsts] {
    if {[string match {u_clock_divider.divided*} [$inst getName]]} { set divider $inst }
}
if {$divider eq ""} { error "cts: no divider register" }

proc clock_mean {insts clock corner} {
    set sum 0.0
    foreach inst $insts {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [sta_pin [$inst findITerm CLK]] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "cts: no rising $clock arrival at [$inst getName]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $insts]}
}

set axi_flops {}
set core_sample {}
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[on_axi_clock $inst]} {
        lappend axi_flops $inst
    } elseif {![string match $::env(INPUT_REGISTERS) [$inst getName]] && [incr count] % 8 == 0} {
        lappend core_sample $inst
    }
}

set level_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level <= 5} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            lappend level_nets $out
            lappend next $out
        }
    }
    set frontier $next
}
if {![llength $level_nets]} { error "cts: no net of the first tree levels" }

set moved [list [$divider findITerm CLK]]
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} { lappend moved [$inst findITerm CLK] }
}
# A buffer beside the divider drives its clock pin and the latch's, so
# that a wire from a far level of the tree keeps their edges sharp (the
# bare pins read 75.7 ps of slew at TT, over the 60 allowed).
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$divider_buffer findITerm Y] connect $divider_net
$divider_buffer setLocation {*}[$divider getLocation]
$divider_buffer setPlacementStatus PLACED
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $divider_net
}
detailed_placement

# A net of the first levels may end far from the divider: the root's net
# ran 430 um to it and gave the buffer's input 388 ps of slew at SS in
# sign-off, over the pin's 320. So each net is tried behind a chain of
# repeaters, one for every DIVIDER_REPEAT um of the way from the net's
# driver to the buffer, spread along that way, and only a net whose
# chain and buffer inputs stay within DIVIDER_SLEW ps at SS may win.
proc repeater_pool {prefix} {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set pool {}
    for {set index 0} {$index < 6} {incr index} {
        set repeater [odb::dbInst_create $::block $master ${prefix}_repeater_$index]
        set net [odb::dbNet_create $::block ${prefix}_repeated_$index]
        $net setSigType CLOCK
        [$repeater findITerm Y] connect $net
        $repeater setLocation 0 0
        $repeater setPlacementStatus PLACED
        lappend pool $repeater
    }
    return $pool
}

# A place on the way that falls on a tile or a register file moves to the
# nearest point just outside it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc clear_of_macros {x y} {
    set gap 1000
    foreach box $::macro_boxes {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $gap}] [expr {[$box xMin] - $gap}] $y] \
            [list [expr {[$box xMax] - $x + $gap}] [expr {[$box xMax] + $gap}] $y] \
            [list [expr {$y - [$box yMin] + $gap}] $x [expr {[$box yMin] - $gap}]] \
            [list [expr {[$box yMax] - $y + $gap}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] _ x y
    }
    list $x $y
}

# Hang the pin on the net behind as many of the pool's repeaters as the
# way asks for; returns the repeaters used.
proc hang_chain {net pin pool} {
    lassign [centre [[[driver_of $net] getInst] getBBox]] x0 y0
    lassign [centre [[$pin getInst] getBBox]] x1 y1
    set way [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {min(int($way / ($::env(DIVIDER_REPEAT) * 1000.0)), [llength $pool])}]
    foreach repeater $pool {
        if {[[$repeater findITerm A] getNet] ne "NULL"} { [$repeater findITerm A] disconnect }
    }
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    set used [lrange $pool 0 [expr {$count - 1}]]
    set feed $net
    set step 0
    foreach repeater $used {
        incr step
        # along the way, across first, then up or down
        set along [expr {$way * $step / ($count + 1.0)}]
        set across [expr {abs($x1 - $x0)}]
        if {$along <= $across} {
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $across)}]
        }
        lassign [clear_of_macros $x $y] x y
        $repeater setLocation [expr {round($x)}] [expr {round($y)}]
        [$repeater findITerm A] connect $feed
        set feed [[$repeater findITerm Y] getNet]
    }
    $pin connect $feed
    return $used
}

proc chain_slew {used pin} {
    set worst [get_property [sta_pin $pin] slew_max]
    foreach inst $used {
        set worst [expr {max($worst, [get_property [sta_pin [$inst findITerm A]] slew_max])}]
    }
    return $worst
}

# Try the pin on each net, keep the net whose gap comes nearest zero with
# the slew within the limit (the least slew where none is), drop the unused
# repeaters and return {gap slew net repeaters}.
proc choose_chain {what nets pin pool limit gap_script} {
    set best ""
    set fallback ""
    foreach net $nets {
        set used [hang_chain $net $pin $pool]
        estimate_parasitics -placement
        set gap [uplevel #0 $gap_script]
        set slew [chain_slew $used $pin]
        puts [format "cts: %s on %s behind %d repeaters, %.1f ps from the core registers at SS, %.1f ps of slew" \
            $what [$net getName] [llength $used] $gap $slew]
        if {$fallback eq "" || $slew < [lindex $fallback 1]} { set fallback [list $gap $slew $net] }
        if {$slew > $limit} continue
        if {$best eq "" || abs($gap) < abs([lindex $best 0])} { set best [list $gap $slew $net] }
    }
    if {$best eq ""} {
        puts "cts: no net keeps the slew of the $what within $limit ps; the one with the least is taken"
        set best $fallback
    }
    set used [hang_chain [lindex $best 2] $pin $pool]
    foreach repeater [lrange $pool [llength $used] end] {
        set net [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    detailed_placement
    estimate_parasitics -placement
    set gap [uplevel #0 $gap_script]
    set slew [chain_slew $used $pin]
    puts [format "cts: %s on %s behind %d repeaters, %.1f ps from the core registers at SS, %.1f ps of slew" \
        $what [[lindex $best 2] getName] [llength $used] $gap $slew]
    list $gap $slew [lindex $best 2] $used
}

lassign [choose_chain divider $level_nets [$divider_buffer findITerm A] [repeater_pool divider_clock] \
    $::env(DIVIDER_SLEW) {expr {[clock_mean $axi_flops axi_clk ss] - [clock_mean $core_sample clk ss]}}] gap slew early_net
puts "cts: divider on [$early_net getName], register files on the register tree"

# slip clear register
# The slave's clear strobe stands beside the slip detector, far from the
# other AXI registers, and its paths into the slip counters start from it
# on axi_clk. The tree reaches it late with a branch of its own. It hangs
# on the net up its branch that brings it nearest the core registers' mean
# at SS, where those paths bind.
set slip_clear [$block findInst {u_axi.slip_clear$_SDFF_PP0_}]
if {$slip_clear eq "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match {u_axi.slip_clear*} [$inst getName]]} { set slip_clear $inst }
    }
}
if {$slip_clear eq "NULL"} { error "cts: no slip clear register" }
set clear_pin [$slip_clear findITerm CLK]
set core_mean [clock_mean $core_sample clk ss]
set candidates {}
set net [$clear_pin getNet]
while {$net ne "NULL"} {
    lappend candidates $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
}
# A net up the branch may be far: on one tree the register's clock pin
# read 76.8 ps of slew at TT in sign-off, over the 60 that a clock pin may
# have. With SLIP_CLEAR_BUFFER set, a buffer beside the register drives
# its pin, as at the divider, and the buffer's input hangs on the branch
# behind a chain of repeaters where the way is long, within DIVIDER_SLEW
# ps. Without it, the pin itself hangs there, within SINK_SLEW ps, both at
# SS on placement estimates.
if {$::env(SLIP_CLEAR_BUFFER)} {
    set clear_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] slip_clear_clock_buffer]
    set clear_net [odb::dbNet_create $block slip_clear_clock]
    $clear_net setSigType CLOCK
    [$clear_buffer findITerm Y] connect $clear_net
    $clear_buffer setLocation {*}[$slip_clear getLocation]
    $clear_buffer setPlacementStatus PLACED
    $clear_pin disconnect
    $clear_pin connect $clear_net
    detailed_placement
    set hung_pin [$clear_buffer findITerm A]
    set hung_limit $::env(DIVIDER_SLEW)
} else {
    set hung_pin $clear_pin
    set hung_limit $::env(SINK_SLEW)
}
choose_chain "slip clear register" $candidates $hung_pin [repeater_pool slip_clear_clock] \
    $hung_limit {expr {[clock_mean [list $::slip_clear] axi_clk ss] - $::core_mean}}

# slip counters
# The slip clear strobe's paths end at the slip counters, which also take
# slip_fire, the end of the slip detector's deepest path, in the same
# cycle; their values go on to the AXI read data, which has a whole AXI
# cycle. With SLIP_COUNTER_CELL set, the counters' clock pins on each leaf
# net get a buffer of that cell of their own, which clocks them one
# buffer later than the registers around them.
if {$::env(SLIP_COUNTER_CELL) ne ""} {
    set counter_nets {}
    set counter_insts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        set counter 0
        foreach pattern $::env(SLIP_COUNTERS) {
            if {[string match $pattern $name]} { set counter 1 }
        }
        if {!$counter} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} continue
        dict lappend counter_nets [$clock_net getName] [sta_pin [$inst findITerm CLK]]
        lappend counter_insts $inst
    }
    set delayed 0
    dict for {name pins} $counter_nets {
        insert_buffer -buffer_cell $::env(SLIP_COUNTER_CELL) -load_pins $pins \
            -buffer_name slip_counter_clock -net_name slip_counter_clock
        incr delayed [llength $pins]
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: %d slip counter registers on %d leaf nets clocked behind %s, %.1f ps from the core registers at SS" \
        $delayed [dict size $counter_nets] $::env(SLIP_COUNTER_CELL) \
        [expr {[clock_mean $counter_insts clk ss] - $core_mean}]]
}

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
repair_hold 0
detailed_placement
check_placement -verbose

# clock report
set clock_report [file dirname $::env(STAGE_OUTPUT)]/clock.rpt
set handle [open $clock_report w]
puts $handle "# Generated by flow/louvar_cpr/cts.tcl: skew and latency over the ss and ff corners"
close $handle
report_clock_skew >> $clock_report
report_clock_latency >> $clock_report
