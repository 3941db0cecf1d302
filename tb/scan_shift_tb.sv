// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN_BITS = 256;
  localparam int SEARCH_CYCLES = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 0;
  logic rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Only the clock, reset, test and scan ports are driven. The scan
  // flops take SI while scan_en is high, whatever their D inputs hold.
`ifdef SCAN_TOP
  louvar_cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cpr_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tile_index (3'd0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(HALF_PERIOD_NS) clk = ~clk;

  int length [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Find the lag at which the chain's output repeats its input, inverted
  // once for each flop and once more with flip set, or -1.
  function automatic int lag_of(int chain, int from, int to, bit flip);
    for (int lag = from; lag <= to; lag++) begin
      bit same = 1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (seen[chain][lag + bit_index] !== (sent[chain][bit_index] ^ logic'(lag % 2) ^ flip)) begin
          same = 0;
          break;
        end
      end
      if (same) return lag;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    failures = 0;

    // expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +scan_length_%0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    $display("scan_shift: %0d chains, the longest %0d flops, %0d pattern bits", CHAINS, longest, PATTERN_BITS);

    // Sample each output and drive the next input bit at every falling edge,
    // half a period away from the capturing edge.
    for (int cycle = 0; cycle < longest + PATTERN_BITS + SEARCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(logic'($urandom_range(1)));
        scan_in[chain] = sent[chain][$];
      end
      if (cycle % 1000 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    // Each chain must give its pattern back after exactly its length, inverted
    // when the length is odd because every flop passes the complement.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int lag = lag_of(chain, length[chain], length[chain], 0);
      if (lag == length[chain]) begin
        $display("scan_shift: chain %0d: %0d bits out after %0d cycles, %s", chain, PATTERN_BITS, lag,
                 lag % 2 ? "inverted" : "not inverted");
      end else begin
        automatic int found = lag_of(chain, 1, longest + SEARCH_CYCLES, 0);
        automatic int flipped = lag_of(chain, 1, longest + SEARCH_CYCLES, 1);
        failures++;
        if (found >= 0) begin
          $error("scan_shift: chain %0d: the pattern comes out after %0d cycles, expected %0d", chain, found,
                 length[chain]);
        end else if (flipped >= 0) begin
          $error("scan_shift: chain %0d: the pattern comes out after %0d cycles with the wrong polarity, expected %0d",
                 chain, flipped, length[chain]);
        end else begin
          $error("scan_shift: chain %0d: the pattern never comes out, expected after %0d cycles", chain,
                 length[chain]);
        end
      end
    end

    $display("scan_shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
