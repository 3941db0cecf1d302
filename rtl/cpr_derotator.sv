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

  // stage 26 + REACH: products on the nibbles of I and Q
  logic signed [4:0]  i_low;
  logic signed [4:0]  q_low;
  logic signed [3:0]  i_high;
  logic signed [3:0]  q_high;
  logic signed [15:0] re_low;
  logic signed [15:0] re_high;
  logic signed [15:0] im_low;
  logic signed [15:0] im_high;

  assign i_low = signed'({1'b0, symbol[11:8]});
  assign i_high = symbol[15:12];
  assign q_low = signed'({1'b0, symbol[3:0]});
  assign q_high = symbol[7:4];

  always_ff @(posedge stage_clk[0]) begin
    re_low <= 16'(i_low * c + q_low * sn);
    re_high <= 16'(i_high * c + q_high * sn);
    im_low <= 16'(q_low * c - i_low * sn);
    im_high <= 16'(q_high * c - i_high * sn);
  end

  // stage 27 + REACH: products and lane quadrant
  logic signed [18:0] p_re;
  logic signed [18:0] p_im;
  logic [1:0]         quadrant_held;

  always_ff @(posedge stage_clk[1]) begin
    p_re <= 19'(re_low) + (19'(re_high) <<< 4);
    p_im <= 19'(im_low) + (19'(im_high) <<< 4);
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
