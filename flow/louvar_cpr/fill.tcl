# louvar_cpr fill

# filler cells
# Plain fillers only. Decap cells bring M1 shapes that the routed wires
# have not made room for.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
