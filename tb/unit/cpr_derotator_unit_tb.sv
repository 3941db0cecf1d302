// Sine table and derotator unit bench
module cpr_derotator_unit_tb;

  localparam int DEPTH = 3;

  logic               clk = 1'b0;
  logic [2:0]         stage_enable;
  logic [15:0]        symbol;
  logic [9:0]         f;
  logic signed [11:0] c;
  logic signed [11:0] sn;
  logic [1:0]         quadrant;
  logic [15:0]        result;

  always #1 clk = !clk;

  cpr_sine_table u_sine_table (
    .f  (f),
    .c  (c),
    .sn (sn)
  );

  cpr_derotator dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .stage_enable (stage_enable),
    .symbol       (symbol),
    .c            (c),
    .sn           (sn),
    .quadrant     (quadrant),
    .result       (result)
  );

  // vectors
  logic        valid_list [$];
  logic [15:0] symbol_list [$];
  logic [9:0]  f_list [$];
  logic [1:0]  quadrant_list [$];
  logic [15:0] result_list [$];
  logic [23:0] table_list [$];

  task automatic load(input string path, input string table_path);
    int          file;
    int          fields;
    logic        valid;
    logic [15:0] symbol_value;
    logic [9:0]  f_value;
    logic [1:0]  quadrant_value;
    logic [15:0] result_value;
    logic [11:0] c_value;
    logic [11:0] sn_value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", valid, symbol_value, f_value, quadrant_value,
                       result_value);
      if (fields == 5) begin
        valid_list.push_back(valid);
        symbol_list.push_back(symbol_value);
        f_list.push_back(f_value);
        quadrant_list.push_back(quadrant_value);
        result_list.push_back(result_value);
      end else if (fields > 0) begin
        $fatal(1, "bad line %0d in %s", valid_list.size() + 1, path);
      end
    end
    $fclose(file);
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", table_path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h\n", c_value, sn_value);
      if (fields == 2) begin
        table_list.push_back({c_value, sn_value});
      end else if (fields > 0) begin
        $fatal(1, "bad line %0d in %s", table_list.size() + 1, table_path);
      end
    end
    $fclose(file);
  endtask

  function automatic logic valid_at(input int n);
    return n >= 0 && n < valid_list.size() ? valid_list[n] : 1'b0;
  endfunction

  initial begin
    string path;
    string table_path;
    int    count;
    int    passed;
    int    failed;
    int    n;
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("table=%s", table_path)) begin
      $fatal(1, "no +vectors= or +table= given");
    end
    load(path, table_path);
    count = valid_list.size();
    if (count == 0 || table_list.size() != 1024) begin
      $fatal(1, "%0d vectors and %0d table entries, expected some and 1024", count, table_list.size());
    end
    $display("derotator bench: %0d vectors from %s", count, path);
    passed = 0;
    failed = 0;

    // check the table at every fine phase
    stage_enable = '0;
    symbol = '0;
    quadrant = '0;
    for (int k = 0; k < 1024; k++) begin
      f = 10'(k);
      #1;
      if ({c, sn} === table_list[k]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("MISS table f %0d: got %h %h, expected %h", k, c, sn, table_list[k]);
        end
      end
    end
    $display("derotator bench: table done, %0d passed, %0d failed", passed, failed);

    for (int m = 0; m < count + DEPTH; m++) begin
      @(negedge clk);

      // compare the symbol that left the last stage
      n = m - DEPTH;
      if (valid_at(n)) begin
        if (result === result_list[n]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("MISS vector %0d symbol %h f %h q %0d: got %h, expected %h", n, symbol_list[n],
                     f_list[n], quadrant_list[n], result, result_list[n]);
          end
        end
      end

      // drive the first stage and the lane quadrant one cycle behind
      symbol = m < count ? symbol_list[m] : 16'h0;
      f = m < count ? f_list[m] : 10'h0;
      quadrant = m >= 1 && m - 1 < count ? quadrant_list[m-1] : 2'd0;
      for (int s = 0; s < 3; s++) begin
        stage_enable[s] = valid_at(m - s);
      end

      if (m > 0 && m % 10000 == 0) begin
        $display("derotator bench: cycle %0d, %0d passed, %0d failed", m, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("derotator bench failed");
    end
    $finish;
  end

endmodule
