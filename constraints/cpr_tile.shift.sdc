# cpr_tile scan shift mode

# Times in ps, loads in fF.

# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the shift: scan_en selects every scan input and opens every clock
# gate, and test_mode is high throughout a scan test.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports
# A fifth of the shift period on each side of the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_share 1000
set inputs [get_ports {rst_n tile_index[*] in_valid in_data[*] cfg_* dly_data[*] lane_quadrant[*]
    eb_sum1_in[*] eb_sum2_in[*] eb_angle_in[*] eb_wrap_in[*] wb_sum1_in[*] wb_sum2_in[*] wb_wrap_in[*]
    scan_in[*]}]
set_input_delay {*}$outside -max $port_share $inputs

# Every input comes from a register at the edge in shift as in functional
# use, whose clock to output at FF is 15 or more. The scan flops keep their
# hold checks on D while scan_en is high, so an input bound of 0 would ask
# for hold buffers on functional inputs that shift never uses.
set_input_delay {*}$outside -min 15 $inputs
set_output_delay {*}$outside -max $port_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
