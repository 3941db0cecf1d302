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

endmodule
