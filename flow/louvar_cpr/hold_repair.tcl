# Hold repair with delay cells

# The kit's delay cells give up to twice the delay of a buffer of the same
# area (HB4xp67 34 ps for the 0.102 um2 of BUFx4's 18 ps at FF), so hold
# repair may take them, and only hold repair: the small-drive rule bars
# them everywhere else.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $delay_cells
}
