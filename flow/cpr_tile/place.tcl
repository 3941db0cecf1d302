# cpr_tile placement repair and detailed placement

source $::env(FLOW_DIR)/wrap_margin.tcl

# port buffers
# Every port that switches gets its own buffer beside the pin.
buffer_ports -inputs -outputs

# Spread again around the port and stitch buffers and the longer scan nets.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# electrical repair
# The scan enable reaches every flop, so bound its fanout to get a tree.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# legalize
detailed_placement
check_placement -verbose

# timing repair on estimated wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
