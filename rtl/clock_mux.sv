// Test clock mux
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  // ASAP7 has no clock mux cell, so these two cells stand in for one.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (func_mode)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_select (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk_out)
  );

endmodule
