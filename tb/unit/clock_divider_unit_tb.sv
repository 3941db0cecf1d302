// Clock divider unit testbench
`timescale 1ps/1ps
module clock_divider_unit_tb;

  localparam int EDGES = 20000;

  // The divider starts in an unknown state and its reset arrives through two
  // registers, so axi_clk and axi_phase are judged from edge 3 on.
  localparam int FIRST_CHECKED_EDGE = 3;

  logic clk = 1'b0;
  logic rst_n;
  logic core_rst_n;
  logic clk_out;
  logic phase;
  logic axi_clk;
  logic test_mode;

  clock_divider u_clock_divider (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .clk_out (clk_out),
    .phase   (phase)
  );

  clock_mux u_clock_mux (
    .clk_func  (clk_out),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (axi_clk)
  );

  always #333 clk = ~clk;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // count the rising edges of axi_clk
  int axi_rises;

  initial begin
    axi_rises = 0;
    forever begin
      @(posedge axi_clk);
      axi_rises++;
    end
  end

  int  errors;
  int  release_edge;
  int  stop_edge;
  int  seen;
  int  low_run;
  bit  expected;
  bit  phase_before;
  bit  rst_before;
  int  rises_before;

  initial begin
    errors = 0;
    seen = 0;
    release_edge = -1;
    stop_edge = -1;
    low_run = 0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    rst_before = 1'b0;

    for (int n = 1; n <= EDGES; n++) begin
      // drive rst_n for edge n, low for at least 8 edges at a time
      if (n < 10) begin
        rst_n = 1'b0;
      end else if (!rst_n && low_run < 8) begin
        rst_n = 1'b0;
      end else begin
        rst_n = ($urandom_range(60) != 0) ? rst_n | ($urandom_range(3) == 0) : 1'b0;
      end
      low_run = rst_n ? 0 : low_run + 1;

      phase_before = phase;
      rises_before = axi_rises;
      @(posedge clk);
      #1;

      // edges of axi_clk follow from rst_n alone
      if (rst_n && !rst_before) begin
        release_edge = n;
        stop_edge = -1;
      end
      if (!rst_n && rst_before) begin
        stop_edge = n;
      end
      rst_before = rst_n;
      expected = release_edge >= 0 && n >= release_edge + 2 && (n - release_edge) % 2 == 0
                 && (stop_edge < 0 || n <= stop_edge + 1);

      if (n >= FIRST_CHECKED_EDGE && (axi_rises != rises_before) != expected) begin
        errors++;
        if (errors <= 10) begin
          $error("edge %0d: axi_clk %s, expected %s", n,
                 axi_rises != rises_before ? "rose" : "stayed", expected ? "a rise" : "none");
        end
      end
      if (n >= FIRST_CHECKED_EDGE && phase_before != expected) begin
        errors++;
        if (errors <= 10) begin
          $error("edge %0d: axi_phase was %0b in the cycle it ends", n, phase_before);
        end
      end
      seen += int'(expected);
      if (n % 5000 == 0) begin
        $display("clock_divider_unit_tb: edge %0d, %0d axi_clk edges, %0d errors", n, seen, errors);
      end
    end

    // test mode runs the AXI logic on clk
    @(negedge clk);
    test_mode = 1'b1;
    #1;
    rises_before = axi_rises;
    repeat (10) @(posedge clk);
    #1;
    if (axi_rises - rises_before != 10) begin
      errors++;
      $error("test mode gave %0d axi_clk edges in 10 core cycles", axi_rises - rises_before);
    end

    $display("clock_divider_unit_tb: %0d axi_clk edges, %0d errors", seen, errors);
    if (errors != 0 || seen < 1000) begin
      $fatal(1, "clock_divider_unit_tb: FAIL");
    end
    $display("clock_divider_unit_tb: PASS");
    $finish;
  end

endmodule
