// Louvar-CPR pilot slip detector
module cpr_slip
  import cpr_pkg::*;
#(
  parameter int AGE_BITS = $clog2(REACH + 2)
) (
  input  logic                  clk,
  input  logic                  pin_rst_n,
  input  logic                  rst_n,

  input  logic                  pilot_valid,
  input  logic [2:0]            pilot_tile,
  input  logic [2:0]            pilot_lane,
  input  logic [1:0]            pilot_ref,
  input  logic [15:0]           pilot_symbol,

  input  logic [12*TILES-1:0]   angle,
  input  logic [2*SYMBOLS-1:0]  pilot_entry,

  output logic                  slip_fire,
  output logic [1:0]            slip_error,
  output logic [AGE_BITS-1:0]   slip_age,
  output logic [5:0]            slip_position,

  input  logic                  clear_request,
  input  logic                  axi_phase,
  output logic [15:0]           slip_plus,
  output logic [15:0]           slip_minus,
  output logic [15:0]           slip_half
);

  localparam int ANGLE_STAGE = 20;

  typedef struct packed {
    logic [2:0] tile;
    logic [2:0] lane;
    logic [1:0] ref_quadrant;
  } place_t;

  typedef struct packed {
    place_t            place;
    logic signed [7:0] i;
    logic signed [7:0] q;
  } record_t;

  // delay the record to the tiles' angles
  logic    delay_valid  [3:ANGLE_STAGE];
  record_t delay_record [3:ANGLE_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 3; s <= ANGLE_STAGE; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[3] <= pilot_valid;
      for (int s = 4; s <= ANGLE_STAGE; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_record[3] <= {pilot_tile, pilot_lane, pilot_ref, pilot_symbol};
    for (int s = 4; s <= ANGLE_STAGE; s++) begin
      delay_record[s] <= delay_record[s-1];
    end
  end

  // stage 21: pick the fine phase of the pilot's tile
  logic        valid21;
  record_t     record21;
  logic [9:0]  fine21;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid21 <= 1'b0;
    end else begin
      valid21 <= delay_valid[ANGLE_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    record21 <= delay_record[ANGLE_STAGE];
    fine21   <= angle[12*delay_record[ANGLE_STAGE].place.tile + 2 +: 10];
  end

  // stage 22: look up the rotation
  logic               valid22;
  record_t            record22;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic [10:0]        cosine22;
  logic signed [11:0] sine22;

  cpr_sine_table u_sine_table (
    .f  (fine21),
    .c  (cosine),
    .sn (sine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid22 <= 1'b0;
    end else begin
      valid22 <= valid21;
    end
  end

  // C is never negative, so its sign bit is dropped.
  always_ff @(posedge clk) begin
    record22 <= record21;
    cosine22 <= cosine[10:0];
    sine22   <= sine;
  end

  // stage 23: form the four products
  logic               valid23;
  place_t             place23;
  logic signed [17:0] i_cosine;
  logic signed [18:0] q_sine;
  logic signed [17:0] q_cosine;
  logic signed [18:0] i_sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid23 <= 1'b0;
    end else begin
      valid23 <= valid22;
    end
  end

  always_ff @(posedge clk) begin
    place23  <= record22.place;
    i_cosine <= record22.i * signed'({1'b0, cosine22});
    q_sine   <= record22.q * sine22;
    q_cosine <= record22.q * signed'({1'b0, cosine22});
    i_sine   <= record22.i * sine22;
  end

  // stage 24: decide the raw quadrant
  logic               valid24;
  place_t             place24;
  logic [1:0]         raw_quadrant;
  logic [1:0]         raw_quadrant24;
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;

  assign product_re = 20'(i_cosine) + 20'(q_sine);
  assign product_im = 20'(q_cosine) - 20'(i_sine);

  always_comb begin
    if (product_re > 0 && product_im >= 0) begin
      raw_quadrant = 2'd0;
    end else if (product_re <= 0 && product_im > 0) begin
      raw_quadrant = 2'd1;
    end else if (product_re < 0 && product_im <= 0) begin
      raw_quadrant = 2'd2;
    end else if (product_re >= 0 && product_im < 0) begin
      raw_quadrant = 2'd3;
    end else begin
      raw_quadrant = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid24 <= 1'b0;
    end else begin
      valid24 <= valid23;
    end
  end

  always_ff @(posedge clk) begin
    place24        <= place23;
    raw_quadrant24 <= raw_quadrant;
  end

  // stage 25: error against the queue entry of the pilot's cycle
  logic [2*LANES-1:0] tile_entry;
  logic [1:0]         own_quadrant;
  logic [1:0]         error;
  logic               stored_valid;
  logic [1:0]         stored_error;

  // pick the tile, then the lane
  always_comb begin
    tile_entry = '0;
    for (int t = 0; t < TILES; t++) begin
      if (place24.tile == 3'(t)) begin
        tile_entry = pilot_entry[2*LANES*t +: 2*LANES];
      end
    end
    own_quadrant = '0;
    for (int l = 0; l < LANES; l++) begin
      if (place24.lane == 3'(l)) begin
        own_quadrant = tile_entry[2*l +: 2];
      end
    end
  end

  assign error        = raw_quadrant24 - own_quadrant - place24.ref_quadrant;

  // fire on a pair with the same nonzero error
  assign slip_fire  = valid24 & stored_valid & (error == stored_error) & (error != 2'd0);
  assign slip_error = error;

  // keep the previous pilot and its age in cycles, saturating past REACH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      slip_age     <= AGE_BITS'(REACH + 1);
    end else if (valid24) begin
      stored_valid <= 1'b1;
      slip_age     <= AGE_BITS'(1);
    end else if (slip_age <= AGE_BITS'(REACH)) begin
      slip_age     <= slip_age + AGE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (valid24) begin
      stored_error  <= slip_fire ? 2'd0 : error;
      slip_position <= 6'(place24.tile) * 6'(LANES) + 6'(place24.lane);
    end
  end

  // count the slips
  logic        clear_seen;
  logic        clear_now;
  logic [15:0] slip_plus_count;
  logic [15:0] slip_minus_count;
  logic [15:0] slip_half_count;
  logic [15:0] plus_next;
  logic [15:0] minus_next;
  logic [15:0] half_next;

  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  // The request stays high for a whole axi_clk cycle, so only its first
  // core edge clears.
  assign clear_now = clear_request & ~clear_seen;

  // The counters take the pin reset itself, so that a read at the edge
  // after rst_n falls already returns zero.
  always_comb begin
    if (!pin_rst_n) begin
      plus_next  = '0;
      minus_next = '0;
      half_next  = '0;
    end else begin
      plus_next  = (clear_now ? 16'd0 : slip_plus_count)  + 16'(slip_fire && error == 2'd1);
      minus_next = (clear_now ? 16'd0 : slip_minus_count) + 16'(slip_fire && error == 2'd3);
      half_next  = (clear_now ? 16'd0 : slip_half_count)  + 16'(slip_fire && error == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    slip_plus_count  <= plus_next;
    slip_minus_count <= minus_next;
    slip_half_count  <= half_next;
  end

  // Load the read copies only at core edges that are not axi_clk edges,
  // because axi_clk rises after clk and the slave would sample a count that
  // changed at its own edge.
  always_ff @(posedge clk) begin
    if (!axi_phase) begin
      slip_plus  <= plus_next;
      slip_minus <= minus_next;
      slip_half  <= half_next;
    end
  end

endmodule
