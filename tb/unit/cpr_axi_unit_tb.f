rtl/cpr_pkg.sv
rtl/cpr_axi.sv
tb/unit/cpr_axi_unit_tb.sv
