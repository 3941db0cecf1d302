// Louvar-CPR radix-4 Booth rows
module cpr_booth_rows #(
  parameter int MULTIPLICAND_BITS = 12,
  parameter int MULTIPLIER_BITS = 13,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  parameter bit NEGATE = 1'b0,
  parameter int WIDTH = 24,
  localparam int DIGITS = (MULTIPLIER_BITS + (MULTIPLIER_SIGNED ? 1 : 2)) / 2,
  localparam int ROWS = MULTIPLIER_SIGNED || NEGATE ? DIGITS + 1 : DIGITS
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [DIGITS-1:0][2:0]       code,
  output logic [ROWS-1:0][WIDTH-1:0]   rows
);

  // A row is at most twice the multiplicand, so its sign sits at bit SIGN.
  localparam int SIGN = MULTIPLICAND_BITS;
  localparam int FULL = SIGN + 2 * DIGITS;

  logic signed [WIDTH-1:0] single;
  logic signed [WIDTH-1:0] double;

  assign single = WIDTH'(signed'(multiplicand));
  assign double = single <<< 1;

  // The digits come from cpr_booth_code. A negative digit takes the
  // complement of its row and adds one at the row's first bit. That bit is
  // free in the next row, which starts two bits higher, so only the top
  // digit needs a row of its own for it, and only where it can be negative. NEGATE turns every digit round, which
  // gives the negated product; a zero digit then adds all ones and one.
  //
  // Rows carry no sign extension. The first row ends in ~s s s and the
  // others in 1 ~s, which adds 2^FULL to the sum; ones from bit FULL up in
  // the first row take that back where the rows are wider than FULL.
  always_comb begin
    logic             negative;
    logic [WIDTH-1:0] magnitude;
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] row;
    rows = '0;
    for (int k = 0; k < DIGITS; k++) begin
      negative = code[k][2] ^ NEGATE;
      magnitude = (single & {WIDTH{code[k][0]}}) | (double & {WIDTH{code[k][1]}});
      value = magnitude ^ {WIDTH{negative}};
      row = '0;
      row[SIGN-1:0] = value[SIGN-1:0];
      if (k == 0) begin
        row[SIGN] = value[SIGN];
        row[SIGN+1] = value[SIGN];
        row[SIGN+2] = !value[SIGN];
        for (int b = FULL; b < WIDTH; b++) begin
          row[b] = 1'b1;
        end
      end else begin
        row[SIGN] = !value[SIGN];
        row[SIGN+1] = 1'b1;
      end
      rows[k] = rows[k] | (row << (2 * k));
      if (k + 1 < ROWS) begin
        rows[k+1][2*k] = negative;
      end
    end
  end

endmodule
