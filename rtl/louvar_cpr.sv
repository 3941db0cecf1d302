// Louvar-CPR top
module louvar_cpr
  import cpr_pkg::*;
(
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

endmodule
