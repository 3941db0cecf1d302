ECO 3: the bench expects revision 3, checks the five handshake outputs while the AXI reset is low and as it rises, and resets both with the outputs high in reset_both

diff --git a/tb/cpr_axi_master.sv b/tb/cpr_axi_master.sv
index 318f562..77c66ba 100644
--- a/tb/cpr_axi_master.sv
+++ b/tb/cpr_axi_master.sv
@@ -94,10 +94,10 @@ module cpr_axi_master #(
     wvalid = 0;
     wdata = 0;
     wstrb = 0;
-    bready = 1;
+    bready = next_bready;
     arvalid = 0;
     araddr = 0;
-    rready = 1;
+    rready = next_rready;
   end
 
   function automatic void complain(int edge_number, string text);
diff --git a/tb/louvar_cpr_tb.sv b/tb/louvar_cpr_tb.sv
index 577fac8..0b7448c 100644
--- a/tb/louvar_cpr_tb.sv
+++ b/tb/louvar_cpr_tb.sv
@@ -5,7 +5,7 @@ module louvar_cpr_tb;
   // figures from the specification
   localparam int REACH_SPEC = 63 / (8 * LANES) + 1 + 2;
   localparam int LATENCY_SPEC = 29 + REACH_SPEC;
-  localparam logic [7:0] REVISION_SPEC = 8'h02;
+  localparam logic [7:0] REVISION_SPEC = 8'h03;
   localparam logic [31:0] INFO_SPEC = {REVISION_SPEC, 8'(REACH_SPEC), 8'(LATENCY_SPEC), 8'(LANES)};
 
   // registers
@@ -147,6 +147,7 @@ module louvar_cpr_tb;
   bit is_axi = 0;
   bit is_reset_run = 0;
   bit is_slip_off = 0;
+  bit is_reset_both = 0;
 
   // Case data. Each array is one bit wider than its lines and filled with
   // that bit set, so that a missing, short or long file shows.
@@ -223,6 +224,13 @@ module louvar_cpr_tb;
   bit x_armed = 0;
   int x_checked = 0;
   int x_unknown = 0;
+  int quiet_checks = 0;
+  int rise_checks = 0;
+  logic aresetn_before = 1'b0;
+  bit reset_edge_since_fall = 0;
+  bit early_axi_release = 0;
+  bit reset_sampled = 0;
+  int reset_follow_checks = 0;
 
   // figures
   int first_input = NONE;
@@ -278,6 +286,7 @@ module louvar_cpr_tb;
     edges = 0;
     forever begin
       #(low_time);
+      check_reset_follow();
       clk = 1;
       edges++;
       if (edges > watchdog_cycles && !finished) begin
@@ -295,6 +304,21 @@ module louvar_cpr_tb;
     $display("%s: cycle %0d: %s", test_name, cycle, text);
   endfunction
 
+  // The constraints time the path from the s_axi_aresetn pin to the five
+  // handshake outputs over two axi_clk periods, which holds only if every
+  // axi_clk edge after one that sampled the reset low sees them low.
+  function automatic void check_reset_follow();
+    if (!phase_trusted || axi_phase !== 1'b1)
+      return;
+    if (reset_sampled) begin
+      reset_follow_checks++;
+      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
+        fail($sformatf("axi_clk edge %0d after one that sampled s_axi_aresetn low: awready %b wready %b bvalid %b arready %b rvalid %b",
+                       cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
+    end
+    reset_sampled = s_axi_aresetn !== 1'b1;
+  endfunction
+
   // stimulus fields
   function automatic logic stimulus_aresetn(int k);
     if (k >= 1 && k <= stimulus_cycles)
@@ -814,6 +838,28 @@ module louvar_cpr_tb;
       fail($sformatf("AXI slave output high during its reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
 
+    // The pin itself keeps the slave quiet while s_axi_aresetn is low, also
+    // where no axi_clk edge samples it, from the fifth edge on.
+    if (k > 5 && s_axi_aresetn !== 1'b1) begin
+      quiet_checks++;
+      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
+        fail($sformatf("after edge %0d with s_axi_aresetn low: awready %b wready %b bvalid %b arready %b rvalid %b",
+                       k - 1, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
+      if ({s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} !== 3'b0)
+        fail($sformatf("after edge %0d with s_axi_aresetn low: master awvalid %b wvalid %b arvalid %b",
+                       k - 1, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
+    end
+
+    // The constraints time the pin's path to the five outputs over two
+    // axi_clk periods, which needs the registers low whenever it rises.
+    if (s_axi_aresetn === 1'b1 && aresetn_before !== 1'b1 && k > 5) begin
+      rise_checks++;
+      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
+        fail($sformatf("after edge %0d, as s_axi_aresetn rose: awready %b wready %b bvalid %b arready %b rvalid %b",
+                       k - 1, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
+    end
+    aresetn_before = s_axi_aresetn;
+
     // expected word, or an idle output once the stream has drained
     care = 0;
     valid = 0;
@@ -898,6 +944,7 @@ module louvar_cpr_tb;
     u_axi.step(cycle, phase_trusted ? axi_phase : 1'b0, aresetn_level, stimulus_aresetn(cycle + 1));
     model_step(cycle, phase_trusted ? axi_phase : 1'b0, rst_level, aresetn_level);
     if (axi_phase === 1'b1 && phase_trusted) begin
+      reset_edge_since_fall |= aresetn_level !== 1'b1;
       slave_reset_held = aresetn_level !== 1'b1;
       if (slave_reset_held && !axi_reset_seen) begin
         axi_reset_seen = 1;
@@ -912,6 +959,13 @@ module louvar_cpr_tb;
     x_armed |= core_reset_driven && axi_reset_driven && rst_level === 1'b1 && aresetn_level === 1'b1;
 
     // inputs of this cycle
+    // Every rise of s_axi_aresetn must follow an axi_clk edge that sampled
+    // it low, as the specification asks, or the registers may still be high.
+    if (stimulus_aresetn(cycle) === 1'b1 && stimulus_aresetn(cycle - 1) !== 1'b1 && cycle > 1) begin
+      if (!reset_edge_since_fall)
+        fail($sformatf("s_axi_aresetn rises in cycle %0d with no axi_clk edge having sampled it low", cycle));
+      reset_edge_since_fall = 0;
+    end
     if (cycle <= stimulus_cycles) begin
       word = stimulus[cycle - 1];
       if (first_input == NONE && word[STIMULUS_BITS - 2] && word[STIMULUS_BITS - 3])
@@ -1289,6 +1343,139 @@ module louvar_cpr_tb;
     $display("%s: unmapped accesses after each kind of reset done, %0d errors", test_name, errors + u_axi.errors);
   endtask
 
+  // wait for the handshakes of a write and a read
+  task automatic wait_handshakes(int write, int read, int limit, string what);
+    int waited;
+    waited = 0;
+    while ((u_axi.handshake_at[write] == NONE || u_axi.handshake_at[read] == NONE) && waited < limit) begin
+      tick();
+      waited++;
+    end
+    if (u_axi.handshake_at[write] == NONE || u_axi.handshake_at[read] == NONE)
+      fail($sformatf("%s: no handshake after %0d cycles", what, limit));
+  endtask
+
+  // A core reset whose last axi_clk edge leaves the slave's outputs high,
+  // then an AXI reset that falls just after that edge. Either both
+  // responses wait with BREADY and RREADY low, or the edge has just taken
+  // a write and a read so that AWREADY, WREADY and ARREADY are high.
+  task automatic reset_after_last_edge(bit responses);
+    int write;
+    int read;
+    int raise;
+    int last_edge;
+    int first_edge;
+    string name;
+    name = responses ? "responses waiting" : "requests just taken";
+    wait_idle(40, {name, ", before"});
+    u_axi.resets_expected = 1;
+
+    // slave outputs high from an edge before the reset on
+    if (responses) begin
+      u_axi.stall(1000, 1000);
+      write = offer_write(ADDRESS_SCALE, 32'h0000_0312, 4'hF, {"write with ", name});
+      read = offer_read(ADDRESS_SCALE, {"read with ", name});
+      wait_handshakes(write, read, 40, name);
+      last_edge = axi_edge_from(cycle + 2);
+    end else begin
+      raise = axi_edge_from(cycle + 2);
+      last_edge = raise + 2;
+      write = u_axi.post(1, ADDRESS_SCALE, 32'h0000_0312, 4'hF, OKAY, raise, NONE, {"write with ", name});
+      read = u_axi.post(0, ADDRESS_SCALE, 0, 4'h0, OKAY, raise, NONE, {"read with ", name});
+    end
+
+    // rst_n low from the cycle that ends with the last axi_clk edge
+    while (cycle < last_edge - 1)
+      tick();
+    tail_rst_n = 0;
+    tick();
+    if (responses && {s_axi_bvalid, s_axi_bready, s_axi_rvalid, s_axi_rready} !== 4'b1010)
+      fail($sformatf("%s: before edge %0d bvalid %b bready %b rvalid %b rready %b, expected 1, 0, 1, 0",
+                     name, last_edge, s_axi_bvalid, s_axi_bready, s_axi_rvalid, s_axi_rready));
+    if (!responses && {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} !== 3'b111)
+      fail($sformatf("%s: before edge %0d awvalid %b wvalid %b arvalid %b, expected high",
+                     name, last_edge, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
+
+    // s_axi_aresetn low just after that edge, for the four axi_clk edges after the core reset
+    @(negedge clk);
+    if (responses && {s_axi_bvalid, s_axi_rvalid} !== 2'b11)
+      fail($sformatf("%s: after edge %0d bvalid %b rvalid %b, expected high", name, last_edge, s_axi_bvalid, s_axi_rvalid));
+    if (!responses && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
+      fail($sformatf("%s: after edge %0d awready %b wready %b arready %b, expected high",
+                     name, last_edge, s_axi_awready, s_axi_wready, s_axi_arready));
+    tail_aresetn = 0;
+    tail_aresetn_rise = last_edge + 17;
+
+    // A self-test input against the specification: the AXI reset rises at
+    // u, before any axi_clk edge has sampled it low.
+    if (early_axi_release && responses)
+      tail_aresetn_rise = last_edge + 9;
+    first_edge = last_edge + 18;
+    cycle_step();
+    $display("%s: %s: last axi_clk edge %0d, rst_n low from edge %0d to %0d, s_axi_aresetn low from cycle %0d to %0d",
+             test_name, name, last_edge, last_edge, last_edge + 7, last_edge + 1, last_edge + 16);
+
+    // a write and a read offered at the first axi_clk edge after the resets
+    u_axi.stall(0, 0);
+    write = u_axi.post(1, ADDRESS_SCALE, 32'h0000_0421, 4'hF, OKAY, NONE, first_edge + 2, {"write after ", name});
+    read = u_axi.post(0, ADDRESS_SCALE, 0, 4'h0, OKAY, NONE, first_edge + 2, {"read after ", name});
+    while (cycle < last_edge + 7)
+      tick();
+    tail_rst_n = 1;
+    wait_done(write, 60, {"write after ", name});
+    wait_done(read, 60, {"read after ", name});
+    tail_aresetn = 1;
+    tail_aresetn_rise = NONE;
+    u_axi.resets_expected = 0;
+    wait_idle(40, {"after ", name});
+    repeat (8) tick();
+    $display("%s: %s done, %0d errors", test_name, name, errors + u_axi.errors);
+  endtask
+
+  // A core reset alone keeps both responses, which are taken once after it.
+  task automatic response_through_core_reset();
+    int write;
+    int read;
+    int release_cycle;
+    string name;
+    name = "responses through a core reset";
+    wait_idle(40, {name, ", before"});
+    u_axi.stall(1000, 1000);
+    write = offer_write(ADDRESS_WEIGHT, 32'h0012_3456, 4'hF, {"write with ", name});
+    read = offer_read(ADDRESS_WEIGHT, {"read with ", name});
+    wait_handshakes(write, read, 40, name);
+    repeat (3) tick();
+
+    // held through the reset and two axi_clk edges after it
+    tail_rst_n = 0;
+    repeat (8) begin
+      tick();
+      check_held(name);
+    end
+    tail_rst_n = 1;
+    release_cycle = cycle + 1;
+    while (cycle < release_cycle + 4) begin
+      tick();
+      check_held(name);
+    end
+    u_axi.stall(0, 0);
+    wait_done(write, 40, {"write with ", name});
+    wait_done(read, 40, {"read with ", name});
+    repeat (20) tick();
+    if (u_axi.responses[write] != 1 || u_axi.responses[read] != 1)
+      fail($sformatf("%s: %0d write and %0d read responses, expected one each", name,
+                     u_axi.responses[write], u_axi.responses[read]));
+    if (u_axi.response_at[write] <= release_cycle + 4 || u_axi.response_at[read] <= release_cycle + 4)
+      fail($sformatf("%s: responses at edges %0d and %0d, while BREADY and RREADY were low up to edge %0d",
+                     name, u_axi.response_at[write], u_axi.response_at[read], release_cycle + 4));
+    $display("%s: %s done, %0d errors", test_name, name, errors + u_axi.errors);
+  endtask
+
+  function automatic void check_held(string name);
+    if ({s_axi_bvalid, s_axi_rvalid} !== 2'b11)
+      fail($sformatf("%s: bvalid %b rvalid %b, expected both held high", name, s_axi_bvalid, s_axi_rvalid));
+  endfunction
+
   task automatic finish_run();
     int total;
     if (finished)
@@ -1301,6 +1488,10 @@ module louvar_cpr_tb;
     if (fakeregfile_64x64_reads::instances != SRAMS || fakeregfile_64x64_reads::checks == 0)
       fail($sformatf("the read enable check ran in %0d register files of %0d and made %0d checks",
                      fakeregfile_64x64_reads::instances, SRAMS, fakeregfile_64x64_reads::checks));
+    if (reset_follow_checks == 0)
+      fail("no axi_clk edge followed one that sampled s_axi_aresetn low");
+    if (quiet_checks == 0 || rise_checks == 0)
+      fail($sformatf("%0d cycles checked with s_axi_aresetn low and %0d at its rise", quiet_checks, rise_checks));
     errors += fakeregfile_64x64_reads::wrong;
     total = errors + u_axi.errors;
     $display("%s: %0d cycles, %0d with sym_out_valid wrong, %0d with sym_out_data wrong",
@@ -1308,6 +1499,8 @@ module louvar_cpr_tb;
     $display("%s: %0d AXI transfers, %0d axi_phase checks, %0d errors", test_name, u_axi.count, phase_checked, total);
     $display("%s: %0d responses of SLVERR, response bits checked in %0d cycles", test_name,
              u_axi.error_responses, u_axi.level_checks);
+    $display("%s: %0d axi_clk edges checked after an edge that sampled s_axi_aresetn low", test_name, reset_follow_checks);
+    $display("%s: %0d cycles checked with s_axi_aresetn low, %0d as it rose", test_name, quiet_checks, rise_checks);
     $display("%s: register file read enables: %0d checks on %0d register files, %0d reads, %0d wrong",
              test_name, fakeregfile_64x64_reads::checks, fakeregfile_64x64_reads::instances,
              fakeregfile_64x64_reads::reads, fakeregfile_64x64_reads::wrong);
@@ -1369,6 +1562,11 @@ module louvar_cpr_tb;
       unmapped_after_resets();
     if (is_slip_off)
       format_checks();
+    if (is_reset_both) begin
+      reset_after_last_edge(1);
+      reset_after_last_edge(0);
+      response_through_core_reset();
+    end
     repeat (4) tick();
   endtask
 
@@ -1378,11 +1576,14 @@ module louvar_cpr_tb;
     void'($value$plusargs("cases=%s", cases));
     x_check = $test$plusargs("xcheck");
     verbose = $test$plusargs("verbose");
+    early_axi_release = $test$plusargs("early_axi_release");
     is_workload = test_name == "workload";
     is_axi = test_name == "axi";
     is_reset_run = test_name == "reset_core" || test_name == "reset_axi" || test_name == "reset_both";
     is_slip_off = test_name == "slip_off";
+    is_reset_both = test_name == "reset_both";
     $display("%s: start, period %0.4f ns", test_name, period_ns);
+
     if (test_name == "")
       fail("no +test=NAME");
     else
