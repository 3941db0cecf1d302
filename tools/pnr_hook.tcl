# Router settings

# The tile has room to spare, so let repair pay more area for slack: at the
# default price it stopped with a few hundred endpoints just short.
# Bar any single resize that raises a cell's leakage over seven times, one
# threshold step in ASAP7, which kept SLVT under 35% of the placed cells
# where the price alone let it reach 40%.
set_opt_config -area_per_period 10 -limit_sizing_leakage 7

# Keep the buffer of every port through all repairs. Sign-off asks for one
# at each port that switches, and without this setup repair took 14 of the
# tile's wb_wrap_in buffers out and hung their loads on the port.
set_opt_config -keep_port_buffers 1

proc level_sets {name} {
    expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name)}
}

# A level that sets REPAIR_REACHABLE repairs the ends within reach even
# where a few cannot meet.
if {[level_sets REPAIR_REACHABLE]} {
    set_opt_config -close_reachable 1
}

# The top's hold repairs take this router option, which limits each
# repair to the ends that miss their margin. The layout scripts name the
# variable, not the option.
set ::hold_repair_options {-hold_missed_only}

# Sign-off's timer takes the inputs of a gate one at a time. This router's
# timer by default takes inputs that one signal drives as switching
# together, which read each of the wrap slots' OA222 gates about 4 ps
# slower than sign-off on the same wires.
set_joint_inputs 0
