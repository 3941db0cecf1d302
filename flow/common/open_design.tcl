# Design session

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# technology and cells
foreach lef $::env(LEFS) {
    read_lef $lef
}

# libraries
set corners $::env(STAGE_CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIBS_[string toupper $corners]) {
        read_liberty $lib
    }
}

# design
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(TOP)
}

# constraints
# Layout stages read port delays as sign-off does; views take them as given.
if {[env_or STAGE ""] ni {"" abstract}} {
    source flow/common/output_references.tcl
}
if {[env_or CLOCK_TREE_BUILT 0]} {
    set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {[env_or CLOCK_TREE_BUILT 0]} {
    set_propagated_clock [all_clocks]
}

# wires and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Layers need the tracks, which the floorplan stage makes.
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set hook [env_or STAGE_HOOK ""]
if {$hook ne ""} {
    source $hook
}
