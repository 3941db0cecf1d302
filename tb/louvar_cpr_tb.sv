// Louvar-CPR top-level testbench
module louvar_cpr_tb;
  import cpr_pkg::*;

  // figures from the specification
  localparam int REACH_SPEC = 63 / (8 * LANES) + 1 + 2;
  localparam int LATENCY_SPEC = 29 + REACH_SPEC;
  localparam logic [7:0] REVISION_SPEC = 8'h01;
  localparam logic [31:0] INFO_SPEC = {REVISION_SPEC, 8'(REACH_SPEC), 8'(LATENCY_SPEC), 8'(LANES)};

  // registers
  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_FORMAT = 8'h04;
  localparam logic [7:0] ADDRESS_RING = 8'h08;
  localparam logic [7:0] ADDRESS_SCALE = 8'h0C;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h10;
  localparam logic [7:0] ADDRESS_SLIP_PLUS = 8'h14;
  localparam logic [7:0] ADDRESS_SLIP_MINUS = 8'h18;
  localparam logic [7:0] ADDRESS_SLIP_HALF = 8'h1C;
  localparam logic [7:0] ADDRESS_SLIP_CLEAR = 8'h20;
  localparam logic [31:0] RESET_FORMAT = 32'h0000_0000;
  localparam logic [31:0] RESET_RING = 32'h3800_1800;
  localparam logic [31:0] RESET_SCALE = 32'h0000_0280;
  localparam logic [31:0] RESET_WEIGHT = 32'h0040_4040;
  localparam logic [31:0] USED_FORMAT = 32'h0000_0001;
  localparam logic [31:0] USED_RING = 32'hFFFF_FFFF;
  localparam logic [31:0] USED_SCALE = 32'h0000_FFFF;
  localparam logic [31:0] USED_WEIGHT = 32'h00FF_FFFF;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // case files
  localparam int STIMULUS_BITS = 12 + WORD_BITS;
  localparam int EXPECT_BITS = 4 + WORD_BITS;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_WRITES = 256;
  localparam int MAX_SLIPS = 256;
  localparam int MAX_EDGES = 16384;
  localparam int MAX_OPERATIONS = 2048;
  localparam int NONE = -1;

  // clock and ports
  real  period_ns = 0.6667;
  logic clk = 0;
  logic rst_n = 0;
  logic sym_in_valid = 0;
  logic [WORD_BITS-1:0] sym_in_data = '0;
  logic sym_in_pilot_valid = 0;
  logic [5:0] sym_in_pilot_pos = '0;
  logic [1:0] sym_in_pilot_ref = '0;
  logic sym_out_valid;
  logic [WORD_BITS-1:0] sym_out_data;
  logic s_axi_aresetn = 0;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_phase;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  louvar_cpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_in_valid(sym_in_valid),
    .sym_in_data(sym_in_data),
    .sym_in_pilot_valid(sym_in_pilot_valid),
    .sym_in_pilot_pos(sym_in_pilot_pos),
    .sym_in_pilot_ref(sym_in_pilot_ref),
    .sym_out_valid(sym_out_valid),
    .sym_out_data(sym_out_data),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_phase(axi_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cpr_axi_master #(
    .OPERATIONS(MAX_OPERATIONS)
  ) u_axi (
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  // run selection
  string test_name = "";
  string cases = "tests/cases";
  bit x_check = 0;
  bit verbose = 0;
  bit is_workload = 0;
  bit is_axi = 0;
  bit is_reset_run = 0;

  // Case data. Each array is one bit wider than its lines and filled with
  // that bit set, so that a missing, short or long file shows.
  logic [32:0] sizes [4];
  logic [STIMULUS_BITS:0] stimulus [MAX_CYCLES];
  logic [EXPECT_BITS:0] expected [MAX_CYCLES];
  logic [72:0] config_lines [MAX_WRITES];
  logic [40:0] slip_lines [MAX_SLIPS];
  logic [16:0] counter_lines [3];
  int stimulus_cycles = 0;
  int expect_cycles = 0;
  int write_count = 0;
  int slip_count = 0;
  int slip_edge [MAX_SLIPS];
  int slip_counter [MAX_SLIPS];
  int stream_end = 0;

  // axi_clk edges planned from rst_n
  bit planned_axi [MAX_EDGES];
  int next_axi [MAX_EDGES];
  int previous_axi [MAX_EDGES];
  bit read_busy [MAX_EDGES];
  bit write_busy [MAX_EDGES];
  int plan_limit = 0;

  // planned operations, posted in order of their raise edge
  localparam int MAX_PLANNED = 512;
  int planned = 0;
  bit planned_write [MAX_PLANNED];
  logic [7:0] planned_address [MAX_PLANNED];
  logic [31:0] planned_data [MAX_PLANNED];
  int planned_raise [MAX_PLANNED];
  int planned_handshake [MAX_PLANNED];
  string planned_label [MAX_PLANNED];
  int own_clears = 0;

  // register and counter model, value after each edge
  logic [31:0] model_format [MAX_EDGES];
  logic [31:0] model_ring [MAX_EDGES];
  logic [31:0] model_scale [MAX_EDGES];
  logic [31:0] model_weight [MAX_EDGES];
  bit model_known [MAX_EDGES];
  logic [15:0] model_slips [3][MAX_EDGES];
  int clear_edge = NONE;
  int slip_cursor = 0;
  int checked_operations = 0;
  bit operation_checked [MAX_OPERATIONS];

  // engine state
  int cycle = 0;
  logic tail_rst_n = 1;
  logic tail_aresetn = 1;
  int tail_aresetn_rise = NONE;
  int errors = 0;
  int cycles_printed = 0;
  int valid_mismatches = 0;
  int word_mismatches = 0;
  int watchdog_cycles = 30000;
  bit finished = 0;

  // axi_clk series followed online
  int series_release = NONE;
  int series_stop = NONE;
  logic series_previous = 1;
  int first_core_reset = NONE;
  bit phase_trusted = 0;
  int phase_checked = 0;

  // reset monitors
  bit slave_reset_held = 0;
  bit axi_reset_seen = 0;
  bit core_reset_driven = 0;
  bit axi_reset_driven = 0;
  bit x_armed = 0;
  int x_checked = 0;
  int x_unknown = 0;

  // figures
  int first_input = NONE;
  int first_output = NONE;
  int last_output = NONE;
  int output_words = 0;
  int lanes_figure = NONE;

  // Register file reads. The plan's pipeline (Louvar-CPR plan, Pipeline)
  // states that a register file is read only at edge k + 27 of a word
  // accepted at edge k: its read enable is that word's valid bit, cleared
  // with every valid bit in flight by a core reset. The bench works out
  // from its own ports, for each coming edge, whether a read is allowed and
  // whether one is required, and hands that to the register file's
  // simulation model through the package fakeregfile_64x64_reads. Every
  // copy of the model, in the RTL and in the netlists alike, asserts its
  // read enable against it at each falling edge of its read clock, when
  // the enable holds the level that the next rising edge takes, and counts
  // its checks there. The bench names nothing inside the design.
  // History, shifted at each rising edge of clk: bit i is edge m - 1 - i
  // during the cycle that ends with edge m.
  localparam int READ_EDGE = 27;
  logic [READ_EDGE-1:0] accepted_history = '0;
  logic [READ_EDGE-1:0] reset_history = '0;
  bit reset_edge_seen = 0;

  // A read at edge m needs a word accepted at edge m - 27, and such a word
  // must be read unless a reset edge came between (edges m - 26 to m - 1).
  // The rule is armed from the second edge after the first reset edge, by
  // which every valid bit has been cleared.
  always @(posedge clk) begin
    logic [READ_EDGE-1:0] accepted;
    logic [READ_EDGE-1:0] resets;
    accepted = {accepted_history[READ_EDGE-2:0], sym_in_valid === 1'b1 && rst_n === 1'b1};
    resets = {reset_history[READ_EDGE-2:0], rst_n !== 1'b1};
    accepted_history <= accepted;
    reset_history <= resets;
    reset_edge_seen <= reset_edge_seen || rst_n !== 1'b1;
    fakeregfile_64x64_reads::armed <= reset_edge_seen;
    fakeregfile_64x64_reads::allowed <= accepted[READ_EDGE-1];
    fakeregfile_64x64_reads::required <= accepted[READ_EDGE-1] && resets[READ_EDGE-2:0] == '0;
  end

  // clock, with the period from +period_ns
  initial begin
    realtime high_time;
    realtime low_time;
    int edges;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    high_time = real'(int'(period_ns * 500.0)) / 1000.0;
    low_time = period_ns - high_time;
    edges = 0;
    forever begin
      #(low_time);
      clk = 1;
      edges++;
      if (edges > watchdog_cycles && !finished) begin
        $display("%s: watchdog: no verdict after %0d cycles", test_name, edges);
        errors++;
        finish_run();
      end
      #(high_time);
      clk = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("%s: cycle %0d: %s", test_name, cycle, text);
  endfunction

  // stimulus fields
  function automatic logic stimulus_aresetn(int k);
    if (k >= 1 && k <= stimulus_cycles)
      return stimulus[k - 1][STIMULUS_BITS - 1];
    if (tail_aresetn_rise != NONE && k >= tail_aresetn_rise)
      return 1'b1;
    return tail_aresetn;
  endfunction

  function automatic logic stimulus_rst_n(int k);
    if (k >= 1 && k <= stimulus_cycles)
      return stimulus[k - 1][STIMULUS_BITS - 2];
    return tail_rst_n;
  endfunction

  function automatic string signed_pair(logic [15:0] symbol);
    return $sformatf("(%0d, %0d)", $signed(symbol[15:8]), $signed(symbol[7:0]));
  endfunction

  // read the case files of the run
  task automatic load_cases();
    string folder;
    folder = {cases, "/", test_name, "/"};

    foreach (sizes[i])
      sizes[i] = '1;
    $readmemh({folder, "sizes.hex"}, sizes);
    if (sizes[3][32] !== 1'b0) begin
      fail({"cannot read ", folder, "sizes.hex"});
      return;
    end
    stimulus_cycles = sizes[0];
    expect_cycles = sizes[1];
    write_count = sizes[2];
    slip_count = sizes[3];
    if (stimulus_cycles < 1 || stimulus_cycles >= MAX_CYCLES || expect_cycles < 1 || expect_cycles >= MAX_CYCLES
        || write_count >= MAX_WRITES || slip_count >= MAX_SLIPS) begin
      fail($sformatf("sizes out of range: %0d stimulus, %0d expected, %0d writes, %0d slips",
                     stimulus_cycles, expect_cycles, write_count, slip_count));
      stimulus_cycles = 0;
      return;
    end

    foreach (stimulus[i])
      stimulus[i] = '1;
    $readmemh({folder, "stim.hex"}, stimulus);
    if (stimulus[stimulus_cycles - 1][STIMULUS_BITS] !== 1'b0 || stimulus[stimulus_cycles][STIMULUS_BITS] !== 1'b1)
      fail($sformatf("stim.hex does not hold %0d lines", stimulus_cycles));

    foreach (expected[i])
      expected[i] = '1;
    $readmemh({folder, "expect.hex"}, expected);
    if (expected[expect_cycles - 1][EXPECT_BITS] !== 1'b0 || expected[expect_cycles][EXPECT_BITS] !== 1'b1)
      fail($sformatf("expect.hex does not hold %0d lines", expect_cycles));

    if (write_count > 0) begin
      foreach (config_lines[i])
        config_lines[i] = '1;
      $readmemh({folder, "config.hex"}, config_lines);
      if (config_lines[write_count - 1][72] !== 1'b0 || config_lines[write_count][72] !== 1'b1)
        fail($sformatf("config.hex does not hold %0d lines", write_count));
    end

    if (slip_count > 0) begin
      foreach (slip_lines[i])
        slip_lines[i] = '1;
      $readmemh({folder, "slips.hex"}, slip_lines);
      if (slip_lines[slip_count - 1][40] !== 1'b0 || slip_lines[slip_count][40] !== 1'b1)
        fail($sformatf("slips.hex does not hold %0d lines", slip_count));
    end
    for (int i = 0; i < slip_count; i++) begin
      slip_edge[i] = slip_lines[i][39:8];
      case (slip_lines[i][1:0])
        2'd1: slip_counter[i] = 0;
        2'd3: slip_counter[i] = 1;
        2'd2: slip_counter[i] = 2;
        default: begin
          slip_counter[i] = 0;
          fail($sformatf("slip %0d has error 0", i));
        end
      endcase
      if (i > 0 && slip_edge[i] < slip_edge[i - 1])
        fail("slips.hex is not in edge order");
    end

    foreach (counter_lines[i])
      counter_lines[i] = '1;
    $readmemh({folder, "counters.hex"}, counter_lines);
    if (counter_lines[2][16] !== 1'b0)
      fail({"cannot read ", folder, "counters.hex"});

    $display("%s: %0d stimulus cycles, %0d expected cycles, %0d configuration writes, %0d slips",
             test_name, stimulus_cycles, expect_cycles, write_count, slip_count);
  endtask

  // axi_clk edges from rst_n, one edge at a time
  function automatic bit series_step(logic rst_level, int n, inout int release_edge, inout int stop_edge,
                                     inout logic previous);
    bit edge_is_axi;
    if (rst_level && !previous) begin
      release_edge = n;
      stop_edge = NONE;
    end
    if (!rst_level && previous)
      stop_edge = n;
    edge_is_axi = release_edge != NONE && n >= release_edge + 2 && (n - release_edge) % 2 == 0
                  && (stop_edge == NONE || n <= stop_edge + 1);
    previous = rst_level;
    return edge_is_axi;
  endfunction

  function automatic void plan_series();
    int release_edge;
    int stop_edge;
    logic previous;
    int last;
    release_edge = NONE;
    stop_edge = NONE;
    previous = 1;
    plan_limit = stream_end;
    for (int n = 0; n < MAX_EDGES; n++) begin
      planned_axi[n] = 0;
      read_busy[n] = 0;
      write_busy[n] = 0;
    end
    for (int n = 1; n <= plan_limit; n++)
      planned_axi[n] = series_step(stimulus_rst_n(n), n, release_edge, stop_edge, previous);
    last = NONE;
    for (int n = 0; n <= plan_limit; n++) begin
      previous_axi[n] = last;
      if (planned_axi[n])
        last = n;
    end
    last = NONE;
    for (int n = plan_limit; n >= 0; n--) begin
      next_axi[n] = last;
      if (planned_axi[n])
        last = n;
    end
  endfunction

  function automatic int step_axi(int edge_number, int steps);
    int at;
    at = edge_number;
    for (int i = 0; i < steps && at != NONE; i++)
      at = next_axi[at];
    for (int i = 0; i > steps && at != NONE; i--)
      at = previous_axi[at];
    return at;
  endfunction

  // Find where a transfer with this handshake edge must be offered. It
  // rises after the axi_clk edge two before the handshake and holds the
  // channel until its response, with s_axi_aresetn high all along.
  function automatic int offer_edge(bit write, int handshake);
    int raise;
    int response;
    if (handshake < 1 || handshake > plan_limit || !planned_axi[handshake])
      return NONE;
    raise = step_axi(handshake, -2);
    response = step_axi(handshake, 1);
    if (raise == NONE || response == NONE)
      return NONE;
    for (int c = raise + 1; c <= response; c++) begin
      if (stimulus_aresetn(c) !== 1'b1)
        return NONE;
      if (write ? write_busy[c] : read_busy[c])
        return NONE;
    end
    return raise;
  endfunction

  function automatic bit plan(bit write, logic [7:0] address, logic [31:0] data, int handshake, string label);
    int raise;
    int response;
    raise = offer_edge(write, handshake);
    if (raise == NONE || planned >= MAX_PLANNED)
      return 0;
    response = step_axi(handshake, 1);
    for (int c = raise + 1; c <= response; c++)
      if (write)
        write_busy[c] = 1;
      else
        read_busy[c] = 1;
    planned_write[planned] = write;
    planned_address[planned] = address;
    planned_data[planned] = data;
    planned_raise[planned] = raise;
    planned_handshake[planned] = handshake;
    planned_label[planned] = label;
    planned++;
    return 1;
  endfunction

  // Plan a read at the first free axi_clk edge from the target on, up to tries edges later.
  function automatic int plan_read(logic [7:0] address, int target, int tries, bit needed, string label);
    int at;
    at = target;
    for (int i = 0; i <= tries && at != NONE; i++) begin
      if (plan(0, address, 0, at, label))
        return at;
      at = step_axi(at, 1);
    end
    if (needed)
      fail($sformatf("read '%s' finds no free axi_clk edge from edge %0d", label, target));
    return NONE;
  endfunction

  function automatic logic [1:0] response_of(logic [7:0] address);
    case (address)
      ADDRESS_INFO, ADDRESS_FORMAT, ADDRESS_RING, ADDRESS_SCALE, ADDRESS_WEIGHT,
      ADDRESS_SLIP_PLUS, ADDRESS_SLIP_MINUS, ADDRESS_SLIP_HALF, ADDRESS_SLIP_CLEAR: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  function automatic logic [7:0] counter_address(int index);
    return ADDRESS_SLIP_PLUS + 8'(4 * index);
  endfunction

  task automatic plan_operations();
    int handshake;
    bit found;
    plan_series();

    // configuration writes at their handshake edges
    for (int i = 0; i < write_count; i++) begin
      handshake = config_lines[i][71:40];
      if (!plan(1, config_lines[i][39:32], config_lines[i][31:0], handshake,
                $sformatf("configuration %0d", i)))
        fail($sformatf("configuration write %0d (0x%02h at edge %0d) cannot be offered so that its handshake is at that edge",
                       i, config_lines[i][39:32], handshake));
    end

    // A SLIP_CLEAR at the edge before a count must leave that counter at 1.
    if (is_axi) begin
      found = 0;
      for (int i = 0; i < write_count; i++)
        for (int j = 0; j < slip_count; j++)
          if (config_lines[i][39:32] == ADDRESS_SLIP_CLEAR && config_lines[i][0] && config_lines[i][71:40] == slip_edge[j] - 1) begin
            found = 1;
            void'(plan_read(counter_address(slip_counter[j]), step_axi(slip_edge[j] - 1, 2), 6, 1,
                            $sformatf("counter after clear at slip %0d", j)));
          end
      for (int i = 0; i < slip_count && !found; i++) begin
        handshake = slip_edge[i] - 1;
        if (handshake >= 1 && handshake <= plan_limit && planned_axi[handshake]
            && plan(1, ADDRESS_SLIP_CLEAR, 32'h1, handshake, $sformatf("clear before slip %0d", i))) begin
          found = 1;
          own_clears++;
          void'(plan_read(counter_address(slip_counter[i]), step_axi(handshake, 2), 6, 1,
                          $sformatf("counter after clear at slip %0d", i)));
        end
      end
      if (!found)
        fail("no slip is counted right after a free axi_clk edge, so no SLIP_CLEAR meets a count");
    end

    // a read of a counter while it counts
    if (is_axi) begin
      found = 0;
      for (int i = 0; i < slip_count; i++)
        if (slip_edge[i] <= plan_limit && planned_axi[slip_edge[i]]
            && plan_read(counter_address(slip_counter[i]), slip_edge[i], 0, 0, $sformatf("counter at slip %0d", i)) != NONE) begin
          found = 1;
          void'(plan_read(counter_address(slip_counter[i]), step_axi(slip_edge[i], 1), 6, 0,
                          $sformatf("counter after slip %0d", i)));
        end
      if (!found)
        fail("no slip is counted at a free axi_clk edge, so no counter read meets a count");
    end

    plan_reads(1);
    plan_reads(0);
    post_planned();
  endtask

  // Plan the reads that this run needs, then those that fit around them.
  task automatic plan_reads(bit needed);
    int handshake;
    int target;
    int at;
    int count_edge;
    logic [7:0] address;

    // an access in the first axi_clk cycle after each reset
    if (needed == is_reset_run)
      for (int n = 2; n <= stimulus_cycles; n++) begin
        at = step_axi(n + 2, -1);
        if (stimulus_rst_n(n) && !stimulus_rst_n(n - 1) && at != NONE && stimulus_aresetn(n) && stimulus_aresetn(at + 1))
          void'(plan_read(ADDRESS_SLIP_PLUS, step_axi(at, 2), 0, needed,
                          $sformatf("first access after the core reset released at edge %0d", n)));
        if (planned_axi[n] && !stimulus_aresetn(n) && step_axi(n, 1) != NONE && stimulus_aresetn(step_axi(n, 1))) begin
          at = n;
          while (at != NONE && stimulus_aresetn(at + 1) !== 1'b1)
            at = step_axi(at, 1);
          if (at != NONE)
            void'(plan_read(ADDRESS_RING, step_axi(at, 2), 0, needed,
                            $sformatf("first access after the AXI reset ending at edge %0d", n)));
        end
      end

    // a read and a write of one register at the same handshake edge
    if (needed == is_axi)
      for (int i = 0; i < write_count; i++) begin
        handshake = config_lines[i][71:40];
        address = config_lines[i][39:32];
        if (address != ADDRESS_SLIP_CLEAR)
          void'(plan_read(address, handshake, 0, needed, $sformatf("old value at configuration %0d", i)));
      end
    if (needed)
      return;

    // the new value after each write
    for (int i = 0; i < write_count; i++) begin
      handshake = config_lines[i][71:40];
      address = config_lines[i][39:32];
      if (address != ADDRESS_SLIP_CLEAR)
        void'(plan_read(address, step_axi(handshake, 1), 8, 0, $sformatf("new value at configuration %0d", i)));
    end

    // each counter just before and just after its count
    for (int i = 0; i < slip_count; i++) begin
      count_edge = slip_edge[i];
      if (count_edge > plan_limit)
        continue;
      target = planned_axi[count_edge] ? count_edge : previous_axi[count_edge];
      if (target != NONE)
        void'(plan_read(counter_address(slip_counter[i]), target, 0, 0, $sformatf("before slip %0d", i)));
      if (next_axi[count_edge] != NONE)
        void'(plan_read(counter_address(slip_counter[i]), next_axi[count_edge], 6, 0, $sformatf("after slip %0d", i)));
    end
  endtask

  function automatic void post_planned();
    int order [MAX_PLANNED];
    int swap;
    int reads;
    for (int i = 0; i < planned; i++)
      order[i] = i;
    for (int i = 1; i < planned; i++)
      for (int j = i; j > 0 && planned_raise[order[j - 1]] > planned_raise[order[j]]; j--) begin
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    reads = 0;
    for (int i = 0; i < planned; i++) begin
      void'(u_axi.post(planned_write[order[i]], planned_address[order[i]], planned_data[order[i]], 4'hF,
                       response_of(planned_address[order[i]]), planned_raise[order[i]],
                       planned_handshake[order[i]], planned_label[order[i]]));
      reads += !planned_write[order[i]];
      if (verbose)
        $display("%s: %s 0x%02h offered after edge %0d, handshake at edge %0d: %s", test_name,
                 planned_write[order[i]] ? "write" : "read", planned_address[order[i]], planned_raise[order[i]],
                 planned_handshake[order[i]], planned_label[order[i]]);
    end
    $display("%s: %0d writes and %0d reads planned at exact handshake edges", test_name, planned - reads, reads);
  endfunction

  // Compare the counters that the case files imply with counters.hex.
  function automatic void check_counter_file();
    logic [15:0] counts [3];
    int clear_at;
    int cursor;
    for (int i = 0; i < 3; i++)
      counts[i] = 0;
    clear_at = NONE;
    cursor = 0;
    for (int n = 1; n <= stream_end; n++) begin
      if (!stimulus_rst_n(n)) begin
        for (int i = 0; i < 3; i++)
          counts[i] = 0;
        clear_at = NONE;
      end else if (clear_at == n) begin
        for (int i = 0; i < 3; i++)
          counts[i] = 0;
        clear_at = NONE;
      end
      while (cursor < slip_count && slip_edge[cursor] == n) begin
        if (stimulus_rst_n(n))
          counts[slip_counter[cursor]]++;
        cursor++;
      end
      for (int i = 0; i < write_count; i++)
        if (config_lines[i][71:40] == n && config_lines[i][39:32] == ADDRESS_SLIP_CLEAR && config_lines[i][0])
          clear_at = n + 1;
    end
    for (int i = 0; i < 3; i++)
      if (counts[i] !== counter_lines[i][15:0])
        fail($sformatf("counters.hex gives %0d for counter %0d, slips.hex and config.hex give %0d",
                       counter_lines[i], i, counts[i]));
  endfunction

  // the model's view of a register just before an edge
  function automatic logic [31:0] model_read(logic [7:0] address, int edge_number, output bit known);
    int earlier;
    earlier = edge_number - 1;
    known = 1;
    case (address)
      ADDRESS_INFO: return INFO_SPEC;
      ADDRESS_FORMAT: begin known = model_known[earlier]; return model_format[earlier]; end
      ADDRESS_RING: begin known = model_known[earlier]; return model_ring[earlier]; end
      ADDRESS_SCALE: begin known = model_known[earlier]; return model_scale[earlier]; end
      ADDRESS_WEIGHT: begin known = model_known[earlier]; return model_weight[earlier]; end
      ADDRESS_SLIP_PLUS: return {16'd0, model_slips[0][earlier]};
      ADDRESS_SLIP_MINUS: return {16'd0, model_slips[1][earlier]};
      ADDRESS_SLIP_HALF: return {16'd0, model_slips[2][earlier]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] used);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8 * b +: 8] = {8{strobe[b]}};
    return ((old & ~mask) | (data & mask)) & used;
  endfunction

  // advance the model over edge n
  function automatic void model_step(int n, logic phase, logic rst_level, logic aresetn_level);
    int index;
    logic [31:0] data;
    logic [3:0] strobe;
    model_format[n] = model_format[n - 1];
    model_ring[n] = model_ring[n - 1];
    model_scale[n] = model_scale[n - 1];
    model_weight[n] = model_weight[n - 1];
    model_known[n] = model_known[n - 1];
    for (int i = 0; i < 3; i++)
      model_slips[i][n] = model_slips[i][n - 1];

    // AXI registers
    if (phase === 1'b1 && aresetn_level !== 1'b1) begin
      model_format[n] = RESET_FORMAT;
      model_ring[n] = RESET_RING;
      model_scale[n] = RESET_SCALE;
      model_weight[n] = RESET_WEIGHT;
      model_known[n] = 1;
    end else if (u_axi.write_now) begin
      index = u_axi.write_now_operation;
      data = u_axi.data[index];
      strobe = u_axi.strobe[index];
      case (u_axi.address[index])
        ADDRESS_FORMAT: model_format[n] = merge(model_format[n], data, strobe, USED_FORMAT);
        ADDRESS_RING: model_ring[n] = merge(model_ring[n], data, strobe, USED_RING);
        ADDRESS_SCALE: model_scale[n] = merge(model_scale[n], data, strobe, USED_SCALE);
        ADDRESS_WEIGHT: model_weight[n] = merge(model_weight[n], data, strobe, USED_WEIGHT);
        ADDRESS_SLIP_CLEAR: if (strobe[0] && data[0]) clear_edge = n + 1;
        default: ;
      endcase
    end

    // slip counters
    if (rst_level !== 1'b1) begin
      for (int i = 0; i < 3; i++)
        model_slips[i][n] = 0;
      clear_edge = NONE;
    end else if (clear_edge == n) begin
      for (int i = 0; i < 3; i++)
        model_slips[i][n] = 0;
      clear_edge = NONE;
    end
    while (slip_cursor < slip_count && slip_edge[slip_cursor] <= n) begin
      if (slip_edge[slip_cursor] == n && rst_level === 1'b1)
        model_slips[slip_counter[slip_cursor]][n]++;
      slip_cursor++;
    end
  endfunction

  // check each finished read against the model
  function automatic void check_operations();
    bit known;
    logic [31:0] value;
    for (int i = checked_operations; i < u_axi.count; i++) begin
      if (operation_checked[i] || !u_axi.done(i))
        continue;
      operation_checked[i] = 1;
      if (u_axi.is_write[i] || u_axi.aborted[i])
        continue;
      value = model_read(u_axi.address[i], u_axi.handshake_at[i], known);
      if (!known)
        fail($sformatf("read '%s' comes before the first AXI reset", u_axi.label[i]));
      else if (u_axi.read_data[i] !== value)
        fail($sformatf("read '%s' of 0x%02h at edge %0d returned 0x%08h, expected 0x%08h",
                       u_axi.label[i], u_axi.address[i], u_axi.handshake_at[i], u_axi.read_data[i], value));
    end
    while (checked_operations < u_axi.count && operation_checked[checked_operations])
      checked_operations++;
  endfunction

  // outputs seen in cycle k
  function automatic void check_outputs(int k);
    logic [EXPECT_BITS:0] line;
    logic care;
    logic valid;
    logic [WORD_BITS-1:0] data;
    int wrong;
    int shown;

    // unknowns on control outputs once both resets have been applied
    if (x_check && x_armed) begin
      x_checked++;
      if ($isunknown({sym_out_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                      s_axi_bresp, s_axi_rresp})) begin
        x_unknown++;
        fail($sformatf("unknown control output: sym_out_valid %b axi_phase %b awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b",
                       sym_out_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                       s_axi_bresp, s_axi_rresp));
      end
    end

    // slave quiet while its reset holds
    if (slave_reset_held && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI slave output high during its reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));

    // expected word, or an idle output once the stream has drained
    care = 0;
    valid = 0;
    data = '0;
    if (k <= expect_cycles) begin
      line = expected[k - 1];
      care = line[EXPECT_BITS - 1];
      valid = line[EXPECT_BITS - 2];
      data = line[WORD_BITS-1:0];
    end else if (k > stimulus_cycles + LATENCY_SPEC) begin
      care = 1;
    end
    if (!care)
      return;

    // throughput and latency, over compared cycles alone
    if (sym_out_valid === 1'b1) begin
      output_words++;
      if (first_output == NONE)
        first_output = k;
      last_output = k;
    end

    if (sym_out_valid !== valid) begin
      errors++;
      valid_mismatches++;
      if (++cycles_printed <= 20)
        $display("%s: cycle %0d: sym_out_valid %b, expected %b", test_name, k, sym_out_valid, valid);
    end
    if (sym_out_data !== data) begin
      wrong = 0;
      for (int s = 0; s < SYMBOLS; s++)
        wrong += sym_out_data[16 * s +: 16] !== data[16 * s +: 16];
      errors += wrong;
      word_mismatches++;
      if (++cycles_printed <= 20) begin
        $display("%s: cycle %0d: %0d of %0d symbols differ", test_name, k, wrong, SYMBOLS);
        shown = 0;
        for (int s = 0; s < SYMBOLS && shown < 4; s++)
          if (sym_out_data[16 * s +: 16] !== data[16 * s +: 16]) begin
            shown++;
            $display("%s: cycle %0d symbol %0d: got %h %s, expected %h %s", test_name, k, s,
                     sym_out_data[16 * s +: 16], signed_pair(sym_out_data[16 * s +: 16]),
                     data[16 * s +: 16], signed_pair(data[16 * s +: 16]));
          end
      end
    end
  endfunction

  // Sample and drive at the falling edge of clk. The AXI registers run on a
  // clock derived from clk, so an input that changed at the rising edge would
  // race them.
  task automatic cycle_step();
    logic [STIMULUS_BITS:0] word;
    logic rst_level;
    logic aresetn_level;
    logic predicted;
    cycle++;
    if (cycle >= MAX_EDGES - 1) begin
      fail("run longer than the model history");
      finish_run();
    end

    rst_level = stimulus_rst_n(cycle);
    aresetn_level = stimulus_aresetn(cycle);
    check_outputs(cycle);

    // axi_phase against the edges that rst_n gives
    predicted = series_step(rst_level, cycle, series_release, series_stop, series_previous);
    if (!rst_level && first_core_reset == NONE)
      first_core_reset = cycle;
    phase_trusted = first_core_reset != NONE && cycle >= first_core_reset + 3;
    if (phase_trusted) begin
      phase_checked++;
      if (axi_phase !== predicted)
        fail($sformatf("axi_phase %b, expected %b from rst_n", axi_phase, predicted));
    end

    // AXI master and the register model
    // The master takes axi_phase once the core reset has cleared it: from a
    // random start it may read high while the divider is held.
    u_axi.step(cycle, phase_trusted ? axi_phase : 1'b0, aresetn_level, stimulus_aresetn(cycle + 1));
    model_step(cycle, phase_trusted ? axi_phase : 1'b0, rst_level, aresetn_level);
    if (axi_phase === 1'b1 && phase_trusted) begin
      slave_reset_held = aresetn_level !== 1'b1;
      if (slave_reset_held && !axi_reset_seen) begin
        axi_reset_seen = 1;
        u_axi.monitoring = 1;
      end
    end
    check_operations();

    // both resets applied and released
    core_reset_driven |= rst_level !== 1'b1;
    axi_reset_driven |= aresetn_level !== 1'b1;
    x_armed |= core_reset_driven && axi_reset_driven && rst_level === 1'b1 && aresetn_level === 1'b1;

    // inputs of this cycle
    if (cycle <= stimulus_cycles) begin
      word = stimulus[cycle - 1];
      if (first_input == NONE && word[STIMULUS_BITS - 2] && word[STIMULUS_BITS - 3])
        first_input = cycle;
      s_axi_aresetn = word[STIMULUS_BITS - 1];
      rst_n = word[STIMULUS_BITS - 2];
      sym_in_valid = word[STIMULUS_BITS - 3];
      sym_in_pilot_valid = word[STIMULUS_BITS - 4];
      sym_in_pilot_pos = word[STIMULUS_BITS - 5 -: 6];
      sym_in_pilot_ref = word[WORD_BITS + 1 -: 2];
      sym_in_data = word[WORD_BITS-1:0];
    end else begin
      s_axi_aresetn = stimulus_aresetn(cycle);
      rst_n = tail_rst_n;
      sym_in_valid = 0;
      sym_in_pilot_valid = 0;
      sym_in_pilot_pos = '0;
      sym_in_pilot_ref = '0;
      sym_in_data = '0;
    end

    if (cycle % 500 == 0)
      $display("%s: cycle %0d, %0d errors", test_name, cycle, errors + u_axi.errors);
  endtask

  task automatic tick();
    @(negedge clk);
    cycle_step();
  endtask

  // wait for operations, at most a number of cycles
  task automatic wait_done(int index, int limit, string what);
    int waited;
    waited = 0;
    while (!u_axi.done(index) && waited < limit) begin
      tick();
      waited++;
    end
    if (!u_axi.done(index))
      fail($sformatf("%s: no response after %0d cycles", what, limit));
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!u_axi.idle() && waited < limit) begin
      tick();
      waited++;
    end
    if (!u_axi.idle())
      fail($sformatf("%s: %0d transfers still open after %0d cycles", what, u_axi.outstanding(), limit));
  endtask

  function automatic int offer_read(logic [7:0] address, string label);
    return u_axi.post(0, address, 0, 4'h0, response_of(address), NONE, NONE, label);
  endfunction

  function automatic int offer_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, string label);
    return u_axi.post(1, address, data, strobe, response_of(address), NONE, NONE, label);
  endfunction

  // slip counters and INFO at the end of the stream
  task automatic final_reads();
    int reads [3];
    int info;
    for (int i = 0; i < 3; i++)
      reads[i] = offer_read(counter_address(i), $sformatf("final counter %0d", i));
    info = offer_read(ADDRESS_INFO, "INFO");
    wait_idle(200, "final reads");
    for (int i = 0; i < 3; i++)
      if (own_clears == 0 && u_axi.done(reads[i]) && u_axi.read_data[reads[i]] !== {16'd0, counter_lines[i][15:0]})
        fail($sformatf("final counter %0d reads %0d, counters.hex gives %0d", i, u_axi.read_data[reads[i]], counter_lines[i]));
    if (u_axi.done(info)) begin
      lanes_figure = u_axi.read_data[info][7:0];
      if (u_axi.read_data[info][31:24] !== REVISION_SPEC)
        fail($sformatf("INFO reads 0x%08h, revision 0x%02h expected in bits 31 to 24", u_axi.read_data[info], REVISION_SPEC));
    end
    $display("%s: final counters read, %0d errors", test_name, errors + u_axi.errors);
  endtask

  // register checks of the axi run
  task automatic register_checks();
    logic [7:0] unmapped [12] = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'h84, 8'h94, 8'hFC, 8'h01, 8'h05, 8'h16};
    logic [7:0] mapped [9] = '{ADDRESS_INFO, ADDRESS_FORMAT, ADDRESS_RING, ADDRESS_SCALE, ADDRESS_WEIGHT,
                               ADDRESS_SLIP_PLUS, ADDRESS_SLIP_MINUS, ADDRESS_SLIP_HALF, ADDRESS_SLIP_CLEAR};
    logic [7:0] write_pairs [10] = '{ADDRESS_SCALE, 8'h0D, ADDRESS_RING, 8'h0E, ADDRESS_SLIP_CLEAR, 8'h84, ADDRESS_INFO, 8'hFF, 8'h21, 8'h30};
    logic [7:0] read_pairs [10] = '{8'h0D, ADDRESS_SCALE, 8'h09, 8'h0E, ADDRESS_SLIP_CLEAR, ADDRESS_FORMAT, 8'hFF, ADDRESS_INFO, 8'h21, 8'h31};
    logic [7:0] address;
    logic [7:0] first_address;
    logic [7:0] second_address;
    int write;
    int read;
    int second_write;
    int second_read;

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i])
      void'(offer_read(unmapped[i], $sformatf("unmapped 0x%02h", unmapped[i])));
    foreach (unmapped[i])
      void'(offer_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, $sformatf("unmapped 0x%02h", unmapped[i])));
    void'(offer_write(8'hA0, 32'hFFFF_FFFF, 4'hF, "unmapped 0xa0"));
    foreach (mapped[i])
      void'(offer_read(mapped[i], $sformatf("0x%02h after unmapped writes", mapped[i])));
    wait_idle(400, "unmapped addresses");

    // Sweep every address. The reads run 128 addresses behind the writes so
    // that each handshake edge pairs a different read and write, and each
    // register is read after the writes to its neighbours.
    for (int i = 0; i < 256; i++) begin
      address = 8'(i);
      void'(offer_write(address, response_of(address) == OKAY ? 32'h0 : 32'hFFFF_FFFF, 4'hF,
                        $sformatf("sweep 0x%02h", address)));
      void'(offer_read(address + 8'h80, $sformatf("sweep 0x%02h", address + 8'h80)));
    end
    foreach (mapped[i])
      void'(offer_read(mapped[i], $sformatf("0x%02h after the sweep", mapped[i])));
    wait_idle(2400, "address sweep");

    // read-only registers and unused bits
    foreach (mapped[i])
      if (mapped[i] != ADDRESS_SLIP_CLEAR)
        void'(offer_write(mapped[i], 32'hFFFF_FFFF, 4'hF, $sformatf("all ones to 0x%02h", mapped[i])));
    foreach (mapped[i])
      void'(offer_read(mapped[i], $sformatf("0x%02h after all ones", mapped[i])));
    wait_idle(400, "read-only registers");

    // write strobes, one pattern each
    for (int strobe = 0; strobe < 16; strobe++) begin
      void'(offer_write(ADDRESS_RING, 32'h1122_3344 ^ {4{4'(strobe), 4'(strobe)}}, 4'(strobe), $sformatf("RING strobe %h", strobe)));
      void'(offer_read(ADDRESS_RING, $sformatf("RING after strobe %h", strobe)));
      void'(offer_write(ADDRESS_WEIGHT, 32'hA5C3_E187 ^ {8{4'(strobe)}}, 4'(strobe), $sformatf("WEIGHT strobe %h", strobe)));
      void'(offer_read(ADDRESS_WEIGHT, $sformatf("WEIGHT after strobe %h", strobe)));
      void'(offer_write(ADDRESS_SCALE, 32'h6D4B_B593 ^ {8{4'(strobe)}}, 4'(strobe), $sformatf("SCALE strobe %h", strobe)));
      void'(offer_read(ADDRESS_SCALE, $sformatf("SCALE after strobe %h", strobe)));
    end
    wait_idle(800, "write strobes");

    // FORMAT set, then a strobed write of the other value
    for (int strobe = 0; strobe < 16; strobe++)
      for (int level = 0; level < 2; level++) begin
        void'(offer_write(ADDRESS_FORMAT, 32'(level), 4'hF, $sformatf("FORMAT %0d before strobe %h", level, strobe)));
        void'(offer_write(ADDRESS_FORMAT, ~32'(level), 4'(strobe), $sformatf("FORMAT strobe %h over %0d", strobe, level)));
        void'(offer_read(ADDRESS_FORMAT, $sformatf("FORMAT after strobe %h over %0d", strobe, level)));
      end
    wait_idle(1200, "FORMAT strobes");

    // a read and a write of one register at one handshake edge
    for (int i = 0; i < 4; i++) begin
      write = offer_write(ADDRESS_SCALE, 32'h0000_0101 * (i + 3), 4'hF, $sformatf("SCALE with read %0d", i));
      read = offer_read(ADDRESS_SCALE, $sformatf("SCALE with write %0d", i));
      wait_idle(100, "read and write together");
      if (u_axi.handshake_at[write] != u_axi.handshake_at[read])
        fail($sformatf("write and read of SCALE met at edges %0d and %0d, not at one edge",
                       u_axi.handshake_at[write], u_axi.handshake_at[read]));
    end

    // a read and a write at one handshake edge, one or both unmapped
    foreach (write_pairs[i]) begin
      write = offer_write(write_pairs[i], 32'h5A5A_0000 + 32'(i), 4'hF,
                          $sformatf("0x%02h with read of 0x%02h", write_pairs[i], read_pairs[i]));
      read = offer_read(read_pairs[i], $sformatf("0x%02h with write of 0x%02h", read_pairs[i], write_pairs[i]));
      wait_idle(100, "read and write together");
      if (u_axi.handshake_at[write] != u_axi.handshake_at[read])
        fail($sformatf("write of 0x%02h and read of 0x%02h met at edges %0d and %0d, not at one edge",
                       write_pairs[i], read_pairs[i], u_axi.handshake_at[write], u_axi.handshake_at[read]));
    end

    // No request is taken while a response waits for its ready.
    u_axi.overlap = 1;
    u_axi.stall(6, 6);
    write = offer_write(ADDRESS_FORMAT, 32'h0, 4'hF, "FORMAT under BREADY low");
    second_write = offer_write(ADDRESS_FORMAT, 32'h1, 4'hF, "FORMAT behind a waiting response");
    read = offer_read(ADDRESS_FORMAT, "FORMAT under RREADY low");
    second_read = offer_read(ADDRESS_RING, "RING behind waiting data");
    wait_idle(100, "responses under back pressure");
    u_axi.overlap = 0;
    if (u_axi.handshake_at[second_write] <= u_axi.response_at[write])
      fail($sformatf("write taken at edge %0d while the response of the last one waited until edge %0d",
                     u_axi.handshake_at[second_write], u_axi.response_at[write]));
    if (u_axi.handshake_at[second_read] <= u_axi.response_at[read])
      fail($sformatf("read taken at edge %0d while the data of the last one waited until edge %0d",
                     u_axi.handshake_at[second_read], u_axi.response_at[read]));

    // The same with one request of each pair unmapped. Its response bit must
    // hold while the request behind it waits, and change at its handshake.
    for (int order = 0; order < 2; order++) begin
      first_address = order == 0 ? 8'h06 : ADDRESS_FORMAT;
      second_address = order == 0 ? ADDRESS_FORMAT : 8'h06;
      u_axi.overlap = 1;
      u_axi.stall(6, 6);
      write = offer_write(first_address, 32'(order), 4'hF, $sformatf("0x%02h under BREADY low", first_address));
      second_write = offer_write(second_address, 32'(order + 1), 4'hF,
                                 $sformatf("0x%02h behind a waiting response", second_address));
      read = offer_read(second_address, $sformatf("0x%02h under RREADY low", second_address));
      second_read = offer_read(first_address, $sformatf("0x%02h behind waiting data", first_address));
      wait_idle(100, "responses under back pressure");
      u_axi.overlap = 0;
      if (u_axi.handshake_at[second_write] <= u_axi.response_at[write]
          || u_axi.handshake_at[second_read] <= u_axi.response_at[read])
        fail($sformatf("request taken while a response waited, order %0d", order));
    end

    // SLIP_CLEAR needs its strobe and a one
    void'(offer_write(ADDRESS_SLIP_CLEAR, 32'h1, 4'hE, "SLIP_CLEAR without strobe"));
    for (int i = 0; i < 3; i++)
      void'(offer_read(counter_address(i), $sformatf("counter %0d after SLIP_CLEAR without strobe", i)));
    void'(offer_write(ADDRESS_SLIP_CLEAR, 32'hFFFF_FFFE, 4'hF, "SLIP_CLEAR of zero"));
    for (int i = 0; i < 3; i++)
      void'(offer_read(counter_address(i), $sformatf("counter %0d after SLIP_CLEAR of zero", i)));
    void'(offer_write(ADDRESS_SLIP_CLEAR, 32'h1, 4'hF, "SLIP_CLEAR"));
    for (int i = 0; i < 3; i++)
      void'(offer_read(counter_address(i), $sformatf("counter %0d after SLIP_CLEAR", i)));
    wait_idle(300, "SLIP_CLEAR");
    $display("%s: register checks done, %0d errors", test_name, errors + u_axi.errors);
  endtask

  // A core reset in each cycle of a transfer must neither lose it nor
  // complete it twice. An AXI reset may cut it, but no response may follow.
  task automatic reset_in_transfers(bit axi_reset);
    int write;
    int read;
    int first;
    int waited;
    int check;
    string name;
    u_axi.resets_expected = axi_reset;
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        name = $sformatf("%s with %s reset at offset %0d%s",
                         kind == 0 ? "write" : kind == 1 ? "read" : kind == 2 ? "write and read" : "unmapped write and read",
                         axi_reset ? "AXI" : "core", offset, offset % 2 ? " and the response held" : "");
        if (offset % 2)
          u_axi.stall(4, 4);
        write = NONE;
        read = NONE;
        if (kind == 3) begin
          write = offer_write(8'h11, 32'hFFFF_FFFF, 4'hF, name);
          read = offer_read(8'h13, name);
        end
        if (kind == 0 || kind == 2)
          write = offer_write(ADDRESS_WEIGHT, 32'h0001_0203 * (8 * kind + offset + 1), 4'hF, name);
        if (kind == 1 || kind == 2)
          read = offer_read(ADDRESS_WEIGHT, name);
        first = write != NONE ? write : read;

        // wait for the axi_clk edge that offers it
        waited = 0;
        while (u_axi.raised_at[first] == NONE && waited < 20) begin
          tick();
          waited++;
        end
        if (u_axi.raised_at[first] == NONE)
          fail({name, ": never offered"});

        // reset from the given cycle after that edge, for the minimum length
        repeat (offset) tick();
        if (axi_reset)
          tail_aresetn = 0;
        else
          tail_rst_n = 0;
        repeat (8) tick();
        tail_aresetn = 1;
        tail_rst_n = 1;
        if (write != NONE)
          wait_done(write, 60, name);
        if (read != NONE)
          wait_done(read, 60, name);

        // served at once afterwards, and no second response
        check = offer_read(ADDRESS_WEIGHT, {name, ", read back"});
        wait_idle(40, name);
        if (u_axi.handshake_at[check] != u_axi.raised_at[check] + 4)
          fail($sformatf("%s: read back offered after edge %0d has its handshake at edge %0d",
                         name, u_axi.raised_at[check], u_axi.handshake_at[check]));
        repeat (8) tick();
      end
    u_axi.resets_expected = 0;

    // the core resets cleared the slip counters
    for (int i = 0; i < 3; i++)
      void'(offer_read(counter_address(i), $sformatf("counter %0d after the %s resets", i, axi_reset ? "AXI" : "core")));
    wait_idle(40, "counters after the resets");
    $display("%s: %s resets within transfers done, %0d errors", test_name, axi_reset ? "AXI" : "core", errors + u_axi.errors);
  endtask

  // the first axi_clk edge at or after cycle n while axi_clk runs
  function automatic int axi_edge_from(int n);
    return (n - series_release) % 2 ? n + 1 : n;
  endfunction

  // A read and a write of unmapped addresses, offered so that the first
  // axi_clk edge after each kind of reset sees them. Both response bits are
  // SLVERR going into the reset, which an AXI reset clears and a core reset
  // keeps, and a mapped pair after each shows them fall.
  task automatic unmapped_after_resets();
    int read;
    int write;
    int last_low;
    int release_cycle;
    int first_edge;
    string name;
    for (int kind = 0; kind < 3; kind++) begin
      name = kind == 0 ? "core reset" : kind == 1 ? "AXI reset" : "core and AXI reset";

      // SLVERR on both channels
      void'(offer_write(8'h44, 32'hFFFF_FFFF, 4'hF, {"unmapped before the ", name}));
      void'(offer_read(8'h48, {"unmapped before the ", name}));
      wait_idle(40, {"unmapped before the ", name});
      repeat (3) tick();

      // Post the pair before the reset. The master offers it in the first
      // cycle after an AXI reset. A core reset stops axi_clk, so the master
      // offers it at the last edge before the stop, which the slave cannot
      // tell from the first cycle after the reset.
      write = offer_write(8'hC4, 32'hFFFF_FFFF, 4'hF, {"unmapped first after the ", name});
      read = offer_read(8'hC8, {"unmapped first after the ", name});
      if (kind != 1) begin
        tail_rst_n = 0;
        tail_aresetn = kind == 0;
        repeat (8) tick();
        tail_rst_n = 1;
        release_cycle = cycle + 1;
        first_edge = release_cycle + 2;
      end
      if (kind == 0) begin
        last_low = NONE;
      end else begin
        // four axi_clk edges with s_axi_aresetn low, and its rise known a cycle ahead
        last_low = kind == 1 ? axi_edge_from(cycle + 1) + 6 : release_cycle + 8;
        tail_aresetn = 0;
        tail_aresetn_rise = last_low + 1;
        first_edge = last_low + 2;
      end
      wait_done(write, 80, {"unmapped first after the ", name});
      wait_done(read, 80, {"unmapped first after the ", name});
      tail_aresetn = 1;
      tail_aresetn_rise = NONE;
      if (u_axi.handshake_at[write] != first_edge + 2 || u_axi.handshake_at[read] != first_edge + 2)
        fail($sformatf("after the %s, first axi_clk edge %0d: unmapped write and read have their handshakes at edges %0d and %0d, expected %0d",
                       name, first_edge, u_axi.handshake_at[write], u_axi.handshake_at[read], first_edge + 2));

      // OKAY again
      void'(offer_write(ADDRESS_INFO, 32'hFFFF_FFFF, 4'hF, {"INFO after the ", name}));
      void'(offer_read(ADDRESS_INFO, {"INFO after the ", name}));
      wait_idle(40, {"mapped after the ", name});
      repeat (3) tick();
    end
    $display("%s: unmapped accesses after each kind of reset done, %0d errors", test_name, errors + u_axi.errors);
  endtask

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    check_operations();
    for (int i = 0; i < u_axi.count; i++)
      if (!u_axi.done(i))
        fail($sformatf("transfer '%s' never completed", u_axi.label[i]));
    if (fakeregfile_64x64_reads::instances != SRAMS || fakeregfile_64x64_reads::checks == 0)
      fail($sformatf("the read enable check ran in %0d register files of %0d and made %0d checks",
                     fakeregfile_64x64_reads::instances, SRAMS, fakeregfile_64x64_reads::checks));
    errors += fakeregfile_64x64_reads::wrong;
    total = errors + u_axi.errors;
    $display("%s: %0d cycles, %0d with sym_out_valid wrong, %0d with sym_out_data wrong",
             test_name, cycle, valid_mismatches, word_mismatches);
    $display("%s: %0d AXI transfers, %0d axi_phase checks, %0d errors", test_name, u_axi.count, phase_checked, total);
    $display("%s: %0d responses of SLVERR, response bits checked in %0d cycles", test_name,
             u_axi.error_responses, u_axi.level_checks);
    $display("%s: register file read enables: %0d checks on %0d register files, %0d reads, %0d wrong",
             test_name, fakeregfile_64x64_reads::checks, fakeregfile_64x64_reads::instances,
             fakeregfile_64x64_reads::reads, fakeregfile_64x64_reads::wrong);
    if (x_check)
      $display("%s: four-state check of %0d cycles, %0d with unknown control outputs", test_name, x_checked, x_unknown);
    if (is_workload)
      print_figures();
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void print_figures();
    real symbols_per_cycle;
    symbols_per_cycle = 0.0;
    if (first_output != NONE)
      symbols_per_cycle = real'(output_words * SYMBOLS) / real'(last_output - first_output + 1);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
    $display("FIGURE lanes %0d", lanes_figure);
    $display("FIGURE latency_cycles %0d", first_output - first_input);
  endfunction

  // stream, drain and the checks of each run
  task automatic run_stream();
    stream_end = (expect_cycles > stimulus_cycles + LATENCY_SPEC ? expect_cycles : stimulus_cycles + LATENCY_SPEC) + 1;
    watchdog_cycles = stream_end + (is_axi || is_reset_run ? 6000 : 3000);
    check_counter_file();
    plan_operations();

    model_known[0] = 0;
    for (int i = 0; i < 3; i++)
      model_slips[i][0] = 0;
    foreach (operation_checked[i])
      operation_checked[i] = 0;
    cycle_step();
    while (cycle < stream_end)
      tick();
    wait_idle(100, "planned transfers");
    $display("%s: stream done at cycle %0d, %0d errors", test_name, cycle, errors + u_axi.errors);

    final_reads();
    if (is_workload) begin
      if (first_output == NONE || first_input == NONE)
        fail("no valid word in or out");
      else if (first_output - first_input != LATENCY_SPEC)
        fail($sformatf("latency %0d cycles, specified %0d", first_output - first_input, LATENCY_SPEC));
      if (lanes_figure != LANES)
        fail($sformatf("INFO gives %0d lanes, the build has %0d", lanes_figure, LANES));
    end
    if (is_axi)
      register_checks();
    if (test_name == "reset_core" || test_name == "reset_both")
      reset_in_transfers(0);
    if (test_name == "reset_axi" || test_name == "reset_both")
      reset_in_transfers(1);
    if (is_reset_run)
      unmapped_after_resets();
    repeat (4) tick();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("cases=%s", cases));
    x_check = $test$plusargs("xcheck");
    verbose = $test$plusargs("verbose");
    is_workload = test_name == "workload";
    is_axi = test_name == "axi";
    is_reset_run = test_name == "reset_core" || test_name == "reset_axi" || test_name == "reset_both";
    $display("%s: start, period %0.4f ns", test_name, period_ns);
    if (test_name == "")
      fail("no +test=NAME");
    else
      load_cases();
    if (errors == 0)
      run_stream();
    finish_run();
  end

endmodule
