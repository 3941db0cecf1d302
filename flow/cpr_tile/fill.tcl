# cpr_tile fill

# filler cells
# Each flavour has its own fillers, and the placer picks those of a gap's
# neighbours. Decap cells stay out: their M1 shapes, added after routing,
# can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The routing report after this stage stops it on any rule violation.
set ::route_must_be_clean 1
