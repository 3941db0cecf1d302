// Eight-tile row unit bench
module cpr_row_unit_tb;
  import cpr_pkg::*;

  localparam int TABLE_STAGE = 25 + REACH;
  localparam int LAST_STAGE = 28 + REACH;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // drive
  logic                   rst_n;
  logic                   in_valid;
  logic [WORD_BITS-1:0]   in_data;
  logic [WORD_BITS-1:0]   dly_data;
  logic [2*SYMBOLS-1:0]   lane_quadrant;
  logic                   cfg_format;
  logic [15:0]            cfg_ring_inner;
  logic [15:0]            cfg_ring_outer;
  logic [7:0]             cfg_scale_inner;
  logic [7:0]             cfg_scale_outer;
  logic [7:0]             cfg_weight0;
  logic [7:0]             cfg_weight1;
  logic [7:0]             cfg_weight2;

  // row wiring
  logic [PAIR_BITS-1:0]   eb_sum1 [TILES];
  logic [PAIR_BITS-1:0]   eb_sum2 [TILES];
  logic [9:0]             eb_angle [TILES];
  logic [2*PAIR_BITS-1:0] eb_wrap [TILES];
  logic [PAIR_BITS-1:0]   wb_sum1 [TILES];
  logic [PAIR_BITS-1:0]   wb_sum2 [TILES];
  logic [2*PAIR_BITS+9:0] wb_wrap [TILES];
  logic [2*PAIR_BITS-1:0] eb_wrap_middle;
  logic [2*PAIR_BITS+9:0] wb_wrap_middle;
  logic [TILES-1:0]       out_valid;
  logic [WORD_BITS-1:0]   out_data;
  logic [11:0]            angle [TILES];
  logic [1:0]             increment [TILES];

  // middle-channel wrap registers between tiles 3 and 4
  always_ff @(posedge clk) begin
    eb_wrap_middle <= eb_wrap[3];
    wb_wrap_middle <= wb_wrap[4];
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [PAIR_BITS-1:0]   eb_sum1_in;
    logic [PAIR_BITS-1:0]   eb_sum2_in;
    logic [9:0]             eb_angle_in;
    logic [2*PAIR_BITS-1:0] eb_wrap_in;
    logic [PAIR_BITS-1:0]   wb_sum1_in;
    logic [PAIR_BITS-1:0]   wb_sum2_in;
    logic [2*PAIR_BITS+9:0] wb_wrap_in;
    logic [TILE_CHAINS-1:0] scan_out;

    // tie the row ends, register the wraps in the middle
    if (t == 0) begin : g_west_end
      assign eb_sum1_in = '0;
      assign eb_sum2_in = '0;
      assign eb_angle_in = '0;
      assign eb_wrap_in = '0;
    end else begin : g_west
      assign eb_sum1_in = eb_sum1[t-1];
      assign eb_sum2_in = eb_sum2[t-1];
      assign eb_angle_in = eb_angle[t-1];
      assign eb_wrap_in = t == 4 ? eb_wrap_middle : eb_wrap[t-1];
    end

    if (t == TILES - 1) begin : g_east_end
      assign wb_sum1_in = '0;
      assign wb_sum2_in = '0;
      assign wb_wrap_in = '0;
    end else begin : g_east
      assign wb_sum1_in = wb_sum1[t+1];
      assign wb_sum2_in = wb_sum2[t+1];
      assign wb_wrap_in = t == 3 ? wb_wrap_middle : wb_wrap[t+1];
    end

    cpr_tile u_tile (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (1'b0),
      .scan_en         (1'b0),
      .tile_index      (3'(t)),
      .in_valid        (in_valid),
      .in_data         (in_data[t*TILE_BITS +: TILE_BITS]),
      .cfg_format      (cfg_format),
      .cfg_ring_inner  (cfg_ring_inner),
      .cfg_ring_outer  (cfg_ring_outer),
      .cfg_scale_inner (cfg_scale_inner),
      .cfg_scale_outer (cfg_scale_outer),
      .cfg_weight0     (cfg_weight0),
      .cfg_weight1     (cfg_weight1),
      .cfg_weight2     (cfg_weight2),
      .dly_data        (dly_data[t*TILE_BITS +: TILE_BITS]),
      .lane_quadrant   (lane_quadrant[t*2*LANES +: 2*LANES]),
      .out_valid       (out_valid[t]),
      .out_data        (out_data[t*TILE_BITS +: TILE_BITS]),
      .angle           (angle[t]),
      .increment       (increment[t]),
      .eb_sum1_in      (eb_sum1_in),
      .eb_sum2_in      (eb_sum2_in),
      .eb_angle_in     (eb_angle_in),
      .eb_wrap_in      (eb_wrap_in),
      .wb_sum1_out     (wb_sum1[t]),
      .wb_sum2_out     (wb_sum2[t]),
      .wb_wrap_out     (wb_wrap[t]),
      .scan_in         ('0),
      .eb_sum1_out     (eb_sum1[t]),
      .eb_sum2_out     (eb_sum2[t]),
      .eb_angle_out    (eb_angle[t]),
      .eb_wrap_out     (eb_wrap[t]),
      .wb_sum1_in      (wb_sum1_in),
      .wb_sum2_in      (wb_sum2_in),
      .wb_wrap_in      (wb_wrap_in),
      .scan_out        (scan_out)
    );
  end

  // stimulus, one line a cycle
  logic                 rst_list [$];
  logic                 valid_list [$];
  logic [72:0]          config_list [$];
  logic [WORD_BITS-1:0] word_list [$];
  logic [2*SYMBOLS-1:0] quadrant_list [$];

  // expected results of valid words, by cycle
  logic [12*TILES-1:0]  angle_expected [int];
  logic [2*TILES-1:0]   increment_expected [int];
  logic [WORD_BITS-1:0] out_expected [int];

  task automatic load(input string stimulus_path, input string expected_path);
    int                   file;
    int                   fields;
    int                   cycle;
    logic                 reset_value;
    logic                 valid;
    logic                 format_value;
    logic [15:0]          inner_value;
    logic [15:0]          outer_value;
    logic [7:0]           scale_inner_value;
    logic [7:0]           scale_outer_value;
    logic [7:0]           weight0_value;
    logic [7:0]           weight1_value;
    logic [7:0]           weight2_value;
    logic [WORD_BITS-1:0] word;
    logic [2*SYMBOLS-1:0] quadrants;
    logic [11:0]          angles [TILES];
    logic [1:0]           increments [TILES];
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", reset_value, valid,
                       format_value, inner_value, outer_value, scale_inner_value,
                       scale_outer_value, weight0_value, weight1_value, weight2_value, word,
                       quadrants);
      if (fields == 12) begin
        rst_list.push_back(reset_value);
        valid_list.push_back(valid);
        config_list.push_back({format_value, inner_value, outer_value, scale_inner_value,
                               scale_outer_value, weight0_value, weight1_value, weight2_value});
        word_list.push_back(word);
        quadrant_list.push_back(quadrants);
      end else if (fields > 0) begin
        $fatal(1, "bad line %0d in %s", valid_list.size() + 1, stimulus_path);
      end
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", expected_path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle,
                       angles[0], angles[1], angles[2], angles[3], angles[4], angles[5],
                       angles[6], angles[7], increments[0], increments[1], increments[2],
                       increments[3], increments[4], increments[5], increments[6],
                       increments[7], word);
      if (fields == 18) begin
        for (int t = 0; t < TILES; t++) begin
          angle_expected[cycle][12*t +: 12] = angles[t];
          increment_expected[cycle][2*t +: 2] = increments[t];
        end
        out_expected[cycle] = word;
      end else if (fields > 0) begin
        $fatal(1, "bad line %0d in %s", angle_expected.size() + 1, expected_path);
      end
    end
    $fclose(file);
  endtask

  function automatic logic valid_at(input int n);
    return n >= 0 && n < valid_list.size() ? valid_list[n] : 1'b0;
  endfunction

  int passed;
  int failed;

  task automatic miss(input string what);
    failed++;
    if (failed <= 20) begin
      $display("MISS %s", what);
    end
  endtask

  initial begin
    string stimulus_path;
    string expected_path;
    int    count;
    int    j;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "no +stimulus= or +expected= given");
    end
    load(stimulus_path, expected_path);
    count = valid_list.size();
    if (count == 0 || out_expected.size() == 0) begin
      $fatal(1, "%0d cycles and %0d expected words", count, out_expected.size());
    end
    $display("row bench: %0d cycles and %0d valid words", count, out_expected.size());
    passed = 0;
    failed = 0;

    for (int m = 0; m < count + LAST_STAGE; m++) begin
      @(negedge clk);

      // angles leave stage 20
      j = m - 19;
      if (valid_at(j)) begin
        for (int t = 0; t < TILES; t++) begin
          if (angle[t] === angle_expected[j][12*t +: 12]) begin
            passed++;
          end else begin
            miss($sformatf("angle of word %0d tile %0d: got %h, expected %h", j, t, angle[t],
                           angle_expected[j][12*t +: 12]));
          end
        end
      end

      // increments leave stage 22
      j = m - 21;
      if (valid_at(j)) begin
        for (int t = 0; t < TILES; t++) begin
          if (increment[t] === increment_expected[j][2*t +: 2]) begin
            passed++;
          end else begin
            miss($sformatf("increment of word %0d tile %0d: got %0d, expected %0d", j, t,
                           increment[t], increment_expected[j][2*t +: 2]));
          end
        end
      end

      // symbols leave the last tile stage, zero between words
      j = m - (LAST_STAGE - 1);
      if (m >= 12) begin
        if (valid_at(j)) begin
          if (out_valid === {TILES{1'b1}} && out_data === out_expected[j]) begin
            passed++;
          end else begin
            miss($sformatf("output of word %0d: valid %b, data %h, expected %h", j, out_valid,
                           out_data, out_expected[j]));
          end
        end else if (out_valid !== '0 || out_data !== '0) begin
          miss($sformatf("output in cycle %0d without a word: valid %b", m, out_valid));
        end
      end

      // drive the tile inputs; the symbols return from the delay line at stage 24 + REACH
      rst_n = m < count ? rst_list[m] : 1'b1;
      in_valid = valid_at(m);
      in_data = m < count ? word_list[m] : '0;
      {cfg_format, cfg_ring_inner, cfg_ring_outer, cfg_scale_inner, cfg_scale_outer,
       cfg_weight0, cfg_weight1, cfg_weight2} = config_list[m < count ? m : count - 1];
      j = m - (TABLE_STAGE - 2);
      dly_data = j >= 0 && j < count ? word_list[j] : '0;
      j = m - (LAST_STAGE - 3);
      lane_quadrant = j >= 0 && j < count ? quadrant_list[j] : '0;

      if (m > 0 && m % 1000 == 0) begin
        $display("row bench: cycle %0d, %0d passed, %0d failed", m, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("row bench failed");
    end
    $finish;
  end

endmodule
