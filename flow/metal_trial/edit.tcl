# Metal trial edit

set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set units [expr {double([$block getDefUnits])}]
set touched {}
set released {}
set report {}

proc note {line} {
    puts "metal edit: $line"
    lappend ::report $line
}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Spares, tie cells and their nets are kept from repair, and the database
# refuses to connect their pins while they are. Lift that for the edit and
# put it back at the end.
proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc move_pin {iterm net} {
    release [$iterm getInst]
    release [$iterm getNet]
    release $net
    touch [$iterm getNet]
    touch $net
    $iterm disconnect
    $iterm connect $net
}

proc loads {net skip} {
    if {$net eq "NULL"} { return {} }
    lsearch -all -inline -not -exact [$net getITerms] $skip
}

# Instance names without the escapes that the database keeps.
proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

proc place_um {inst} {
    lassign [$inst getLocation] x y
    format "(%.3f, %.3f)" [expr {$x / $::units}] [expr {$y / $::units}]
}

# Incremental global routing has to see every change.
global_route -start_incremental

# revision field
# A bit reads the tie cell whose net has loads. Where the new revision
# gives it the other value, every load moves to the other cell's output.
set revision [expr {$::env(METAL_REVISION)}]
set start_revision 0
for {set bit 0} {$bit < 8} {incr bit} {
    set pins {}
    foreach {side pin} {high H low L} {
        set inst [$block findInst "u_revision.g_bit\\\[$bit\\\].u_$side"]
        if {$inst eq "NULL"} { error "metal edit: no tie cell u_$side of revision bit $bit" }
        set iterm [$inst findITerm $pin]
        dict set pins $side [list $iterm [loads [$iterm getNet] $iterm]]
    }
    lassign [dict get $pins high] high_pin high_loads
    lassign [dict get $pins low] low_pin low_loads
    if {[llength $high_loads] && [llength $low_loads] || ![llength $high_loads] && ![llength $low_loads]} {
        error "metal edit: revision bit $bit has loads on [expr {[llength $high_loads] ? {both} : {neither}}] tie cell"
    }
    set value [expr {[llength $high_loads] > 0}]
    set start_revision [expr {$start_revision | ($value << $bit)}]
    set wanted [expr {($revision >> $bit) & 1}]
    if {$wanted == $value} continue

    lassign [expr {$wanted ? [list $low_pin $high_pin] : [list $high_pin $low_pin]}] from to
    set net [$to getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block metal_trial_revision_$bit]
        release [$to getInst]
        $to connect $net
    }
    set moved [loads [$from getNet] $from]
    foreach load $moved {
        move_pin $load $net
    }
    note [format "revision bit %d: %d loads from %s to %s" $bit [llength $moved] \
        [plain [$from getInst]] [plain [$to getInst]]]
}
note [format "revision 0x%02X in the start layout, 0x%02X after the edit" $start_revision $revision]

# decode gate
# A candidate is a two-input NAND or NOR whose inputs come from the
# slave's address ports alone, through any combinational logic, and
# whose output reaches one of the slave's registers.
proc address_cone {inst} {
    set pending [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getNet
    }]
    set seen [dict create]
    set ports {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} { return {} }
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > 200} { return {} }
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            lappend ports [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {![llength $bterms]} { return {} }
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} { return {} }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    return [lsort -unique $ports]
}

proc reaches_slave {inst} {
    set pending [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getNet
    }]
    set seen [dict create]
    while {[llength $pending] && [dict size $seen] < 500} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                if {[string match u_axi.* [$load getName]]} { return 1 }
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return 0
}

proc gate_function {master} {
    if {[regexp {^(NAND2|NOR2)x} [$master getName] -> function]} { return $function }
    return ""
}

# free spares of each function
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set function [gate_function [$inst getMaster]]
    if {$function eq ""} continue
    set output [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    if {[$output getNet] ne "NULL"} continue
    dict lappend spares $function $inst
}

# Each candidate is paired with the nearest free spare of its function,
# and the pair with the shortest distance is taken.
set candidates {}
foreach inst [$block getInsts] {
    set function [gate_function [$inst getMaster]]
    if {$function eq "" || [string match spare_c* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![dict exists $spares $function]} continue
    set ports [address_cone $inst]
    if {![llength $ports]} continue
    if {[llength [lsearch -all -inline -not -regexp $ports {^s_axi_a[rw]addr\[\d\]$}]]} continue
    if {![reaches_slave $inst]} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach spare [dict get $spares $function] {
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    lappend candidates [list $best_distance [$inst getName] $inst $best $ports]
}
if {![llength $candidates]} { error "metal edit: no NAND2 or NOR2 of the slave's address decode found" }
set candidates [lsort -real -index 0 [lsort -index 1 $candidates]]
note "[llength $candidates] decode gates of the slave with a free spare of their function"
foreach candidate [lrange $candidates 0 4] {
    lassign $candidate distance name inst spare ports
    note [format "candidate %s %s at %s, inputs from %s, %.2f um from %s" $name [[$inst getMaster] getName] \
        [place_um $inst] [join $ports " "] [expr {$distance / $units}] [$spare getName]]
}
lassign [lindex $candidates 0] distance name gate spare ports

# gate move
# The spare takes the gate's input and output nets. The gate's inputs go
# to the tie net that the spare's inputs leave, low for a NAND and high
# for a NOR as the cluster ties them, so its open output stays quiet.
set tie_net ""
foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} { set tie_net [$iterm getNet] }
}
if {$tie_net eq "" || $tie_net eq "NULL"} { error "metal edit: [$spare getName] has no tied input" }
foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    set spare_pin [$spare findITerm $pin]
    if {$spare_pin eq "NULL"} { error "metal edit: [$spare getName] has no pin $pin" }
    if {[$iterm isInputSignal]} {
        move_pin $spare_pin [$iterm getNet]
        move_pin $iterm $tie_net
    } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
        touch $output
        $iterm disconnect
        release $spare
        $spare_pin connect $output
        set moved_output "[$spare getName]/$pin"
    }
}
note [format "gate %s %s at %s moves to spare %s %s at %s, %.2f um away; its inputs go to %s" \
    [$gate getName] [[$gate getMaster] getName] [place_um $gate] [$spare getName] \
    [[$spare getMaster] getName] [place_um $spare] [expr {$distance / $units}] [$tie_net getName]]

# The old gate is now a spare itself: keep repair off it.
$gate setDoNotTouch 1
foreach object $released {
    $object setDoNotTouch 1
}

# wires
# Nets that lost or gained a pin are routed again whole.
set cleared 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
note "[llength $touched] nets touched, $cleared wires cleared: [join [lsort [lmap net $touched {$net getName}]] { }]"

set handle [open $stage_dir/changes.txt w]
puts $handle "# Generated by flow/metal_trial/edit.tcl: the trial's netlist changes"
puts $handle [join $report \n]
close $handle
