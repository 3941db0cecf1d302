// Louvar-CPR neighbor exchange
module cpr_exchange
  import cpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0]             stage_enable,
  input  logic [2:0]             tile_index,
  input  logic [PAIR_BITS-1:0]   block_sum,
  input  logic [9:0]             fine_phase,

  // west edge
  input  logic [PAIR_BITS-1:0]   eb_sum1_in,
  input  logic [PAIR_BITS-1:0]   eb_sum2_in,
  input  logic [2*PAIR_BITS-1:0] eb_wrap_in,
  output logic [PAIR_BITS-1:0]   wb_sum1_out,
  output logic [PAIR_BITS-1:0]   wb_sum2_out,
  output logic [2*PAIR_BITS+9:0] wb_wrap_out,

  // east edge
  output logic [PAIR_BITS-1:0]   eb_sum1_out,
  output logic [PAIR_BITS-1:0]   eb_sum2_out,
  output logic [2*PAIR_BITS-1:0] eb_wrap_out,
  input  logic [PAIR_BITS-1:0]   wb_sum1_in,
  input  logic [PAIR_BITS-1:0]   wb_sum2_in,
  input  logic [2*PAIR_BITS+9:0] wb_wrap_in,

  // window inputs of stage 12
  output logic [PAIR_BITS-1:0]   center,
  output logic [PAIR_BITS-1:0]   west1,
  output logic [PAIR_BITS-1:0]   west2,
  output logic [PAIR_BITS-1:0]   east1,
  output logic [PAIR_BITS-1:0]   east2
);

  // gate stages 10 to 12
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // decode the row position
  logic tile_first;
  logic tile_second;
  logic tile_sixth;
  logic tile_last;

  assign tile_first = tile_index == 3'd0;
  assign tile_second = tile_index == 3'd1;
  assign tile_sixth = tile_index == 3'd6;
  assign tile_last = tile_index == 3'd7;

  // split the wrap buses into slots
  logic [PAIR_BITS-1:0] eb_slot0;
  logic [PAIR_BITS-1:0] eb_slot1;
  logic [PAIR_BITS-1:0] wb_slot0;
  logic [PAIR_BITS-1:0] wb_slot1;
  logic [9:0]           wb_slot2;

  assign eb_slot0 = eb_wrap_in[PAIR_BITS-1:0];
  assign eb_slot1 = eb_wrap_in[2*PAIR_BITS-1:PAIR_BITS];
  assign wb_slot0 = wb_wrap_in[PAIR_BITS-1:0];
  assign wb_slot1 = wb_wrap_in[2*PAIR_BITS-1:PAIR_BITS];
  assign wb_slot2 = wb_wrap_in[2*PAIR_BITS+9:2*PAIR_BITS];

  // drive the neighbor ports
  assign eb_sum1_out = block_sum;
  assign wb_sum1_out = block_sum;
  assign eb_sum2_out = eb_sum1_in;
  assign wb_sum2_out = wb_sum1_in;

  // drive own wrap slots and pass the others on
  // A slot reaches the tile that drives it as zero, because the row's ends
  // are tied low and no tile upstream drives it. The tile ORs its word in,
  // which leaves one gate on the pass between the port buffers.
  assign eb_wrap_out = {eb_slot1 | (block_sum & {PAIR_BITS{tile_second}}),
                        eb_slot0 | (block_sum & {PAIR_BITS{tile_first}})};
  assign wb_wrap_out = {wb_slot2 | (fine_phase & {10{tile_last}}),
                        wb_slot1 | (block_sum & {PAIR_BITS{tile_sixth}}),
                        wb_slot0 | (block_sum & {PAIR_BITS{tile_last}})};

  // stage 10: neighbor inputs, westbound wraps for tiles 0 and 1
  logic [PAIR_BITS-1:0] center10;
  logic [PAIR_BITS-1:0] west1_10;
  logic [PAIR_BITS-1:0] west2_10;
  logic [PAIR_BITS-1:0] east1_10;
  logic [PAIR_BITS-1:0] east2_10;

  always_ff @(posedge stage_clk[0]) begin
    center10 <= block_sum;
    west1_10 <= tile_first ? wb_slot0 : eb_sum1_in;
    west2_10 <= tile_first ? wb_slot1 : tile_second ? wb_slot0 : eb_sum2_in;
    east1_10 <= wb_sum1_in;
    east2_10 <= wb_sum2_in;
  end

  // stage 11: alignment
  logic [PAIR_BITS-1:0] center11;
  logic [PAIR_BITS-1:0] west1_11;
  logic [PAIR_BITS-1:0] west2_11;
  logic [PAIR_BITS-1:0] east1_11;
  logic [PAIR_BITS-1:0] east2_11;

  always_ff @(posedge stage_clk[1]) begin
    center11 <= center10;
    west1_11 <= west1_10;
    west2_11 <= west2_10;
    east1_11 <= east1_10;
    east2_11 <= east2_10;
  end

  // stage 12: eastbound wraps for tiles 6 and 7 enter here
  always_ff @(posedge stage_clk[2]) begin
    center <= center11;
    west1 <= west1_11;
    west2 <= west2_11;
    east1 <= tile_last ? eb_slot0 : east1_11;
    east2 <= tile_last ? eb_slot1 : tile_sixth ? eb_slot0 : east2_11;
  end

endmodule
