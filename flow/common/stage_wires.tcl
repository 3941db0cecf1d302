# Stage wires

# Time on what the stage has: placed cells, global routes or drawn wires.
switch -- $::env(STAGE_WIRES) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
    default { error "stage wires: no such kind $::env(STAGE_WIRES)" }
}
