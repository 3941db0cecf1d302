sim/BUFx4_ASAP7_75t_L.sv
sim/INVx1_ASAP7_75t_L.sv
sim/AO22x1_ASAP7_75t_L.sv
rtl/clock_divider.sv
rtl/clock_mux.sv
tb/unit/clock_divider_unit_tb.sv
