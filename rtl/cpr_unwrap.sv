// Louvar-CPR unwrap
module cpr_unwrap (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic [2:0] tile_index,
  input  logic       valid20,
  input  logic       valid21,
  input  logic [9:0] fine_phase,
  input  logic [9:0] west_phase,
  input  logic [9:0] wrap_phase,
  output logic [1:0] increment,
  output logic [9:0] fine_phase22
);

  logic tile_first;

  assign tile_first = tile_index == 3'd0;

  // gate stages 21 and 22
  logic own_clk;
  logic previous_clk;
  logic increment_clk;
  logic previous_enable;

  // Tile 0 loads the wrapped phase only when the word now in stage 21 was
  // valid, so it holds tile 7's phase of the last valid cycle across gaps.
  assign previous_enable = tile_first ? valid21 : valid20;

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (valid20),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_enable),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (valid21),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  // stage 21: own and previous fine phase
  logic [9:0] own21;
  logic [9:0] previous21;
  logic       has_previous;

  always_ff @(posedge own_clk) begin
    own21 <= fine_phase;
  end

  always_ff @(posedge previous_clk) begin
    previous21 <= tile_first ? wrap_phase : west_phase;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      has_previous <= 1'b0;
    end else if (valid21) begin
      has_previous <= 1'b1;
    end
  end

  // stage 22: quadrant increment from the wrapped difference
  logic signed [10:0] difference;
  logic [1:0]         step;

  assign difference = signed'({1'b0, own21}) - signed'({1'b0, previous21});

  always_comb begin
    if (tile_first && !has_previous) begin
      step = 2'd0;
    end else if (difference >= 11'sd512) begin
      step = 2'd3;
    end else if (difference < -11'sd512) begin
      step = 2'd1;
    end else begin
      step = 2'd0;
    end
  end

  always_ff @(posedge increment_clk) begin
    increment <= step;
    fine_phase22 <= own21;
  end

endmodule
