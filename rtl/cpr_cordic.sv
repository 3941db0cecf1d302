// Louvar-CPR angle CORDIC
module cpr_cordic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [5:0]         stage_enable,
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  input  logic               left,
  input  logic               y_zero,
  output logic [11:0]        angle
);

  localparam int BITS = 27;
  localparam logic [15:0] STEP [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // The angle keeps only z[15:4], so z runs modulo 2^16 and starts with the
  // rounding offset of 8 instead of adding it at the end.
  localparam logic [15:0] ROUNDING = 16'd8;
  localparam logic [15:0] HALF_TURN = 16'd32768;

  // gate stages 15 to 20
  logic [5:0] stage_clk;

  for (genvar s = 0; s < 6; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  typedef struct packed {
    logic signed [BITS-1:0] x;
    logic signed [BITS-1:0] y;
    logic        [15:0]     z;
  } vector_t;

  typedef logic signed [BITS-1:0] word_t;

  // one iteration, turning clockwise when y is not negative
  function automatic vector_t iterate(input vector_t v, input int i);
    vector_t next;
    if (!v.y[BITS-1]) begin
      next.x = v.x + (v.y >>> i);
      next.y = v.y - (v.x >>> i);
      next.z = v.z + STEP[i];
    end else begin
      next.x = v.x - (v.y >>> i);
      next.y = v.y + (v.x >>> i);
      next.z = v.z - STEP[i];
    end
    return next;
  endfunction

  // stage 15: half-turn fold merged into iteration 0, then iteration 1
  word_t       x_wide;
  word_t       y_wide;
  logic        down;
  logic        negate_x_in_x;
  logic        negate_y_in_x;
  logic        negate_x_in_y;
  logic        negate_y_in_y;
  vector_t     first;
  vector_t     stage15;
  vector_t     stage16;
  vector_t     stage17;
  vector_t     stage18;
  vector_t     stage19;

  assign x_wide = BITS'(x);
  assign y_wide = BITS'(y);

  // left is X < 0, held by the window beside X. After the fold the first
  // step turns clockwise when the folded y is not negative.
  assign down = left ? (y[23] || y_zero) : !y[23];
  assign negate_x_in_x = left;
  assign negate_y_in_x = left == down;
  assign negate_x_in_y = left != down;
  assign negate_y_in_y = left;

  // Form -X - Y and similar sums as inverted words plus carries, so that the
  // fold adds no carry chain of its own.
  always_comb begin
    first.x = (x_wide ^ {BITS{negate_x_in_x}}) + (y_wide ^ {BITS{negate_y_in_x}})
            + BITS'(negate_x_in_x) + BITS'(negate_y_in_x);
    first.y = (y_wide ^ {BITS{negate_y_in_y}}) + (x_wide ^ {BITS{negate_x_in_y}})
            + BITS'(negate_y_in_y) + BITS'(negate_x_in_y);
    first.z = (left ? HALF_TURN + ROUNDING : ROUNDING) + (down ? STEP[0] : -STEP[0]);
  end

  always_ff @(posedge stage_clk[0]) begin
    stage15 <= iterate(first, 1);
  end

  // stages 16 to 19: iterations 2 to 9
  always_ff @(posedge stage_clk[1]) begin
    stage16 <= iterate(iterate(stage15, 2), 3);
  end

  always_ff @(posedge stage_clk[2]) begin
    stage17 <= iterate(iterate(stage16, 4), 5);
  end

  always_ff @(posedge stage_clk[3]) begin
    stage18 <= iterate(iterate(stage17, 6), 7);
  end

  always_ff @(posedge stage_clk[4]) begin
    stage19 <= iterate(iterate(stage18, 8), 9);
  end

  // stage 20: iteration 10 needs only the sign of y, iteration 11 only z
  word_t       tenth_y;
  logic [15:0] tenth_z;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] final_z;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tenth_y = stage19.y[BITS-1] ? stage19.y + (stage19.x >>> 10) : stage19.y - (stage19.x >>> 10);
  assign tenth_z = stage19.y[BITS-1] ? stage19.z - STEP[10] : stage19.z + STEP[10];
  assign final_z = tenth_y[BITS-1] ? tenth_z - STEP[11] : tenth_z + STEP[11];

  always_ff @(posedge stage_clk[5]) begin
    angle <= final_z[15:4];
  end

endmodule
