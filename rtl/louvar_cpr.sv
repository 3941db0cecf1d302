// Louvar-CPR top
module louvar_cpr
  import cpr_pkg::*;
#(
  // The revision that INFO[31:24] reads: the revision field's tie cells
  // give it (cpr_revision).
  parameter logic [7:0] REVISION = 8'h01
) (
  // clock and reset, south
  input  logic                     clk,
  input  logic                     rst_n,

  // symbols in, south
  input  logic                     sym_in_valid,
  input  logic [WORD_BITS-1:0]     sym_in_data,
  input  logic                     sym_in_pilot_valid,
  input  logic [5:0]               sym_in_pilot_pos,
  input  logic [1:0]               sym_in_pilot_ref,

  // symbols out, north
  output logic                     sym_out_valid,
  output logic [WORD_BITS-1:0]     sym_out_data,

  // AXI4-Lite, west
  input  logic                     s_axi_aresetn,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [7:0]               s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [7:0]               s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     axi_phase,

  // test, west and east
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int EB_WRAP_BITS = 2 * PAIR_BITS;
  localparam int WB_WRAP_BITS = 2 * PAIR_BITS + 10;
  localparam int WEST_HALF = TILES / 2 - 1;
  localparam int EAST_HALF = TILES / 2;

  // reset pipeline
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // AXI clock
  logic axi_clk_divided;
  logic axi_clk;

  clock_divider u_clock_divider (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .clk_out (axi_clk_divided),
    .phase   (axi_phase)
  );

  clock_mux u_clock_mux (
    .clk_func  (axi_clk_divided),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (axi_clk)
  );

  // input register and pilot record
  logic                 word_valid;
  logic [WORD_BITS-1:0] word_data;
  logic                 pilot_valid;
  logic [2:0]           pilot_tile;
  logic [2:0]           pilot_lane;
  logic [1:0]           pilot_ref;
  logic [15:0]          pilot_symbol;

  cpr_feeder u_feeder (
    .clk                (clk),
    .pin_rst_n          (rst_n),
    .rst_n              (core_rst_n),
    .sym_in_valid       (sym_in_valid),
    .sym_in_data        (sym_in_data),
    .sym_in_pilot_valid (sym_in_pilot_valid),
    .sym_in_pilot_pos   (sym_in_pilot_pos),
    .sym_in_pilot_ref   (sym_in_pilot_ref),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .pilot_valid        (pilot_valid),
    .pilot_tile         (pilot_tile),
    .pilot_lane         (pilot_lane),
    .pilot_ref          (pilot_ref),
    .pilot_symbol       (pilot_symbol)
  );

  // delay line
  logic [WORD_BITS-1:0] delayed_data;
  logic                 quadrant_valid;

  cpr_delay_line u_delay_line (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (word_valid),
    .in_data        (word_data),
    .out_data       (delayed_data),
    .quadrant_valid (quadrant_valid)
  );

  // AXI slave and configuration
  logic        axi_format;
  logic [15:0] axi_ring_inner;
  logic [15:0] axi_ring_outer;
  logic [7:0]  axi_scale_inner;
  logic [7:0]  axi_scale_outer;
  logic [7:0]  axi_weight0;
  logic [7:0]  axi_weight1;
  logic [7:0]  axi_weight2;
  logic        cfg_format;
  logic [15:0] cfg_ring_inner;
  logic [15:0] cfg_ring_outer;
  logic [7:0]  cfg_scale_inner;
  logic [7:0]  cfg_scale_outer;
  logic [7:0]  cfg_weight0;
  logic [7:0]  cfg_weight1;
  logic [7:0]  cfg_weight2;
  logic [15:0] slip_plus;
  logic [15:0] slip_minus;
  logic [15:0] slip_half;
  logic        slip_clear;

  logic [7:0]  revision;

  cpr_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  cpr_axi u_axi (
    .revision        (revision),
    .axi_clk         (axi_clk),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .slip_plus       (slip_plus),
    .slip_minus      (slip_minus),
    .slip_half       (slip_half),
    .slip_clear      (slip_clear),
    .cfg_format      (axi_format),
    .cfg_ring_inner  (axi_ring_inner),
    .cfg_ring_outer  (axi_ring_outer),
    .cfg_scale_inner (axi_scale_inner),
    .cfg_scale_outer (axi_scale_outer),
    .cfg_weight0     (axi_weight0),
    .cfg_weight1     (axi_weight1),
    .cfg_weight2     (axi_weight2)
  );

  cpr_config u_config (
    .clk             (clk),
    .in_format       (axi_format),
    .in_ring_inner   (axi_ring_inner),
    .in_ring_outer   (axi_ring_outer),
    .in_scale_inner  (axi_scale_inner),
    .in_scale_outer  (axi_scale_outer),
    .in_weight0      (axi_weight0),
    .in_weight1      (axi_weight1),
    .in_weight2      (axi_weight2),
    .cfg_format      (cfg_format),
    .cfg_ring_inner  (cfg_ring_inner),
    .cfg_ring_outer  (cfg_ring_outer),
    .cfg_scale_inner (cfg_scale_inner),
    .cfg_scale_outer (cfg_scale_outer),
    .cfg_weight0     (cfg_weight0),
    .cfg_weight1     (cfg_weight1),
    .cfg_weight2     (cfg_weight2)
  );

  // tile row nets, west to east
  logic [2:0]              tile_index       [0:TILES-1];
  logic [TILE_BITS-1:0]    tile_in_data     [0:TILES-1];
  logic [TILE_BITS-1:0]    tile_dly_data    [0:TILES-1];
  logic [2*LANES-1:0]      tile_quadrant    [0:TILES-1];
  logic                    tile_out_valid   [0:TILES-1];
  logic [TILE_BITS-1:0]    tile_out_data    [0:TILES-1];
  logic [11:0]             tile_angle       [0:TILES-1];
  logic [1:0]              tile_increment   [0:TILES-1];
  logic [PAIR_BITS-1:0]    eb_sum1_in       [0:TILES-1];
  logic [PAIR_BITS-1:0]    eb_sum2_in       [0:TILES-1];
  logic [9:0]              eb_angle_in      [0:TILES-1];
  logic [EB_WRAP_BITS-1:0] eb_wrap_in       [0:TILES-1];
  logic [PAIR_BITS-1:0]    wb_sum1_in       [0:TILES-1];
  logic [PAIR_BITS-1:0]    wb_sum2_in       [0:TILES-1];
  logic [WB_WRAP_BITS-1:0] wb_wrap_in       [0:TILES-1];
  logic [TILE_CHAINS-1:0]  tile_scan_in     [0:TILES-1];
  logic [TILE_CHAINS-1:0]  tile_scan_out    [0:TILES-1];

  // The east outputs of tile 7 and the west outputs of tile 0 face the row's
  // ends and stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PAIR_BITS-1:0]    eb_sum1_out      [0:TILES-1];
  logic [PAIR_BITS-1:0]    eb_sum2_out      [0:TILES-1];
  logic [9:0]              eb_angle_out     [0:TILES-1];
  logic [EB_WRAP_BITS-1:0] eb_wrap_out      [0:TILES-1];
  logic [PAIR_BITS-1:0]    wb_sum1_out      [0:TILES-1];
  logic [PAIR_BITS-1:0]    wb_sum2_out      [0:TILES-1];
  logic [WB_WRAP_BITS-1:0] wb_wrap_out      [0:TILES-1];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [EB_WRAP_BITS-1:0] eb_wrap_middle;
  logic [WB_WRAP_BITS-1:0] wb_wrap_middle;
  logic [2*TILES-1:0]      increment_row;
  logic [12*TILES-1:0]     angle_row;
  logic [2*SYMBOLS-1:0]    lane_quadrant;

  for (genvar t = 0; t < TILES; t++) begin : g_row
    assign tile_index[t]    = 3'(t);
    assign tile_in_data[t]  = word_data[TILE_BITS*t +: TILE_BITS];
    assign tile_dly_data[t] = delayed_data[TILE_BITS*t +: TILE_BITS];
    assign tile_quadrant[t] = lane_quadrant[2*LANES*t +: 2*LANES];

    assign increment_row[2*t +: 2] = tile_increment[t];
    assign angle_row[12*t +: 12]   = tile_angle[t];

    // eastbound neighbors, tied low at the west end
    if (t == 0) begin : g_west_end
      assign eb_sum1_in[t]   = '0;
      assign eb_sum2_in[t]   = '0;
      assign eb_angle_in[t]  = '0;
      assign eb_wrap_in[t]   = '0;
      assign tile_scan_in[t] = scan_in[TILE_CHAINS-1:0];
    end else begin : g_from_west
      assign eb_sum1_in[t]   = eb_sum1_out[t-1];
      assign eb_sum2_in[t]   = eb_sum2_out[t-1];
      assign eb_angle_in[t]  = eb_angle_out[t-1];
      assign tile_scan_in[t] = tile_scan_out[t-1];
      if (t == EAST_HALF) begin : g_middle
        assign eb_wrap_in[t] = eb_wrap_middle;
      end else begin : g_abut
        assign eb_wrap_in[t] = eb_wrap_out[t-1];
      end
    end

    // westbound neighbors, tied low at the east end
    if (t == TILES - 1) begin : g_east_end
      assign wb_sum1_in[t] = '0;
      assign wb_sum2_in[t] = '0;
      assign wb_wrap_in[t] = '0;
    end else begin : g_from_east
      assign wb_sum1_in[t] = wb_sum1_out[t+1];
      assign wb_sum2_in[t] = wb_sum2_out[t+1];
      if (t == WEST_HALF) begin : g_middle
        assign wb_wrap_in[t] = wb_wrap_middle;
      end else begin : g_abut
        assign wb_wrap_in[t] = wb_wrap_out[t+1];
      end
    end
  end

  // tile row
  cpr_tile u_tile [0:TILES-1] (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .tile_index      (tile_index),
    .in_valid        (word_valid),
    .in_data         (tile_in_data),
    .cfg_format      (cfg_format),
    .cfg_ring_inner  (cfg_ring_inner),
    .cfg_ring_outer  (cfg_ring_outer),
    .cfg_scale_inner (cfg_scale_inner),
    .cfg_scale_outer (cfg_scale_outer),
    .cfg_weight0     (cfg_weight0),
    .cfg_weight1     (cfg_weight1),
    .cfg_weight2     (cfg_weight2),
    .dly_data        (tile_dly_data),
    .lane_quadrant   (tile_quadrant),
    .out_valid       (tile_out_valid),
    .out_data        (tile_out_data),
    .angle           (tile_angle),
    .increment       (tile_increment),
    .eb_sum1_in      (eb_sum1_in),
    .eb_sum2_in      (eb_sum2_in),
    .eb_angle_in     (eb_angle_in),
    .eb_wrap_in      (eb_wrap_in),
    .wb_sum1_out     (wb_sum1_out),
    .wb_sum2_out     (wb_sum2_out),
    .wb_wrap_out     (wb_wrap_out),
    .scan_in         (tile_scan_in),
    .eb_sum1_out     (eb_sum1_out),
    .eb_sum2_out     (eb_sum2_out),
    .eb_angle_out    (eb_angle_out),
    .eb_wrap_out     (eb_wrap_out),
    .wb_sum1_in      (wb_sum1_in),
    .wb_sum2_in      (wb_sum2_in),
    .wb_wrap_in      (wb_wrap_in),
    .scan_out        (tile_scan_out)
  );

  // middle channel wrap registers
  cpr_wrap_register #(
    .WIDTH (EB_WRAP_BITS)
  ) u_eb_wrap (
    .clk      (clk),
    .in_data  (eb_wrap_out[WEST_HALF]),
    .out_data (eb_wrap_middle)
  );

  cpr_wrap_register #(
    .WIDTH (WB_WRAP_BITS)
  ) u_wb_wrap (
    .clk      (clk),
    .in_data  (wb_wrap_out[EAST_HALF]),
    .out_data (wb_wrap_middle)
  );

  // quadrant unit and slip detector
  localparam int AGE_BITS = $clog2(REACH + 2);

  logic                 slip_fire;
  logic [1:0]           slip_error;
  logic [AGE_BITS-1:0]  slip_age;
  logic [5:0]           slip_position;
  logic [2*SYMBOLS-1:0] pilot_entry;

  cpr_quadrant #(
    .AGE_BITS (AGE_BITS)
  ) u_quadrant (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .valid         (quadrant_valid),
    .increment     (increment_row),
    .slip_fire     (slip_fire),
    .slip_error    (slip_error),
    .slip_age      (slip_age),
    .slip_position (slip_position),
    .pilot_entry   (pilot_entry),
    .lane_quadrant (lane_quadrant)
  );

  cpr_slip #(
    .AGE_BITS (AGE_BITS)
  ) u_slip (
    .clk           (clk),
    .pin_rst_n     (rst_n),
    .rst_n         (core_rst_n),
    .pilot_valid   (pilot_valid),
    .pilot_tile    (pilot_tile),
    .pilot_lane    (pilot_lane),
    .pilot_ref     (pilot_ref),
    .pilot_symbol  (pilot_symbol),
    .angle         (angle_row),
    .pilot_entry   (pilot_entry),
    .slip_fire     (slip_fire),
    .slip_error    (slip_error),
    .slip_age      (slip_age),
    .slip_position (slip_position),
    .clear_request (slip_clear),
    .axi_phase     (axi_phase),
    .slip_plus     (slip_plus),
    .slip_minus    (slip_minus),
    .slip_half     (slip_half)
  );

  // output register
  always_ff @(posedge clk) begin
    sym_out_valid <= core_rst_n & tile_out_valid[0];
  end

  for (genvar t = 0; t < TILES; t++) begin : g_output
    always_ff @(posedge clk) begin
      if (core_rst_n && tile_out_valid[t]) begin
        sym_out_data[TILE_BITS*t +: TILE_BITS] <= tile_out_data[t];
      end else begin
        sym_out_data[TILE_BITS*t +: TILE_BITS] <= '0;
      end
    end
  end

  // tile chains, west to east
  assign scan_out[TILE_CHAINS-1:0] = tile_scan_out[TILES-1];

  // The top's own chains are stitched after placement and stay tied low here.
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

endmodule
