// Louvar-CPR tile
module cpr_tile
  import cpr_pkg::*;
(
  // south edge
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [2:0]               tile_index,
  input  logic                     in_valid,
  input  logic [TILE_BITS-1:0]     in_data,
  input  logic                     cfg_format,
  input  logic [15:0]              cfg_ring_inner,
  input  logic [15:0]              cfg_ring_outer,
  input  logic [7:0]               cfg_scale_inner,
  input  logic [7:0]               cfg_scale_outer,
  input  logic [7:0]               cfg_weight0,
  input  logic [7:0]               cfg_weight1,
  input  logic [7:0]               cfg_weight2,

  // north edge
  input  logic [TILE_BITS-1:0]     dly_data,
  input  logic [2*LANES-1:0]       lane_quadrant,
  output logic                     out_valid,
  output logic [TILE_BITS-1:0]     out_data,
  output logic [11:0]              angle,
  output logic [1:0]               increment,

  // west edge
  input  logic [PAIR_BITS-1:0]     eb_sum1_in,
  input  logic [PAIR_BITS-1:0]     eb_sum2_in,
  input  logic [9:0]               eb_angle_in,
  input  logic [2*PAIR_BITS-1:0]   eb_wrap_in,
  output logic [PAIR_BITS-1:0]     wb_sum1_out,
  output logic [PAIR_BITS-1:0]     wb_sum2_out,
  output logic [2*PAIR_BITS+9:0]   wb_wrap_out,
  input  logic [TILE_CHAINS-1:0]   scan_in,

  // east edge
  output logic [PAIR_BITS-1:0]     eb_sum1_out,
  output logic [PAIR_BITS-1:0]     eb_sum2_out,
  output logic [9:0]               eb_angle_out,
  output logic [2*PAIR_BITS-1:0]   eb_wrap_out,
  input  logic [PAIR_BITS-1:0]     wb_sum1_in,
  input  logic [PAIR_BITS-1:0]     wb_sum2_in,
  input  logic [2*PAIR_BITS+9:0]   wb_wrap_in,
  output logic [TILE_CHAINS-1:0]   scan_out
);

  localparam int TABLE_STAGE = 25 + REACH;
  localparam int LAST_STAGE = 28 + REACH;

  // reset and configuration registers
  logic                  reset_n;
  logic                  format;
  logic [15:0]           ring_inner;
  logic [15:0]           ring_outer;
  logic [7:0]            scale_inner;
  logic [7:0]            scale_outer;
  logic [4:0][2:0]       weight_code [3];
  logic [4:0][2:0]       weight0;
  logic [4:0][2:0]       weight1;
  logic [4:0][2:0]       weight2;

  // Recode the weights ahead of their input register, so that the window's
  // products start from registered Booth digits.
  cpr_booth_code #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b0)
  ) u_weight0_code (
    .multiplier (cfg_weight0),
    .code       (weight_code[0])
  );

  cpr_booth_code #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b0)
  ) u_weight1_code (
    .multiplier (cfg_weight1),
    .code       (weight_code[1])
  );

  cpr_booth_code #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLIER_SIGNED (1'b0)
  ) u_weight2_code (
    .multiplier (cfg_weight2),
    .code       (weight_code[2])
  );

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    format <= cfg_format;
    ring_inner <= cfg_ring_inner;
    ring_outer <= cfg_ring_outer;
    scale_inner <= cfg_scale_inner;
    scale_outer <= cfg_scale_outer;
    weight0 <= weight_code[0];
    weight1 <= weight_code[1];
    weight2 <= weight_code[2];
  end

  // valid pipeline
  logic [LAST_STAGE:2] valid;

  // The stage-2 valid bit has no reset: the tile's reset register lags the pin
  // by two edges and would clear the first word after a reset here, and the
  // top already holds in_valid low during the reset.
  always_ff @(posedge clk) begin
    valid[2] <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid[LAST_STAGE:3] <= '0;
    end else begin
      valid[LAST_STAGE:3] <= valid[LAST_STAGE-1:2];
    end
  end

  // stage 2: input word
  logic                 input_clk;
  logic [TILE_BITS-1:0] symbols2;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    symbols2 <= in_data;
  end

  // stages 3 to 8: lanes
  logic [LANES-1:0][18:0] value_re;
  logic [LANES-1:0][18:0] value_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cpr_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .stage_enable    (valid[7:2]),
      .symbol          (symbols2[16*l +: 16]),
      .cfg_format      (format),
      .cfg_ring_inner  (ring_inner),
      .cfg_ring_outer  (ring_outer),
      .cfg_scale_inner (scale_inner),
      .cfg_scale_outer (scale_outer),
      .value_re        (value_re[l]),
      .value_im        (value_im[l])
    );
  end

  // stage 9: block sum
  logic [PAIR_BITS-1:0] block_sum;

  cpr_block_sum u_block_sum (
    .clk       (clk),
    .valid     (valid[8]),
    .value_re  (value_re),
    .value_im  (value_im),
    .block_sum (block_sum)
  );

  // stages 10 to 12: exchange and alignment
  logic [PAIR_BITS-1:0] center;
  logic [PAIR_BITS-1:0] west1;
  logic [PAIR_BITS-1:0] west2;
  logic [PAIR_BITS-1:0] east1;
  logic [PAIR_BITS-1:0] east2;
  logic [11:0]          angle20;

  cpr_exchange u_exchange (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (valid[11:9]),
    .tile_index   (tile_index),
    .block_sum    (block_sum),
    .fine_phase   (angle20[11:2]),
    .eb_sum1_in   (eb_sum1_in),
    .eb_sum2_in   (eb_sum2_in),
    .eb_wrap_in   (eb_wrap_in),
    .wb_sum1_out  (wb_sum1_out),
    .wb_sum2_out  (wb_sum2_out),
    .wb_wrap_out  (wb_wrap_out),
    .eb_sum1_out  (eb_sum1_out),
    .eb_sum2_out  (eb_sum2_out),
    .eb_wrap_out  (eb_wrap_out),
    .wb_sum1_in   (wb_sum1_in),
    .wb_sum2_in   (wb_sum2_in),
    .wb_wrap_in   (wb_wrap_in),
    .center       (center),
    .west1        (west1),
    .west2        (west2),
    .east1        (east1),
    .east2        (east2)
  );

  // stages 13 and 14: window
  logic signed [23:0] window_x;
  logic signed [23:0] window_y;
  logic               window_left;
  logic               window_y_zero;

  cpr_window u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (valid[13:12]),
    .center       (center),
    .west1        (west1),
    .west2        (west2),
    .east1        (east1),
    .east2        (east2),
    .cfg_weight0  (weight0),
    .cfg_weight1  (weight1),
    .cfg_weight2  (weight2),
    .x            (window_x),
    .y            (window_y),
    .left         (window_left),
    .y_zero       (window_y_zero)
  );

  // stages 15 to 20: angle
  cpr_cordic u_cordic (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (valid[19:14]),
    .x            (window_x),
    .y            (window_y),
    .left         (window_left),
    .y_zero       (window_y_zero),
    .angle        (angle20)
  );

  assign angle = angle20;
  assign eb_angle_out = angle20[11:2];

  // stages 21 and 22: unwrap
  logic [9:0] fine_phase22;

  cpr_unwrap u_unwrap (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .tile_index   (tile_index),
    .valid20      (valid[20]),
    .valid21      (valid[21]),
    .fine_phase   (angle20[11:2]),
    .west_phase   (eb_angle_in),
    .wrap_phase   (wb_wrap_in[2*PAIR_BITS+9:2*PAIR_BITS]),
    .increment    (increment),
    .fine_phase22 (fine_phase22)
  );

  // stages 23 to 24 + REACH: fine phase delay
  logic [9:0] fine_delay [22:TABLE_STAGE-1];

  assign fine_delay[22] = fine_phase22;

  for (genvar s = 23; s < TABLE_STAGE; s++) begin : g_fine_delay
    logic       delay_clk;
    logic [9:0] fine;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      fine <= fine_delay[s-1];
    end

    assign fine_delay[s] = fine;
  end

  // stage 25 + REACH: sine table and delayed symbols
  logic                 table_clk;
  logic signed [11:0]   c;
  logic signed [11:0]   sn;
  logic signed [11:0]   table_c;
  logic signed [11:0]   table_sn;
  logic [TILE_BITS-1:0] delayed_symbols;

  cpr_sine_table u_sine_table (
    .f  (fine_delay[TABLE_STAGE-1]),
    .c  (c),
    .sn (sn)
  );

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (valid[TABLE_STAGE-1]),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_c <= c;
    table_sn <= sn;
    delayed_symbols <= dly_data;
  end

  // stages 26 + REACH to 28 + REACH: derotation
  logic [TILE_BITS-1:0] results;

  for (genvar l = 0; l < LANES; l++) begin : g_derotator
    cpr_derotator u_derotator (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage_enable (valid[LAST_STAGE-1:TABLE_STAGE]),
      .symbol       (delayed_symbols[16*l +: 16]),
      .c            (table_c),
      .sn           (table_sn),
      .quadrant     (lane_quadrant[2*l +: 2]),
      .result       (results[16*l +: 16])
    );
  end

  // Mask the held result so that the output reads zero between words.
  assign out_valid = valid[LAST_STAGE];
  assign out_data = results & {TILE_BITS{valid[LAST_STAGE]}};

  // Scan chains are stitched after placement, and test_mode has no use here.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
