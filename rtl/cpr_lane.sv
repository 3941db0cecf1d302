// Louvar-CPR lane
module cpr_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [5:0]         stage_enable,
  input  logic [15:0]        symbol,
  input  logic               cfg_format,
  input  logic [15:0]        cfg_ring_inner,
  input  logic [15:0]        cfg_ring_outer,
  input  logic [7:0]         cfg_scale_inner,
  input  logic [7:0]         cfg_scale_outer,
  output logic signed [18:0] value_re,
  output logic signed [18:0] value_im
);

  // gate stages 3 to 8
  logic [5:0] stage_clk;

  for (genvar s = 0; s < 6; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // stage 3: squares and cross product
  logic signed [7:0]  sym_i;
  logic signed [7:0]  sym_q;
  logic        [14:0] ii3;
  logic        [14:0] qq3;
  logic signed [12:0] iq3;

  assign sym_i = symbol[15:8];
  assign sym_q = symbol[7:0];

  // Hold I*Q >>> 3 only, because b = (2*I*Q) >>> 4 drops the low bits.
  always_ff @(posedge stage_clk[0]) begin
    ii3 <= 15'(sym_i * sym_i);
    qq3 <= 15'(sym_q * sym_q);
    iq3 <= 13'(16'(sym_i * sym_q) >>> 3);
  end

  // stage 4: a, b and mag
  logic signed [11:0] a4;
  logic signed [12:0] b4;
  logic        [15:0] mag4;

  always_ff @(posedge stage_clk[1]) begin
    a4 <= 12'((signed'({1'b0, ii3}) - signed'({1'b0, qq3})) >>> 4);
    b4 <= iq3;
    mag4 <= {1'b0, ii3} + {1'b0, qq3};
  end

  // stage 5: class and half products
  logic               inner;
  logic               outer;
  logic signed [6:0]  a_low;
  logic signed [5:0]  a_high;
  logic signed [6:0]  b_low;
  logic signed [6:0]  b_high;
  logic         [1:0] class5;
  logic signed [17:0] aa_low5;
  logic signed [16:0] aa_high5;
  logic signed [17:0] bb_low5;
  logic signed [18:0] bb_high5;
  logic signed [17:0] ab_low5;
  logic signed [16:0] ab_high5;

  assign inner = !cfg_format || mag4 < cfg_ring_inner;
  assign outer = !inner && mag4 >= cfg_ring_outer;
  assign a_low = signed'({1'b0, a4[5:0]});
  assign a_high = a4[11:6];
  assign b_low = signed'({1'b0, b4[5:0]});
  assign b_high = b4[12:6];

  always_ff @(posedge stage_clk[2]) begin
    class5 <= {outer, inner};
    aa_low5 <= 18'(a4 * a_low);
    aa_high5 <= 17'(a4 * a_high);
    bb_low5 <= 18'(b4 * b_low);
    bb_high5 <= 19'(b4 * b_high);
    ab_low5 <= 18'(a4 * b_low);
    ab_high5 <= 17'(a4 * b_high);
  end

  // stage 6: fourth power
  logic        [1:0]  class6;
  logic signed [22:0] p_re6;
  logic signed [20:0] ab6;

  always_ff @(posedge stage_clk[3]) begin
    class6 <= class5;
    p_re6 <= 23'(25'(aa_low5) + (25'(aa_high5) <<< 6) - 25'(bb_low5) - (25'(bb_high5) <<< 6));
    ab6 <= 21'(ab_low5 + (23'(ab_high5) <<< 6));
  end

  // stage 7: products on the scale nibbles
  logic        [7:0]  scale;
  logic signed [4:0]  scale_low;
  logic signed [4:0]  scale_high;
  logic signed [21:0] p_im;
  logic signed [26:0] re_low7;
  logic signed [26:0] re_high7;
  logic signed [25:0] im_low7;
  logic signed [25:0] im_high7;

  assign scale = class6[0] ? cfg_scale_inner : class6[1] ? cfg_scale_outer : 8'd0;
  assign scale_low = signed'({1'b0, scale[3:0]});
  assign scale_high = signed'({1'b0, scale[7:4]});
  assign p_im = {ab6, 1'b0};

  always_ff @(posedge stage_clk[4]) begin
    re_low7 <= 27'(p_re6 * scale_low);
    re_high7 <= 27'(p_re6 * scale_high);
    im_low7 <= 26'(p_im * scale_low);
    im_high7 <= 26'(p_im * scale_high);
  end

  // stage 8: v = (p * c) >>> 12
  logic signed [30:0] re_full;
  logic signed [29:0] im_full;

  assign re_full = 31'(re_low7) + (31'(re_high7) <<< 4);
  assign im_full = 30'(im_low7) + (30'(im_high7) <<< 4);

  always_ff @(posedge stage_clk[5]) begin
    value_re <= 19'(re_full >>> 12);
    value_im <= 19'(im_full >>> 12);
  end

endmodule
