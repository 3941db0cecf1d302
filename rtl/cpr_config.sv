// Louvar-CPR configuration broadcast
module cpr_config (
  input  logic        clk,

  input  logic        in_format,
  input  logic [15:0] in_ring_inner,
  input  logic [15:0] in_ring_outer,
  input  logic [7:0]  in_scale_inner,
  input  logic [7:0]  in_scale_outer,
  input  logic [7:0]  in_weight0,
  input  logic [7:0]  in_weight1,
  input  logic [7:0]  in_weight2,

  output logic        cfg_format,
  output logic [15:0] cfg_ring_inner,
  output logic [15:0] cfg_ring_outer,
  output logic [7:0]  cfg_scale_inner,
  output logic [7:0]  cfg_scale_outer,
  output logic [7:0]  cfg_weight0,
  output logic [7:0]  cfg_weight1,
  output logic [7:0]  cfg_weight2
);

  localparam int BITS = 1 + 16 + 16 + 8 + 8 + 8 + 8 + 8;

  logic [BITS-1:0] axi_value;
  logic [BITS-1:0] core_copy;
  logic [BITS-1:0] west_column;
  logic [BITS-1:0] south_middle;

  assign axi_value = {in_format, in_ring_inner, in_ring_outer, in_scale_inner,
                      in_scale_outer, in_weight0, in_weight1, in_weight2};

  // copy into the core clock, then broadcast in two stages
  always_ff @(posedge clk) begin
    core_copy    <= axi_value;
    west_column  <= core_copy;
    south_middle <= west_column;
  end

  assign {cfg_format, cfg_ring_inner, cfg_ring_outer, cfg_scale_inner,
          cfg_scale_outer, cfg_weight0, cfg_weight1, cfg_weight2} = south_middle;

endmodule
