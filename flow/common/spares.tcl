# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# cluster mix
# Each entry is a cell and its count. The flops are the scan twins of the
# design's own, and the cells take the flavour of the design's flops.
set mix {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] cell count
    set master [$db findMaster ${cell}_ASAP7_75t_$::env(SPARE_FLAVOUR)]
    if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$::env(SPARE_FLAVOUR)" }
    lappend mix $master $count
}

source flow/common/free_sites.tcl

# Clock of a unit's registers, taken above any clock gate.
proc unit_clock {unit} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm CLK] getNet]
        }
        return $net
    }
    error "spares: no register of $unit"
}

# Middle of a unit's registers.
proc unit_centre {unit} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spares: no register of $unit" }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# cluster places
# A grid over the core, the middle of each named unit's registers, and
# points spread along the strips around the macro row.
set places {}
set clock_port [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
if {[env_or SPARE_GRID ""] ne ""} {
    lassign $::env(SPARE_GRID) columns lines
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {int([$core yMin] + ($line + 0.5) * [$core dy] / $lines)}]
            lappend places [list $x $y $clock_port grid]
        }
    }
}
foreach unit [env_or SPARE_UNITS ""] {
    lassign [unit_centre $unit] x y
    set clock [unit_clock $unit]
    for {set copy 0} {$copy < [env_or SPARE_UNIT_CLUSTERS 2]} {incr copy} {
        lappend places [list $x $y $clock $unit]
    }
}
if {[env_or SPARE_STRIPS ""] ne ""} {
    set row_box {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SPARE_ROW_MASTER)} continue
        set box [$inst getBBox]
        if {$row_box eq ""} {
            set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $row_box x0 y0 x1 y1
            set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {$row_box eq ""} { error "spares: no $::env(SPARE_ROW_MASTER) placed" }
    lassign $row_box x0 y0 x1 y1
    foreach {strip count} $::env(SPARE_STRIPS) {
        switch $strip {
            south { set box [list $x0 [$core yMin] $x1 $y0] }
            north { set box [list $x0 $y1 $x1 [$core yMax]] }
            west  { set box [list [$core xMin] [$core yMin] $x0 [$core yMax]] }
            east  { set box [list $x1 [$core yMin] [$core xMax] [$core yMax]] }
            default { error "spares: unknown strip $strip" }
        }
        lassign $box bx0 by0 bx1 by1
        for {set index 0} {$index < $count} {incr index} {
            if {$strip in {south north}} {
                set x [expr {int($bx0 + ($index + 0.5) * ($bx1 - $bx0) / $count)}]
                set y [expr {($by0 + $by1) / 2}]
            } else {
                set x [expr {($bx0 + $bx1) / 2}]
                set y [expr {int($by0 + ($index + 0.5) * ($by1 - $by0) / $count)}]
            }
            lappend places [list $x $y $clock_port $strip]
        }
    }
}

# clusters
# Gate inputs and flop data inputs hang on the cluster's own tie cells,
# and every output stays open. The flops take the clock of the logic that
# they serve and the scan enable, and the stitch that follows puts them
# on the chains. Gates and tie nets are kept from repair; the flops stay
# free, since the tree builder stops at a flop that it may not touch.
set scan_enable [[$block findBTerm scan_en] getNet]
set low_master [$db findMaster TIELOx1_ASAP7_75t_$::env(SPARE_FLAVOUR)]
set high_master [$db findMaster TIEHIx1_ASAP7_75t_$::env(SPARE_FLAVOUR)]
set report [open [file dirname $::env(STAGE_OUTPUT)]/spares.txt w]
puts $report "# Generated by flow/common/spares.tcl: cluster, place in um, serves, cells"
set cluster 0
foreach place $places {
    lassign $place x y clock serves
    set prefix [format "spare_c%02d" $cluster]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set index 0
    set cells 0
    foreach {master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_$index]
            incr index
            incr cells
            place_near [list $inst] $x $y
            set name [$master getName]
            if {$master eq $low_master} {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
                continue
            }
            if {$master eq $high_master} {
                [$inst findITerm H] connect $high
                $inst setDoNotTouch 1
                continue
            }
            if {[$master isSequential]} {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect $clock
                continue
            }
            # NOR and OAI inputs go high and the others low, so that each tie
            # cell takes about half of the cluster's inputs.
            set tie [expr {[string match {NOR*} $name] || [string match {OAI*} $name] ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie }
            }
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts $report [format "%s %.2f %.2f %s %d" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $serves $cells]
    incr cluster
}
close $report

global_connect
puts "spares: $cluster clusters"
