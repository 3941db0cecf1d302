sim/ICGx1_ASAP7_75t_L.sv
rtl/cpr_pkg.sv
rtl/clock_gate.sv
rtl/cpr_booth_code.sv
rtl/cpr_booth_rows.sv
rtl/cpr_adder_tree.sv
rtl/cpr_sine_table.sv
rtl/cpr_lane.sv
rtl/cpr_block_sum.sv
rtl/cpr_exchange.sv
rtl/cpr_window.sv
rtl/cpr_cordic.sv
rtl/cpr_unwrap.sv
rtl/cpr_derotator.sv
rtl/cpr_tile.sv
tb/unit/cpr_row_unit_tb.sv
