// Lane unit bench
module cpr_lane_unit_tb;

  localparam int DEPTH = 6;

  logic               clk = 1'b0;
  logic [5:0]         stage_enable;
  logic [15:0]        symbol;
  logic               cfg_format;
  logic [15:0]        cfg_ring_inner;
  logic [15:0]        cfg_ring_outer;
  logic [7:0]         cfg_scale_inner;
  logic [7:0]         cfg_scale_outer;
  logic signed [18:0] value_re;
  logic signed [18:0] value_im;

  always #1 clk = !clk;

  cpr_lane dut (
    .clk             (clk),
    .scan_en         (1'b0),
    .stage_enable    (stage_enable),
    .symbol          (symbol),
    .cfg_format      (cfg_format),
    .cfg_ring_inner  (cfg_ring_inner),
    .cfg_ring_outer  (cfg_ring_outer),
    .cfg_scale_inner (cfg_scale_inner),
    .cfg_scale_outer (cfg_scale_outer),
    .value_re        (value_re),
    .value_im        (value_im)
  );

  // vectors
  logic        valid_list [$];
  logic [15:0] symbol_list [$];
  logic        format_list [$];
  logic [15:0] inner_list [$];
  logic [15:0] outer_list [$];
  logic [7:0]  scale_inner_list [$];
  logic [7:0]  scale_outer_list [$];
  logic [18:0] re_list [$];
  logic [18:0] im_list [$];

  task automatic load(input string path);
    int          file;
    int          fields;
    logic        valid;
    logic [15:0] symbol_value;
    logic        format_value;
    logic [15:0] inner_value;
    logic [15:0] outer_value;
    logic [7:0]  scale_inner_value;
    logic [7:0]  scale_outer_value;
    logic [7:0]  weight0;
    logic [7:0]  weight1;
    logic [7:0]  weight2;
    logic [18:0] re_value;
    logic [18:0] im_value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", valid, symbol_value,
                       format_value, inner_value, outer_value, scale_inner_value,
                       scale_outer_value, weight0, weight1, weight2, re_value, im_value);
      if (fields == 12) begin
        valid_list.push_back(valid);
        symbol_list.push_back(symbol_value);
        format_list.push_back(format_value);
        inner_list.push_back(inner_value);
        outer_list.push_back(outer_value);
        scale_inner_list.push_back(scale_inner_value);
        scale_outer_list.push_back(scale_outer_value);
        re_list.push_back(re_value);
        im_list.push_back(im_value);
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
    int    k;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    load(path);
    count = valid_list.size();
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("lane bench: %0d vectors from %s", count, path);
    passed = 0;
    failed = 0;

    for (int m = 0; m < count + DEPTH; m++) begin
      @(negedge clk);

      // compare the word that left stage 8
      n = m - DEPTH;
      if (valid_at(n)) begin
        if (value_re === re_list[n] && value_im === im_list[n]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("MISS vector %0d symbol %h: got %h %h, expected %h %h", n, symbol_list[n],
                     value_re, value_im, re_list[n], im_list[n]);
          end
        end
      end

      // drive the stages with the configuration each one uses
      symbol = m < count ? symbol_list[m] : 16'h0;
      for (int s = 0; s < 6; s++) begin
        stage_enable[s] = valid_at(m - s);
      end
      k = m - 2 >= 0 && m - 2 < count ? m - 2 : 0;
      cfg_format = format_list[k];
      cfg_ring_inner = inner_list[k];
      cfg_ring_outer = outer_list[k];
      k = m - 4 >= 0 && m - 4 < count ? m - 4 : 0;
      cfg_scale_inner = scale_inner_list[k];
      cfg_scale_outer = scale_outer_list[k];

      if (m > 0 && m % 10000 == 0) begin
        $display("lane bench: cycle %0d, %0d passed, %0d failed", m, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("lane bench failed");
    end
    $finish;
  end

endmodule
