# Flat timing session of the top and its tiles

set block $::env(FLAT_BLOCK)
set corners $::env(FLAT_CORNERS)

# cell libraries by corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FLAT_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# Both netlists are read, so every tile instance links to the tile's own
# netlist and not to its timing view.
read_verilog $::env(FLAT_BLOCK_VERILOG)
read_verilog $::env(FLAT_TOP_VERILOG)
link_design $::env(FLAT_TOP)

# The router's own settings, which make its timer take a gate's inputs one
# at a time as sign-off's does.
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}

# parasitics of each level
set tiles [get_cells -filter "ref_name == $block" *]
if {![llength $tiles]} { error "flat design: no instance of $block in $::env(FLAT_TOP)" }
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
puts "flat design: [llength $tiles] instances of $block, [llength [all_registers]] registers"

# The top's constraints disable arcs of the tile's timing view by strap,
# from the clock to each slot pin that a tile neither drives nor takes into
# its own registers. They are gathered here and cut as false paths between
# the pin and that tile's registers below.
rename set_disable_timing set_disable_timing_leaf
set strap_cuts {}
proc set_disable_timing {args} {
    set objects [lindex $args end]
    if {[llength $objects] == 1 && ![catch {get_property $objects ref_name} ref] && $ref eq $::block} {
        lassign $args from_option from to_option to
        if {[llength $args] != 5 || $from_option ne "-from" || $to_option ne "-to"} {
            error "flat design: unhandled set_disable_timing $args"
        }
        dict lappend ::strap_cuts [get_full_name $objects] $to
        return
    }
    uplevel 1 [list set_disable_timing_leaf {*}$args]
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# strap cuts
set registers {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    dict lappend registers [string range $name 0 [string first / $name]-1] $register
}
set cut_pins 0
dict for {tile names} $strap_cuts {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "full_name == $tile" *]] {
        dict set pins [get_name $pin] $pin
    }
    set inputs {}
    set outputs {}
    foreach name $names {
        if {![dict exists $pins $name]} { error "flat design: $tile has no pin $name" }
        set pin [dict get $pins $name]
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set own [dict get $registers $tile]
    if {[llength $inputs]} { set_false_path -through $inputs -to $own }
    if {[llength $outputs]} { set_false_path -from $own -through $outputs }
    incr cut_pins [llength $names]
}
puts "flat design: $cut_pins strap arcs of [dict size $strap_cuts] tiles cut as false paths"

# drivers without parasitics
# A driver with loads may go without parasitics only when it is named in
# excused_drivers with its reason. None is, as every loaded net of both
# levels has its own parasitics.
source scripts/unannotated_drivers.tcl
set excused_drivers {}
set loadless [unannotated_drivers "flat design" $excused_drivers]
puts "flat design: $loadless unannotated drivers without loads"
