rtl/cpr_pkg.sv
rtl/cpr_sine_table.sv
rtl/cpr_quadrant.sv
rtl/cpr_slip.sv
tb/unit/cpr_quadrant_unit_tb.sv
