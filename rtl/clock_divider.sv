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

`ifdef SYNTHESIS
  // The generated clock is defined at this buffer's output pin.
  (* dont_touch = "true" *)
  BUFx4_ASAP7_75t_L u_clock_buffer (
    .A (divided),
    .Y (clk_out)
  );
`else
  // Update the model's clock with a blocking assignment, so that registers
  // on clk_out take the values from before the edge, as in silicon. A clock
  // taken from the register itself rises among the register updates and
  // races them.
  logic clock_model;

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    clock_model = divided_next;
  end
  /* verilator lint_on BLKSEQ */

  assign clk_out = clock_model;
`endif

endmodule
