// Louvar-CPR radix-4 Booth digits
module cpr_booth_code #(
  parameter int MULTIPLIER_BITS = 13,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  localparam int DIGITS = (MULTIPLIER_BITS + (MULTIPLIER_SIGNED ? 1 : 2)) / 2
) (
  input  logic [MULTIPLIER_BITS-1:0] multiplier,
  output logic [DIGITS-1:0][2:0]     code
);

  logic [2*DIGITS:0] bits;

  // Extend the multiplier by its sign, or by zero, and put a zero below it.
  always_comb begin
    bits = '0;
    bits[MULTIPLIER_BITS:1] = multiplier;
    for (int b = MULTIPLIER_BITS + 1; b <= 2 * DIGITS; b++) begin
      bits[b] = MULTIPLIER_SIGNED & multiplier[MULTIPLIER_BITS-1];
    end
  end

  // each digit as {negative, two, one}
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      code[k][0] = bits[2*k+1] ^ bits[2*k];
      code[k][1] = (bits[2*k+2] & !bits[2*k+1] & !bits[2*k]) | (!bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      code[k][2] = bits[2*k+2];
    end
  end

endmodule
