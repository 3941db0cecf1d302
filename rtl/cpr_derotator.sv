// Louvar-CPR lane derotator
module cpr_derotator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         stage_enable,
  input  logic [15:0]        symbol,
  input  logic signed [11:0] c,
  input  logic signed [11:0] sn,
  input  logic [1:0]         quadrant,
  output logic [15:0]        result
);

  // gate stages 26 + REACH to 28 + REACH
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // stage 26 + REACH: Booth rows of I and Q on C and Sn, in carry-save form
  logic signed [7:0]       sym_i;
  logic signed [7:0]       sym_q;
  logic        [3:0][2:0]  i_code;
  logic        [3:0][2:0]  q_code;
  logic        [4:0][18:0] ic_rows;
  logic        [4:0][18:0] qs_rows;
  logic        [4:0][18:0] qc_rows;
  logic        [4:0][18:0] is_rows;
  logic        [8:0][18:0] re_rows;
  logic        [8:0][18:0] im_rows;
  logic        [1:0][18:0] re_reduced;
  logic        [1:0][18:0] im_reduced;
  logic        [18:0]      re_sum;
  logic        [18:3]      re_carry;
  logic        [18:0]      im_sum;
  logic        [18:3]      im_carry;

  assign sym_i = symbol[15:8];
  assign sym_q = symbol[7:0];

  cpr_booth_code #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b1)
  ) u_i_code (
    .multiplier (sym_i),
    .code       (i_code)
  );

  cpr_booth_code #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b1)
  ) u_q_code (
    .multiplier (sym_q),
    .code       (q_code)
  );

  cpr_booth_rows #(
    .MULTIPLICAND_BITS (12),
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b1),
    .WIDTH             (19)
  ) u_ic_rows (
    .multiplicand (c),
    .code         (i_code),
    .rows         (ic_rows)
  );

  cpr_booth_rows #(
    .MULTIPLICAND_BITS (12),
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b1),
    .WIDTH             (19)
  ) u_qs_rows (
    .multiplicand (sn),
    .code         (q_code),
    .rows         (qs_rows)
  );

  cpr_booth_rows #(
    .MULTIPLICAND_BITS (12),
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b1),
    .WIDTH             (19)
  ) u_qc_rows (
    .multiplicand (c),
    .code         (q_code),
    .rows         (qc_rows)
  );

  cpr_booth_rows #(
    .MULTIPLICAND_BITS (12),
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b1),
    .NEGATE            (1'b1),
    .WIDTH             (19)
  ) u_is_rows (
    .multiplicand (sn),
    .code         (i_code),
    .rows         (is_rows)
  );

  // The top digits' corrections both sit at bit 6, so they share one row as
  // a two-bit sum, which keeps each tree at nine rows and four levels.
  function automatic logic [18:0] joined(input logic first, input logic second);
    return 19'({first & second, first ^ second}) << 6;
  endfunction

  assign re_rows = {joined(ic_rows[4][6], qs_rows[4][6]), qs_rows[3:0], ic_rows[3:0]};
  assign im_rows = {joined(qc_rows[4][6], is_rows[4][6]), is_rows[3:0], qc_rows[3:0]};

  cpr_adder_tree #(
    .WIDTH (19),
    .ROWS  (9)
  ) u_re_tree (
    .rows    (re_rows),
    .reduced (re_reduced)
  );

  cpr_adder_tree #(
    .WIDTH (19),
    .ROWS  (9)
  ) u_im_tree (
    .rows    (im_rows),
    .reduced (im_reduced)
  );

  // The low three bits of both carry words are always zero and are not held.
  always_ff @(posedge stage_clk[0]) begin
    re_sum <= re_reduced[0];
    re_carry <= re_reduced[1][18:3];
    im_sum <= im_reduced[0];
    im_carry <= im_reduced[1][18:3];
  end

  // stage 27 + REACH: products and lane quadrant
  logic signed [18:0] p_re;
  logic signed [18:0] p_im;
  logic [1:0]         quadrant_held;

  always_ff @(posedge stage_clk[1]) begin
    p_re <= re_sum + {re_carry, 3'b0};
    p_im <= im_sum + {im_carry, 3'b0};
    quadrant_held <= quadrant;
  end

  // stage 28 + REACH: round, turn and saturate
  function automatic logic [8:0] rounded_magnitude(input logic signed [18:0] value);
    return 9'(((value ^ {19{value[18]}}) + 19'd512 + 19'(value[18])) >> 10);
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] magnitude, input logic negative);
    logic [7:0] limited;
    if (negative) begin
      limited = magnitude > 9'd128 ? 8'd128 : magnitude[7:0];
      return -limited;
    end
    limited = magnitude > 9'd127 ? 8'd127 : magnitude[7:0];
    return limited;
  endfunction

  // The magnitude does not depend on the quadrant, so it is formed first and
  // the quadrant only swaps the parts and picks the sign.
  logic [8:0] magnitude_re;
  logic [8:0] magnitude_im;
  logic       negative_re;
  logic       negative_im;

  assign magnitude_re = rounded_magnitude(p_re);
  assign magnitude_im = rounded_magnitude(p_im);

  // turn by q quarters clockwise
  assign negative_re = (quadrant_held[0] ? p_im[18] : p_re[18]) ^ quadrant_held[1];
  assign negative_im = (quadrant_held[0] ? p_re[18] : p_im[18]) ^ quadrant_held[1] ^ quadrant_held[0];

  always_ff @(posedge stage_clk[2]) begin
    result[15:8] <= saturate(quadrant_held[0] ? magnitude_im : magnitude_re, negative_re);
    result[7:0] <= saturate(quadrant_held[0] ? magnitude_re : magnitude_im, negative_im);
  end

endmodule
