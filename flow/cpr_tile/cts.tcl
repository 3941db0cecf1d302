# cpr_tile clock tree

# Price clock wires as M5, where the trunks run, not by the platform's mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Sign-off holds port-path registers to 30 ps of the mean arrival and
# clock pins to 60 ps of slew at TT, so the tree stays inside both.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 -max_sink_slew 50
set_propagated_clock [all_clocks]

# Read the constraints again, so port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
