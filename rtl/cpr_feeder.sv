// Louvar-CPR feeder
module cpr_feeder
  import cpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 pin_rst_n,
  input  logic                 rst_n,

  input  logic                 sym_in_valid,
  input  logic [WORD_BITS-1:0] sym_in_data,
  input  logic                 sym_in_pilot_valid,
  input  logic [5:0]           sym_in_pilot_pos,
  input  logic [1:0]           sym_in_pilot_ref,

  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data,

  output logic                 pilot_valid,
  output logic [2:0]           pilot_tile,
  output logic [2:0]           pilot_lane,
  output logic [1:0]           pilot_ref,
  output logic [15:0]          pilot_symbol
);

  logic       word_pilot;
  logic [5:0] word_pilot_pos;
  logic [1:0] word_pilot_ref;
  logic [15:0] picked_symbol;

  // take the word only while the pin reset is released
  always_ff @(posedge clk) begin
    word_valid <= pin_rst_n & sym_in_valid;
    word_pilot <= pin_rst_n & sym_in_valid & sym_in_pilot_valid;
  end

  always_ff @(posedge clk) begin
    word_data      <= sym_in_data;
    word_pilot_pos <= sym_in_pilot_pos;
    word_pilot_ref <= sym_in_pilot_ref;
  end

  // pick the pilot symbol
  always_comb begin
    picked_symbol = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (word_pilot_pos == 6'(s)) begin
        picked_symbol = word_data[16*s +: 16];
      end
    end
  end

  // decode the pilot record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= word_pilot & (word_pilot_pos < 6'(SYMBOLS));
    end
  end

  always_ff @(posedge clk) begin
    pilot_tile   <= 3'(word_pilot_pos / 6'(LANES));
    pilot_lane   <= 3'(word_pilot_pos % 6'(LANES));
    pilot_ref    <= word_pilot_ref;
    pilot_symbol <= picked_symbol;
  end

endmodule
