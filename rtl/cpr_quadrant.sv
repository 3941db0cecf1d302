// Louvar-CPR quadrant unit
module cpr_quadrant
  import cpr_pkg::*;
#(
  parameter int AGE_BITS = $clog2(REACH + 2)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  valid,
  input  logic [2*TILES-1:0]    increment,

  input  logic                  slip_fire,
  input  logic [1:0]            slip_error,
  input  logic [AGE_BITS-1:0]   slip_age,
  input  logic [5:0]            slip_position,

  output logic [2*SYMBOLS-1:0]  pilot_entry,
  output logic [2*SYMBOLS-1:0]  lane_quadrant
);

  // stages 23 to 25 + REACH
  localparam int DEPTH = REACH + 3;

  logic [1:0] prefix [TILES];
  logic [1:0] quadrant_state;
  logic [1:0] correction;
  logic [1:0] entry [TILES];
  logic [1:0] queue [1:DEPTH-1][SYMBOLS];
  logic       corrected [1:DEPTH-2][SYMBOLS];

  // form the eastbound prefix
  always_comb begin
    prefix[0] = increment[1:0];
    for (int t = 1; t < TILES; t++) begin
      prefix[t] = prefix[t-1] + increment[2*t +: 2];
    end
  end

  assign correction = slip_fire ? slip_error : 2'd0;

  // update the quadrant state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant_state <= 2'd0;
    end else if (valid) begin
      quadrant_state <= quadrant_state + prefix[TILES-1] + correction;
    end else begin
      quadrant_state <= quadrant_state + correction;
    end
  end

  // Stage 23 + i holds the cycle c2 + 1 - i at the decision edge of a
  // pilot of cycle c2. Entries from the first pilot onward take the
  // correction, as far back as c2 - REACH. The entries of stage 23 are
  // always later than the first pilot.
  always_comb begin
    for (int i = 1; i < DEPTH - 1; i++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        corrected[i][s] = (AGE_BITS'(i - 1) < slip_age)
                        | ((AGE_BITS'(i - 1) == slip_age) & (6'(s) >= slip_position));
      end
    end
  end

  // stage 23, one quadrant a tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      entry[t] <= quadrant_state + prefix[t] + correction;
    end
  end

  // stages 24 and later, one quadrant a lane
  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      queue[1][s] <= entry[s / LANES] + correction;
    end
    for (int i = 2; i < DEPTH; i++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        queue[i][s] <= queue[i-1][s] + (corrected[i-1][s] ? correction : 2'd0);
      end
    end
  end

  // hand the quadrants to the tiles
  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      lane_quadrant[2*s +: 2] <= queue[DEPTH-1][s];
    end
  end

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      pilot_entry[2*s +: 2] = queue[1][s];
    end
  end

endmodule
