// Louvar-CPR block sum
module cpr_block_sum
  import cpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        valid,
  input  logic [LANES-1:0][18:0]  value_re,
  input  logic [LANES-1:0][18:0]  value_im,
  output logic        [PAIR_BITS-1:0] block_sum
);

  logic signed [SUM_BITS-1:0] total_re;
  logic signed [SUM_BITS-1:0] total_im;

  // add the lanes
  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int l = 0; l < LANES; l++) begin
      total_re = total_re + SUM_BITS'(signed'(value_re[l]));
      total_im = total_im + SUM_BITS'(signed'(value_im[l]));
    end
  end

  // Load every cycle, with zero for an empty one, because the neighbors and the
  // wrap read this register in cycles that carry no word of their own.
  always_ff @(posedge clk) begin
    block_sum <= valid ? {total_im, total_re} : '0;
  end

endmodule
