// Quadrant and slip unit testbench
`timescale 1ps/1ps
module cpr_quadrant_unit_tb;
  import cpr_pkg::*;

  localparam int AGE_BITS = $clog2(REACH + 2);
  localparam int MAX_EDGES = 200000;
  localparam int RECORD_STAGE = 2;
  localparam int ANGLE_STAGE = 20;
  localparam int INCREMENT_STAGE = 22;
  localparam int QUADRANT_STAGE = 26 + REACH;

  logic [139:0] stimulus [MAX_EDGES];
  logic [129:0] expected [MAX_EDGES];

  logic                 clk = 1'b0;
  logic                 pin_rst_n;
  logic                 core_rst_n;
  logic                 valid;
  logic [2*TILES-1:0]   increment;
  logic                 pilot_valid;
  logic [2:0]           pilot_tile;
  logic [2:0]           pilot_lane;
  logic [1:0]           pilot_ref;
  logic [15:0]          pilot_symbol;
  logic [12*TILES-1:0]  angle;
  logic                 clear_request;
  logic                 axi_phase;
  logic                 slip_fire;
  logic [1:0]           slip_error;
  logic [AGE_BITS-1:0]  slip_age;
  logic [5:0]           slip_position;
  logic [2*SYMBOLS-1:0] pilot_entry;
  logic [2*SYMBOLS-1:0] lane_quadrant;
  logic [15:0]          slip_plus;
  logic [15:0]          slip_minus;
  logic [15:0]          slip_half;

  cpr_quadrant #(
    .AGE_BITS (AGE_BITS)
  ) u_quadrant (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .valid         (valid),
    .increment     (increment),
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
    .pin_rst_n     (pin_rst_n),
    .rst_n         (core_rst_n),
    .pilot_valid   (pilot_valid),
    .pilot_tile    (pilot_tile),
    .pilot_lane    (pilot_lane),
    .pilot_ref     (pilot_ref),
    .pilot_symbol  (pilot_symbol),
    .angle         (angle),
    .pilot_entry   (pilot_entry),
    .slip_fire     (slip_fire),
    .slip_error    (slip_error),
    .slip_age      (slip_age),
    .slip_position (slip_position),
    .clear_request (clear_request),
    .axi_phase     (axi_phase),
    .slip_plus     (slip_plus),
    .slip_minus    (slip_minus),
    .slip_half     (slip_half)
  );

  always #333 clk = ~clk;

  always_ff @(posedge clk) begin
    core_rst_n <= pin_rst_n;
  end

  function automatic logic [139:0] word_at(input int cycle, input int edges);
    if (cycle < 1 || cycle > edges) begin
      return 140'd1;
    end
    return stimulus[cycle];
  endfunction

  // drive what each stage holds before edge n
  task automatic drive(input int n, input int edges);
    logic [139:0] record;
    logic [139:0] angles;
    logic [139:0] increments;
    record     = word_at(n - RECORD_STAGE, edges);
    angles     = word_at(n - ANGLE_STAGE, edges);
    increments = word_at(n - INCREMENT_STAGE, edges);
    pin_rst_n     = word_at(n, edges) [0];
    valid         = increments[1];
    increment     = increments[138:123];
    pilot_valid   = record[2];
    pilot_tile    = record[5:3];
    pilot_lane    = record[8:6];
    pilot_ref     = record[10:9];
    pilot_symbol  = record[26:11];
    angle         = angles[122:27];
    clear_request = word_at(n - 1, edges) [139] | word_at(n - 2, edges) [139];
    axi_phase     = (n % 2 == 0) && pin_rst_n;
  endtask

  string path;
  int    edges;
  int    errors;
  int    compared;
  int    fired;
  int    held;
  bit    phase_before;
  logic [47:0] counters_before;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    stimulus[0] = '0;
    expected[0] = '1;
    $readmemh({path, "/slip_stimulus.hex"}, stimulus);
    $readmemh({path, "/slip_expected.hex"}, expected);
    edges = int'(stimulus[0]);
    if (edges < QUADRANT_STAGE + 10 || edges >= MAX_EDGES || expected[0] != 130'(edges)) begin
      $fatal(1, "vectors in %s are missing, short or unmatched (%0d edges)", path, edges);
    end
    $display("cpr_quadrant_unit_tb: %0d edges from %s", edges, path);

    errors   = 0;
    compared = 0;
    fired    = 0;
    held     = 0;
    drive(1, edges);
    for (int n = 1; n <= edges; n++) begin
      @(negedge clk);
      if (slip_fire) begin
        fired++;
      end
      phase_before    = axi_phase;
      counters_before = {slip_half, slip_minus, slip_plus};
      @(posedge clk);
      #1;
      if (expected[n][0]) begin
        compared++;
        if (lane_quadrant !== expected[n][80:1]) begin
          errors++;
          if (errors <= 10) begin
            $error("edge %0d: word %0d lane quadrants %h, expected %h",
                   n, n - (QUADRANT_STAGE - 1), lane_quadrant, expected[n][80:1]);
          end
        end
      end

      // the read copies hold at axi_clk edges and follow the counters otherwise
      if (phase_before) begin
        held++;
        if ({slip_half, slip_minus, slip_plus} !== counters_before) begin
          errors++;
          if (errors <= 10) begin
            $error("edge %0d: slip counters changed at an axi_clk edge", n);
          end
        end
      end else if (expected[n][129] && {slip_half, slip_minus, slip_plus} !== expected[n][128:81]) begin
        errors++;
        if (errors <= 10) begin
          $error("edge %0d: slip counters plus %0d minus %0d half %0d, expected %0d %0d %0d",
                 n, slip_plus, slip_minus, slip_half,
                 expected[n][96:81], expected[n][112:97], expected[n][128:113]);
        end
      end
      if (n % 1000 == 0) begin
        $display("cpr_quadrant_unit_tb: edge %0d, %0d words compared, %0d slips, %0d errors",
                 n, compared, fired, errors);
      end
      drive(n + 1, edges);
    end

    $display("cpr_quadrant_unit_tb: %0d words compared, %0d slips fired, %0d axi_clk edges held, %0d errors",
             compared, fired, held, errors);
    if (errors != 0 || compared == 0 || held == 0) begin
      $fatal(1, "cpr_quadrant_unit_tb: FAIL");
    end
    $display("cpr_quadrant_unit_tb: PASS");
    $finish;
  end

endmodule
