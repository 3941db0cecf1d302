sim/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/cpr_lane.sv
tb/unit/cpr_lane_unit_tb.sv
