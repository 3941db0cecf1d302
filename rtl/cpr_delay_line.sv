// Louvar-CPR symbol delay line
module cpr_delay_line
  import cpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,

  output logic [WORD_BITS-1:0] out_data,
  output logic                 quadrant_valid
);

  localparam int READ_STAGE = READ_OFFSET + 1;
  localparam int QUADRANT_STAGE = 22;

  logic [5:0] write_address;
  logic [5:0] read_address;
  logic       valid [2:READ_STAGE];

  // count the addresses, reading READ_OFFSET words behind the writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= 6'(64 - READ_OFFSET);
    end else begin
      write_address <= write_address + 6'd1;
      read_address  <= read_address + 6'd1;
    end
  end

  // carry the valid bit beside the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 2; s <= READ_STAGE; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[2] <= in_valid;
      for (int s = 3; s <= READ_STAGE; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  assign quadrant_valid = valid[QUADRANT_STAGE];

  // memories, four symbols each, read only for valid words
  for (genvar j = 0; j < SRAMS; j++) begin : g_sram
    sram_2p_64x64 u_sram (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (in_data[64*j +: 64]),
      .read_enable   (valid[READ_STAGE]),
      .read_address  (read_address),
      .read_data     (out_data[64*j +: 64])
    );
  end

endmodule
