// AXI clock divider
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  logic rst_n_delayed;
  logic divided;
  logic divided_next;

  always_ff @(posedge clk) begin
    rst_n_delayed <= rst_n;
  end

  // divide by two, holding low in reset
  assign divided_next = rst_n_delayed & ~divided;

  always_ff @(posedge clk) begin
    divided <= divided_next;
  end

  // flag the cycles that end with a rising edge of clk_out
  always_ff @(posedge clk) begin
    phase <= rst_n & ~divided_next;
  end

  // The generated clock is defined at this buffer's output pin.
  (* dont_touch = "true" *)
  BUFx4_ASAP7_75t_L u_clock_buffer (
    .A (divided),
    .Y (clk_out)
  );

endmodule
