sim/ICGx1_ASAP7_75t_L.sv
rtl/cpr_pkg.sv
rtl/clock_gate.sv
rtl/cpr_booth_code.sv
rtl/cpr_booth_rows.sv
rtl/cpr_adder_tree.sv
rtl/cpr_window.sv
rtl/cpr_cordic.sv
tb/unit/cpr_angle_unit_tb.sv
