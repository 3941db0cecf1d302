// Louvar-CPR window
module cpr_window
  import cpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [1:0]           stage_enable,
  input  logic [PAIR_BITS-1:0] center,
  input  logic [PAIR_BITS-1:0] west1,
  input  logic [PAIR_BITS-1:0] west2,
  input  logic [PAIR_BITS-1:0] east1,
  input  logic [PAIR_BITS-1:0] east2,
  input  logic [4:0][2:0]      cfg_weight0,
  input  logic [4:0][2:0]      cfg_weight1,
  input  logic [4:0][2:0]      cfg_weight2,
  output logic signed [23:0]   x,
  output logic signed [23:0]   y,
  output logic                 left,
  output logic                 y_zero
);

  localparam int WINDOW_BITS = 34;
  localparam int TERMS = 5;
  localparam int DIGITS = 5;
  localparam int PARTIALS = 4;

  // gate stages 13 and 14
  logic [1:0] stage_clk;

  for (genvar s = 0; s < 2; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // one part each for re and im
  logic [1:0][WINDOW_BITS-1:0] last [2];
  logic [WINDOW_BITS-1:0]      window_sum [2];

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [TERMS-1:0][SUM_BITS-1:0] block;
    logic [TERMS-1:0][DIGITS-1:0][2:0] weight;

    assign block[0] = center[p*SUM_BITS +: SUM_BITS];
    assign block[1] = west1[p*SUM_BITS +: SUM_BITS];
    assign block[2] = east1[p*SUM_BITS +: SUM_BITS];
    assign block[3] = west2[p*SUM_BITS +: SUM_BITS];
    assign block[4] = east2[p*SUM_BITS +: SUM_BITS];
    assign weight[0] = cfg_weight0;
    assign weight[1] = cfg_weight1;
    assign weight[2] = cfg_weight1;
    assign weight[3] = cfg_weight2;
    assign weight[4] = cfg_weight2;

    // stage 13: Booth rows of the five weighted blocks, reduced to four words
    logic [TERMS*DIGITS-1:0][WINDOW_BITS-1:0] rows;
    logic [PARTIALS-1:0][WINDOW_BITS-1:0]     reduced;
    logic [PARTIALS-1:0][WINDOW_BITS-1:0]     partial;
    logic [WINDOW_BITS-1:0]                   partial0;
    logic [WINDOW_BITS-1:1]                   partial1;
    logic [WINDOW_BITS-1:1]                   partial2;
    logic [WINDOW_BITS-1:4]                   partial3;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      cpr_booth_rows #(
        .MULTIPLICAND_BITS (SUM_BITS),
        .MULTIPLIER_BITS   (8),
        .MULTIPLIER_SIGNED (1'b0),
        .WIDTH             (WINDOW_BITS)
      ) u_rows (
        .multiplicand (block[t]),
        .code         (weight[t]),
        .rows         (rows[t*DIGITS +: DIGITS])
      );
    end

    cpr_adder_tree #(
      .WIDTH   (WINDOW_BITS),
      .ROWS    (TERMS * DIGITS),
      .OUTPUTS (PARTIALS)
    ) u_tree (
      .rows    (rows),
      .reduced (reduced)
    );

    // Words 1 to 3 start with bits that are always zero, which are not held.
    always_ff @(posedge stage_clk[0]) begin
      partial0 <= reduced[0];
      partial1 <= reduced[1][WINDOW_BITS-1:1];
      partial2 <= reduced[2][WINDOW_BITS-1:1];
      partial3 <= reduced[3][WINDOW_BITS-1:4];
    end

    assign partial = {{partial3, 4'b0}, {partial2, 1'b0}, {partial1, 1'b0}, partial0};

    // stage 14: W, of which the angle uses W >>> 10
    cpr_adder_tree #(
      .WIDTH (WINDOW_BITS),
      .ROWS  (PARTIALS)
    ) u_last (
      .rows    (partial),
      .reduced (last[p])
    );

    assign window_sum[p] = last[p][0] + last[p][1];
  end

  // The CORDIC's half-turn fold and the sense of its first step need the
  // signs of X and Y and whether Y is zero. The zero test sits here, beside
  // the sums, so that stage 15 starts from registered controls.
  //
  // Y = 0 is found from the two words of the sum without waiting for its
  // carries: A + B + c = 0 modulo 2^n holds exactly when the carry into
  // each bit equals a ^ b there, which makes every carry out a | b.
  logic [WINDOW_BITS-1:10] high_a;
  logic [WINDOW_BITS-1:10] high_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]             low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOW_BITS-1:10] carry_in;
  logic                    high_zero;

  assign high_a = last[1][0][WINDOW_BITS-1:10];
  assign high_b = last[1][1][WINDOW_BITS-1:10];
  assign low_sum = {1'b0, last[1][0][9:0]} + {1'b0, last[1][1][9:0]};
  assign carry_in = {high_a[WINDOW_BITS-2:10] | high_b[WINDOW_BITS-2:10], low_sum[10]};
  assign high_zero = (high_a ^ high_b) == carry_in;

  // left repeats the sign of x in a flop of its own, which drives the
  // fold's controls in stage 15.
  always_ff @(posedge stage_clk[1]) begin
    x <= window_sum[0][WINDOW_BITS-1:10];
    y <= window_sum[1][WINDOW_BITS-1:10];
    left <= window_sum[0][WINDOW_BITS-1];
    y_zero <= high_zero;
  end

endmodule
