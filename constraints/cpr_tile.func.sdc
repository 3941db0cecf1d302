# cpr_tile functional mode

# Times in ps, loads in fF.

# clock
create_clock -name clk -period 666.667 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# budget terms
# A register of one tile to its own port, clock to output and the port
# buffer included, takes at most 150. A channel between tiles is at most
# 10 um with one buffer, 15. A combinational pass through a tile, with its
# port buffers, takes at most 95. The setup uncertainty stays with the
# receiving register.
set period 666.667
set setup_margin 20
set register_out 150
set channel 15
set pass 95

# derate on the tile's tree
# The budgets stay as the row's floorplan gives them. Every port delay
# counts from the clock pin that at_mean_arrival picks. Sign-off's timer
# takes that pin on the side of the check, late for setup and early for
# hold, at inputs and outputs alike. A feedthrough then pays no derate on
# the tree, and a register's port path pays only the spread between its
# own branch and the pin's, which it pays in the row as well. So the port
# delays take no derate allowance. The layout stages read output delays
# the same way (flow/common/output_references.tcl).

# neighbor exchange, west and east
# A neighbor's register reaches this edge after register_out and one
# channel, 165. Own register outputs get register_out.
set exchange_in [expr {$register_out + $channel}]
set exchange_out [expr {$period - $setup_margin - $register_out}]
set_input_delay {*}$outside -max $exchange_in [get_ports {eb_sum1_in[*] wb_sum1_in[*] eb_angle_in[*] scan_in[*]}]
set_output_delay {*}$outside -max $exchange_out [get_ports {eb_sum1_out[*] wb_sum1_out[*] eb_angle_out[*] scan_out[*]}]

# second-neighbor sums
# sum1 in passes to sum2 out within pass (165 + 95 + 386.667 + 20 = 666.667),
# and reaches the next tile's sum2 in after one more channel, 275.
set second_out [expr {$period - $setup_margin - $exchange_in - $pass}]
set second_in [expr {$exchange_in + $pass + $channel}]
set_output_delay {*}$outside -max $second_out [get_ports {eb_sum2_out[*] wb_sum2_out[*]}]
set_input_delay {*}$outside -max $second_in [get_ports {eb_sum2_in[*] wb_sum2_in[*]}]

# wrap slots
# A wrap segment runs from a tile register, or the middle-channel register,
# through at most three tiles and four channels (about 250 um):
# 150 + 4 x 15 + 3 x 95 = 495 at the last tile, which leaves 152 to its
# register. A tile that fills a slot drives it from its register like an
# exchange port. A slot passes each tile at a different point of its
# segment, so the port delays give the pass its 95 (55 + 95 + 496.667 + 20
# = 666.667), and a bound below holds the slot's last tile to its 152.
set wrap_in [expr {$period - $setup_margin - $exchange_out - $pass}]
set_input_delay {*}$outside -max $wrap_in [get_ports {eb_wrap_in[*] wb_wrap_in[*]}]
set_output_delay {*}$outside -max $exchange_out [get_ports {eb_wrap_out[*] wb_wrap_out[*]}]

# Bound the slots into registers by the segment's real arrival, which
# the port delay above leaves 440 ps early.
# A set_max_delay path gets no reconvergence credit, so the bound pays the
# whole spread between the late arrival of the reference pin and the early
# one of the register, 5% each way on the 190 ps tree at SS, about 20 ps.
# In the row the launching tile's output path has already paid its half
# of that spread, so the bound gives back the other half, 10 ps. This is
# no new budget: the segment still sums to 495 at the last tile.
set tree_spread_half 10
set wrap_arrival [expr {$register_out + 4 * $channel + 3 * $pass}]
set wrap_to_register [expr {$period - $wrap_arrival + $wrap_in + $tree_spread_half}]
set_max_delay $wrap_to_register -from [get_ports {eb_wrap_in[*] wb_wrap_in[*]}] -to [all_registers -data_pins]

# south edge
# The south strip's input and feeder registers lie within about 40 um:
# clock to output 55, port buffer 20, wire and buffer 25.
set south_near 100
set_input_delay {*}$outside -max $south_near [get_ports {in_valid in_data[*]}]

# Configuration, reset and test control come from the broadcast and reset
# registers in the middle of the south strip, up to 300 um away, and enter
# a tile register with no logic in front: clock to output 55, 300 um of
# buffered M5 and M6 at about 0.6 ps/um, 180, port buffer 20, so 270.
set far 270
set_input_delay {*}$outside -max $far [get_ports {rst_n test_mode scan_en cfg_*}]

# tile_index is tied to each copy's own constant at the top and never
# switches in use. Its paths only have to settle, so they get two periods
# in place of one and no hold check.
set_input_delay {*}$outside -max 15 [get_ports {tile_index[*]}]
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports {tile_index[*]}]
set_false_path -hold -from [get_ports {tile_index[*]}]

# north edge
# SRAM read data: the macro's clock to rdata of 218 at any load, up to
# 40 um of wire and a port buffer, 270.
set_input_delay {*}$outside -max 270 [get_ports {dly_data[*]}]

# Lane quadrants come from the quadrant unit in the middle of the north
# strip, up to 300 um away, into a tile register with no logic in front.
set_input_delay {*}$outside -max $far [get_ports {lane_quadrant[*]}]

# Output words go to the output register just north of the tile: wire 25,
# port buffer 20, setup 25, plus margin.
set_output_delay {*}$outside -max 100 [get_ports {out_valid out_data[*]}]

# Angle and increment go to the pilot and quadrant units in the middle of
# the north strip, up to 300 um: wire 180, port buffer 20, setup 25.
set north_far 230
set_output_delay {*}$outside -max $north_far [get_ports {angle[*] increment[*]}]

# hold
# Every input may come from a register right at the edge, whose clock to
# output at FF is 15 or more. Outputs may reach such a register directly.
set_input_delay {*}$outside -min 15 [get_ports {rst_n test_mode scan_en tile_index[*] in_valid in_data[*]
    cfg_* dly_data[*] lane_quadrant[*] eb_sum1_in[*] eb_sum2_in[*] eb_angle_in[*] eb_wrap_in[*]
    wb_sum1_in[*] wb_sum2_in[*] wb_wrap_in[*] scan_in[*]}]
set_output_delay {*}$outside -min 0 [all_outputs]
