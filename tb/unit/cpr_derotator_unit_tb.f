sim/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/cpr_booth_code.sv
rtl/cpr_booth_rows.sv
rtl/cpr_adder_tree.sv
rtl/cpr_sine_table.sv
rtl/cpr_derotator.sv
tb/unit/cpr_derotator_unit_tb.sv
