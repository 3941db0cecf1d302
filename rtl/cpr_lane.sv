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
  logic        [3:0]  i_square_low;
  logic        [3:0]  q_square_low;
  logic        [4:0]  square_low_sum;
  logic        [10:0] ii3;
  logic        [10:0] qq3;
  logic signed [12:0] iq3;
  logic        [3:0]  mag_low3;
  logic               mag_carry3;
  logic               borrow3;

  assign sym_i = symbol[15:8];
  assign sym_q = symbol[7:0];

  // The low four bits of a square follow from the low four bits of its
  // root alone. Their sum, carry and borrow are settled here, so ii3 and
  // qq3 hold the squares >> 4 and stage 4 adds eleven bits.
  assign i_square_low = 4'(sym_i[3:0] * sym_i[3:0]);
  assign q_square_low = 4'(sym_q[3:0] * sym_q[3:0]);
  assign square_low_sum = i_square_low + q_square_low;

  // Hold I*Q >>> 3 only, because b = (2*I*Q) >>> 4 drops the low bits.
  always_ff @(posedge stage_clk[0]) begin
    ii3 <= 11'(16'(sym_i * sym_i) >> 4);
    qq3 <= 11'(16'(sym_q * sym_q) >> 4);
    iq3 <= 13'(16'(sym_i * sym_q) >>> 3);
    mag_low3 <= square_low_sum[3:0];
    mag_carry3 <= square_low_sum[4];
    borrow3 <= i_square_low < q_square_low;
  end

  // stage 4: a, a + b, a - b, b's Booth digits and mag
  logic signed [11:0]     a4;
  logic signed [12:0]     sum4;
  logic signed [12:0]     difference4;
  logic        [15:0]     mag4;
  logic        [6:0][2:0] b_code;
  logic        [6:0][2:0] b_code4;

  // b is only a multiplier, so it is held as its Booth digits.
  cpr_booth_code #(
    .MULTIPLIER_BITS   (13),
    .MULTIPLIER_SIGNED (1'b1)
  ) u_b_code (
    .multiplier (iq3),
    .code       (b_code)
  );

  // p_re = a*a - b*b is formed as (a + b) * (a - b), one product in place
  // of two. Each sum is written out from the stage 3 words, because a sum
  // built on a would wait for its carries.
  always_ff @(posedge stage_clk[1]) begin
    a4 <= 12'(signed'({2'b0, ii3}) - signed'({2'b0, qq3}) - 13'(borrow3));
    sum4 <= signed'({2'b0, ii3}) - signed'({2'b0, qq3}) - 13'(borrow3) + iq3;
    difference4 <= signed'({2'b0, ii3}) - signed'({2'b0, qq3}) - 13'(borrow3) - iq3;
    mag4 <= {12'({1'b0, ii3} + {1'b0, qq3} + 12'(mag_carry3)), mag_low3};
    b_code4 <= b_code;
  end

  // stage 5: class and the products in carry-save form
  logic                     inner;
  logic                     outer;
  logic        [1:0]        class5;
  logic        [6:0][2:0]   difference_code;
  logic        [7:0][22:0]  re_rows;
  logic        [7:0][20:0]  ab_rows;
  logic        [1:0][22:0]  re_reduced;
  logic        [1:0][20:0]  ab_reduced;
  logic        [22:0]       re_sum5;
  logic        [22:4]       re_carry5;
  logic        [20:0]       ab_sum5;
  logic        [20:4]       ab_carry5;

  assign inner = !cfg_format || mag4 < cfg_ring_inner;
  assign outer = !inner && mag4 >= cfg_ring_outer;

  cpr_booth_code #(
    .MULTIPLIER_BITS   (13),
    .MULTIPLIER_SIGNED (1'b1)
  ) u_difference_code (
    .multiplier (difference4),
    .code       (difference_code)
  );

  cpr_booth_rows #(
    .MULTIPLICAND_BITS (13),
    .MULTIPLIER_BITS   (13),
    .MULTIPLIER_SIGNED (1'b1),
    .WIDTH             (23)
  ) u_re_rows (
    .multiplicand (sum4),
    .code         (difference_code),
    .rows         (re_rows)
  );

  cpr_adder_tree #(
    .WIDTH (23),
    .ROWS  (8)
  ) u_re_tree (
    .rows    (re_rows),
    .reduced (re_reduced)
  );

  cpr_booth_rows #(
    .MULTIPLICAND_BITS (12),
    .MULTIPLIER_BITS   (13),
    .MULTIPLIER_SIGNED (1'b1),
    .WIDTH             (21)
  ) u_ab_rows (
    .multiplicand (a4),
    .code         (b_code4),
    .rows         (ab_rows)
  );

  cpr_adder_tree #(
    .WIDTH (21),
    .ROWS  (8)
  ) u_ab_tree (
    .rows    (ab_rows),
    .reduced (ab_reduced)
  );

  // The low four bits of both carry words are always zero and are not held.
  always_ff @(posedge stage_clk[2]) begin
    class5 <= {outer, inner};
    re_sum5 <= re_reduced[0];
    re_carry5 <= re_reduced[1][22:4];
    ab_sum5 <= ab_reduced[0];
    ab_carry5 <= ab_reduced[1][20:4];
  end

  // stage 6: fourth power
  logic        [1:0]  class6;
  logic signed [22:0] p_re6;
  logic signed [20:0] ab6;

  always_ff @(posedge stage_clk[3]) begin
    class6 <= class5;
    p_re6 <= re_sum5 + {re_carry5, 4'b0};
    ab6 <= ab_sum5 + {ab_carry5, 4'b0};
  end

  // stage 7: rows of p * c in carry-save form
  logic        [7:0]       scale;
  logic signed [21:0]      p_im;
  logic        [7:0][30:0] scaled_re_rows;
  logic        [7:0][30:0] scaled_im_rows;
  logic        [1:0][30:0] scaled_re;
  logic        [1:0][30:0] scaled_im;
  logic        [30:0]      re_sum7;
  logic        [30:5]      re_carry7;
  logic        [30:1]      im_sum7;
  logic        [30:6]      im_carry7;

  assign scale = class6[0] ? cfg_scale_inner : class6[1] ? cfg_scale_outer : 8'd0;
  assign p_im = {ab6, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      scaled_re_rows[j] = scale[j] ? 31'(p_re6) << j : '0;
      scaled_im_rows[j] = scale[j] ? 31'(p_im) << j : '0;
    end
  end

  cpr_adder_tree #(
    .WIDTH (31),
    .ROWS  (8)
  ) u_scaled_re_tree (
    .rows    (scaled_re_rows),
    .reduced (scaled_re)
  );

  cpr_adder_tree #(
    .WIDTH (31),
    .ROWS  (8)
  ) u_scaled_im_tree (
    .rows    (scaled_im_rows),
    .reduced (scaled_im)
  );

  // Leave out the bits that are always zero: the carry words' low bits, and
  // bit 0 of the imaginary sum, since p_im is even.
  always_ff @(posedge stage_clk[4]) begin
    re_sum7 <= scaled_re[0];
    re_carry7 <= scaled_re[1][30:5];
    im_sum7 <= scaled_im[0][30:1];
    im_carry7 <= scaled_im[1][30:6];
  end

  // stage 8: v = (p * c) >>> 12
  logic signed [30:0] re_full;
  logic signed [30:0] im_full;

  assign re_full = re_sum7 + {re_carry7, 5'b0};
  assign im_full = {im_sum7, 1'b0} + {im_carry7, 6'b0};

  always_ff @(posedge stage_clk[5]) begin
    value_re <= 19'(re_full >>> 12);
    value_im <= 19'(im_full >>> 12);
  end

endmodule
