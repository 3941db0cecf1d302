// Window and angle unit bench
module cpr_angle_unit_tb;
  import cpr_pkg::*;

  localparam int DEPTH = 8;

  logic                 clk = 1'b0;
  logic [7:0]           valid_shift;
  logic [PAIR_BITS-1:0] window_input [5];
  logic [7:0]           weight [3];
  logic [4:0][2:0]      weight_code [3];
  logic signed [23:0]   x;
  logic signed [23:0]   y;
  logic                 left;
  logic                 y_zero;
  logic [11:0]          angle;

  always #1 clk = !clk;

  // the tile holds its weights as Booth digits
  for (genvar w = 0; w < 3; w++) begin : g_weight
    cpr_booth_code #(
      .MULTIPLIER_BITS   (8),
      .MULTIPLIER_SIGNED (1'b0)
    ) u_code (
      .multiplier (weight[w]),
      .code       (weight_code[w])
    );
  end

  cpr_window u_window (
    .clk          (clk),
    .scan_en      (1'b0),
    .stage_enable (valid_shift[1:0]),
    .center       (window_input[2]),
    .west1        (window_input[1]),
    .west2        (window_input[0]),
    .east1        (window_input[3]),
    .east2        (window_input[4]),
    .cfg_weight0  (weight_code[0]),
    .cfg_weight1  (weight_code[1]),
    .cfg_weight2  (weight_code[2]),
    .x            (x),
    .y            (y),
    .left         (left),
    .y_zero       (y_zero)
  );

  cpr_cordic u_cordic (
    .clk          (clk),
    .scan_en      (1'b0),
    .stage_enable (valid_shift[7:2]),
    .x            (x),
    .y            (y),
    .left         (left),
    .y_zero       (y_zero),
    .angle        (angle)
  );

  // vectors: B(t-2) to B(t+2), each {im, re}
  logic                 valid_list [$];
  logic [PAIR_BITS-1:0] sum_list [$][5];
  logic [23:0]          weight_list [$];
  logic [11:0]          angle_list [$];

  task automatic load(input string path);
    int                   file;
    int                   fields;
    logic                 valid;
    logic [SUM_BITS-1:0]  part [10];
    logic [7:0]           weights [3];
    logic [11:0]          angle_value;
    logic [PAIR_BITS-1:0] sums [5];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", valid,
                       part[0], part[1], part[2], part[3], part[4], part[5], part[6], part[7],
                       part[8], part[9], weights[0], weights[1], weights[2], angle_value);
      if (fields == 15) begin
        for (int p = 0; p < 5; p++) begin
          sums[p] = {part[2*p+1], part[2*p]};
        end
        valid_list.push_back(valid);
        sum_list.push_back(sums);
        weight_list.push_back({weights[2], weights[1], weights[0]});
        angle_list.push_back(angle_value);
      end else if (fields > 0) begin
        $fatal(1, "bad line %0d in %s", valid_list.size() + 1, path);
      end
    end
    $fclose(file);
  endtask

  function automatic logic valid_at(input int n);
    return n >= 0 && n < valid_list.size() ? valid_list[n] : 1'b0;
  endfunction

  initial begin
    string path;
    int    count;
    int    passed;
    int    failed;
    int    n;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    load(path);
    count = valid_list.size();
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("angle bench: %0d vectors from %s", count, path);
    passed = 0;
    failed = 0;

    for (int m = 0; m < count + DEPTH; m++) begin
      @(negedge clk);

      // compare the angle that left stage 20
      n = m - DEPTH;
      if (valid_at(n)) begin
        if (angle === angle_list[n]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("MISS vector %0d: got %h, expected %h", n, angle, angle_list[n]);
          end
        end
      end

      // drive stage 13 with the window inputs and weights of one block
      for (int p = 0; p < 5; p++) begin
        window_input[p] = m < count ? sum_list[m][p] : '0;
      end
      {weight[2], weight[1], weight[0]} = m < count ? weight_list[m] : 24'h0;
      for (int s = 0; s < 8; s++) begin
        valid_shift[s] = valid_at(m - s);
      end

      if (m > 0 && m % 10000 == 0) begin
        $display("angle bench: cycle %0d, %0d passed, %0d failed", m, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("angle bench failed");
    end
    $finish;
  end

endmodule
