// Unwrap enable miter
module unwrap_enable_miter #(
  parameter logic ANGLE_UNGATED = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        valid19,
  input  logic [11:0] stage19_angle,
  input  logic [9:0]  fine_phase,
  input  logic [9:0]  west_phase
);

  // The tile index is a strap, tied for each copy of the tile.
  (* anyconst *) logic [2:0] tile_index;

  // functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // valid bits of stages 20 and 21, as in the tile
  // Every tile takes the same word valid and core reset, so tile 7's valid
  // bits equal tile 0's and one set serves both.
  logic valid20;
  logic valid21;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid20 <= 1'b0;
      valid21 <= 1'b0;
    end else begin
      valid20 <= valid19;
      valid21 <= valid20;
    end
  end

  // tile 7's angle register, gated by its stage-19 valid bit
  // The CORDIC's result is left free, because only the gating matters here.
  // ANGLE_UNGATED opens this one gate alone, which lets the wrapped phase
  // change in a cycle without a valid word. It shows that the proof rests
  // on that gate.
  logic        last_angle_clk;
  logic [11:0] last_angle;

  clock_gate u_last_angle_gate (
    .clk         (clk),
    .enable      (valid19),
    .test_enable (ANGLE_UNGATED),
    .gated_clk   (last_angle_clk)
  );

  always_ff @(posedge last_angle_clk) begin
    last_angle <= stage19_angle;
  end

  // westbound wrap of tile 7's fine phase through the middle channel
  // Tile 7 ORs its fine phase into a slot tied low at the east end, and
  // tiles 6 to 4 and 3 to 1 pass the slot on unchanged.
  logic [9:0] wrap_phase;

  cpr_wrap_register #(
    .WIDTH (10)
  ) u_wrap (
    .clk      (clk),
    .in_data  (last_angle[11:2]),
    .out_data (wrap_phase)
  );

  // original and mutant
  logic [1:0] increment_original;
  logic [1:0] increment_mutant;
  logic [9:0] fine_phase22_original;
  logic [9:0] fine_phase22_mutant;

  cpr_unwrap u_original (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .tile_index   (tile_index),
    .valid20      (valid20),
    .valid21      (valid21),
    .fine_phase   (fine_phase),
    .west_phase   (west_phase),
    .wrap_phase   (wrap_phase),
    .increment    (increment_original),
    .fine_phase22 (fine_phase22_original)
  );

  cpr_unwrap_mutant u_mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .tile_index   (tile_index),
    .valid20      (valid20),
    .valid21      (valid21),
    .fine_phase   (fine_phase),
    .west_phase   (west_phase),
    .wrap_phase   (wrap_phase),
    .increment    (increment_mutant),
    .fine_phase22 (fine_phase22_mutant)
  );

  // clock and inputs
  // The clock toggles at every solver step, and the free inputs change only
  // as the clock rises, as the outputs of the flops that drive them do.
  always @($global_clock) begin
    if (!$initstate) begin
      assume (clk != $past(clk));
      if (!$rose(clk)) begin
        assume ($stable(reset_n));
        assume ($stable(valid19));
        assume ($stable(stage19_angle));
        assume ($stable(fine_phase));
        assume ($stable(west_phase));
      end
    end
  end

  // compare every output in every step
  always_comb begin
    assert (increment_original == increment_mutant);
    assert (fine_phase22_original == fine_phase22_mutant);
  end

endmodule
