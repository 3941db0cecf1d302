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
  input  logic [7:0]           cfg_weight0,
  input  logic [7:0]           cfg_weight1,
  input  logic [7:0]           cfg_weight2,
  output logic signed [23:0]   x,
  output logic signed [23:0]   y
);

  localparam int PRODUCT_BITS = SUM_BITS + 5;
  localparam int WINDOW_BITS = 34;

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

  // weight nibbles
  logic signed [4:0] weight0_low;
  logic signed [4:0] weight0_high;
  logic signed [4:0] weight1_low;
  logic signed [4:0] weight1_high;
  logic signed [4:0] weight2_low;
  logic signed [4:0] weight2_high;

  assign weight0_low = signed'({1'b0, cfg_weight0[3:0]});
  assign weight0_high = signed'({1'b0, cfg_weight0[7:4]});
  assign weight1_low = signed'({1'b0, cfg_weight1[3:0]});
  assign weight1_high = signed'({1'b0, cfg_weight1[7:4]});
  assign weight2_low = signed'({1'b0, cfg_weight2[3:0]});
  assign weight2_high = signed'({1'b0, cfg_weight2[7:4]});

  // one part each for re and im
  logic signed [WINDOW_BITS-1:0] window_sum [2];

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic signed [SUM_BITS-1:0] b0;
    logic signed [SUM_BITS-1:0] bw1;
    logic signed [SUM_BITS-1:0] bw2;
    logic signed [SUM_BITS-1:0] be1;
    logic signed [SUM_BITS-1:0] be2;

    assign b0 = center[p*SUM_BITS +: SUM_BITS];
    assign bw1 = west1[p*SUM_BITS +: SUM_BITS];
    assign bw2 = west2[p*SUM_BITS +: SUM_BITS];
    assign be1 = east1[p*SUM_BITS +: SUM_BITS];
    assign be2 = east2[p*SUM_BITS +: SUM_BITS];

    // stage 13: products on the low and high weight nibbles
    logic signed [PRODUCT_BITS-1:0] term0_low;
    logic signed [PRODUCT_BITS-1:0] term0_high;
    logic signed [PRODUCT_BITS-1:0] term1_low;
    logic signed [PRODUCT_BITS-1:0] term1_high;
    logic signed [PRODUCT_BITS-1:0] term2_low;
    logic signed [PRODUCT_BITS-1:0] term2_high;

    always_ff @(posedge stage_clk[0]) begin
      term0_low <= PRODUCT_BITS'(b0 * weight0_low);
      term0_high <= PRODUCT_BITS'(b0 * weight0_high);
      term1_low <= PRODUCT_BITS'(bw1 * weight1_low + be1 * weight1_low);
      term1_high <= PRODUCT_BITS'(bw1 * weight1_high + be1 * weight1_high);
      term2_low <= PRODUCT_BITS'(bw2 * weight2_low + be2 * weight2_low);
      term2_high <= PRODUCT_BITS'(bw2 * weight2_high + be2 * weight2_high);
    end

    // stage 14: W, of which the angle uses W >>> 10
    assign window_sum[p] = WINDOW_BITS'(term0_low) + WINDOW_BITS'(term1_low) + WINDOW_BITS'(term2_low)
                         + ((WINDOW_BITS'(term0_high) + WINDOW_BITS'(term1_high) + WINDOW_BITS'(term2_high)) <<< 4);
  end

  always_ff @(posedge stage_clk[1]) begin
    x <= window_sum[0][WINDOW_BITS-1:10];
    y <= window_sum[1][WINDOW_BITS-1:10];
  end

endmodule
