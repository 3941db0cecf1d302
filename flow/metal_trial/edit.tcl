# Metal trial edit

source flow/common/metal_edit.tcl
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# Incremental global routing has to see every change.
global_route -start_incremental

# revision field
set_revision_field [expr {$::env(METAL_REVISION)}] metal_trial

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
restore_kept
clear_touched_wires
write_changes $stage_dir/changes.txt flow/metal_trial/edit.tcl
