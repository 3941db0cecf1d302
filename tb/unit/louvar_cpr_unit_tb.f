sim/BUFx4_ASAP7_75t_L.sv
sim/INVx1_ASAP7_75t_L.sv
sim/AO22x1_ASAP7_75t_L.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/cpr_pkg.sv
rtl/clock_divider.sv
rtl/clock_gate.sv
rtl/cpr_booth_code.sv
rtl/cpr_booth_rows.sv
rtl/cpr_adder_tree.sv
rtl/clock_mux.sv
rtl/cpr_axi.sv
rtl/cpr_block_sum.sv
rtl/cpr_config.sv
rtl/cpr_cordic.sv
rtl/cpr_delay_line.sv
rtl/cpr_derotator.sv
rtl/cpr_exchange.sv
rtl/cpr_feeder.sv
rtl/cpr_lane.sv
rtl/cpr_quadrant.sv
rtl/cpr_sine_table.sv
rtl/cpr_slip.sv
rtl/cpr_tile.sv
rtl/cpr_unwrap.sv
rtl/cpr_window.sv
rtl/cpr_wrap_register.sv
rtl/louvar_cpr.sv
rtl/sram_2p_64x64.sv
sim/fakeregfile_64x64.sv
tb/unit/louvar_cpr_unit_tb.sv
