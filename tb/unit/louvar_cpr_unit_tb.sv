// Top smoke testbench
`timescale 1ps/1ps
module louvar_cpr_unit_tb;
  import cpr_pkg::*;

  localparam int WORDS = 400;
  localparam int PILOT_PERIOD = 64;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   sym_in_valid;
  logic [WORD_BITS-1:0]   sym_in_data;
  logic                   sym_in_pilot_valid;
  logic [5:0]             sym_in_pilot_pos;
  logic [1:0]             sym_in_pilot_ref;
  logic                   sym_out_valid;
  logic [WORD_BITS-1:0]   sym_out_data;
  logic                   s_axi_aresetn;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [7:0]             s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [7:0]             s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   axi_phase;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  louvar_cpr u_dut (.*);

  always #333 clk = ~clk;

  // input words by cycle
  logic [WORD_BITS-1:0] sent [int];

  int edge_count;
  int errors;
  int compared;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $error("edge %0d: %s", edge_count, message);
      end
    end
  endtask

  // AXI master on clk, changing its signals at the falling edge before an
  // edge that axi_phase marks
  task automatic axi_cycle();
    do begin
      @(negedge clk);
    end while (!axi_phase);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    do begin
      axi_cycle();
    end while (!s_axi_arready);
    axi_cycle();
    s_axi_arvalid = 1'b0;
    check(s_axi_rvalid, "RVALID missing after the read handshake");
    data = s_axi_rdata;
    axi_cycle();
    s_axi_rready = 1'b0;
  endtask

  // zero-phase QPSK with a pilot every 64 symbols
  function automatic logic [15:0] qpsk_symbol(input int quadrant);
    logic signed [7:0] i;
    logic signed [7:0] q;
    i = (quadrant == 0 || quadrant == 3) ? 8'sd64 : -8'sd64;
    q = (quadrant == 0 || quadrant == 1) ? 8'sd64 : -8'sd64;
    return {i, q};
  endfunction

  int    stream_symbol;
  int    sent_words;
  logic [31:0] read_data;

  initial begin
    errors = 0;
    compared = 0;
    edge_count = 0;
    stream_symbol = 0;
    sent_words = 0;
    rst_n = 1'b0;
    sym_in_valid = 1'b0;
    sym_in_data = '0;
    sym_in_pilot_valid = 1'b0;
    sym_in_pilot_pos = '0;
    sym_in_pilot_ref = '0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // power-up: core reset, then the AXI reset over four axi_clk edges
    $display("louvar_cpr_unit_tb: power-up reset");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) axi_cycle();
    axi_cycle();
    s_axi_aresetn = 1'b1;

    axi_read(8'h00, read_data);
    check(read_data == 32'h0104_2105, $sformatf("INFO reads %h", read_data));
    axi_read(8'h08, read_data);
    check(read_data == 32'h3800_1800, $sformatf("RING reads %h", read_data));

    // stream the words
    $display("louvar_cpr_unit_tb: streaming %0d cycles", WORDS);
    for (int c = 0; c < WORDS; c++) begin
      logic [WORD_BITS-1:0] word;
      logic                 valid;
      int                   pilot;
      @(negedge clk);
      valid = ($urandom_range(19) != 0);
      pilot = -1;
      word = '0;
      if (valid) begin
        for (int s = 0; s < SYMBOLS; s++) begin
          int quadrant;
          quadrant = $urandom_range(3);
          word[16*s +: 16] = qpsk_symbol(quadrant);
          if (stream_symbol % PILOT_PERIOD == 0) begin
            pilot = s;
            sym_in_pilot_ref = 2'(quadrant);
          end
          stream_symbol++;
        end
        sent_words++;
      end
      sym_in_valid = valid;
      sym_in_data = valid ? word : {WORD_BITS{1'bx}};
      sym_in_pilot_valid = (pilot >= 0);
      sym_in_pilot_pos = 6'(pilot < 0 ? 0 : pilot);
      if (valid) begin
        sent[edge_count + 1] = word;
      end
    end
    @(negedge clk);
    sym_in_valid = 1'b0;
    sym_in_pilot_valid = 1'b0;
    repeat (LATENCY + 5) @(posedge clk);

    axi_read(8'h14, read_data);
    check(read_data == 0, $sformatf("SLIP_PLUS reads %0d", read_data));
    axi_read(8'h18, read_data);
    check(read_data == 0, $sformatf("SLIP_MINUS reads %0d", read_data));
    axi_read(8'h1C, read_data);
    check(read_data == 0, $sformatf("SLIP_HALF reads %0d", read_data));

    $display("louvar_cpr_unit_tb: %0d words sent, %0d compared, %0d errors",
             sent_words, compared, errors);
    if (errors != 0 || compared != sent_words || sent_words == 0) begin
      $fatal(1, "louvar_cpr_unit_tb: FAIL");
    end
    $display("louvar_cpr_unit_tb: PASS");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(1000 * 1000 * 10);
    $fatal(1, "louvar_cpr_unit_tb: time-out at edge %0d", edge_count);
  end

  // output of input cycle k is on the ports after edge k + LATENCY - 1
  always @(posedge clk) begin
    edge_count++;
    #1;
    if (edge_count > 12) begin
      int k;
      k = edge_count - (LATENCY - 1);
      if (sent.exists(k)) begin
        compared++;
        check(sym_out_valid === 1'b1, $sformatf("word of cycle %0d left without valid", k));
        check(sym_out_data === sent[k],
              $sformatf("word of cycle %0d left as %h, sent %h", k, sym_out_data, sent[k]));
        sent.delete(k);
      end else begin
        check(sym_out_valid === 1'b0, $sformatf("valid out with no word of cycle %0d", k));
        check(sym_out_data === '0, "data out without valid is not zero");
      end
    end
  end

endmodule
