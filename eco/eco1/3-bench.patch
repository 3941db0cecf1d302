--- a/tb/cpr_axi_master.sv
+++ b/tb/cpr_axi_master.sv
@@ -29,6 +29,7 @@
   logic [7:0]  address [OPERATIONS];
   logic [31:0] data [OPERATIONS];
   logic [3:0]  strobe [OPERATIONS];
+  logic [1:0]  answer [OPERATIONS];
   int          raise_edge [OPERATIONS];
   int          expected_edge [OPERATIONS];
   string       label [OPERATIONS];
@@ -76,6 +77,13 @@
   bit          data_waiting = 0;
   logic [31:0] data_held = 0;
 
+  // BRESP and RRESP the slave must show in this cycle, known from its first reset edge
+  bit          levels_known = 0;
+  logic [1:0]  bresp_level = 2'b00;
+  logic [1:0]  rresp_level = 2'b00;
+  int          level_checks = 0;
+  int          error_responses = 0;
+
   int errors = 0;
   int messages = 0;
   bit monitoring = 0;
@@ -99,9 +107,10 @@
       $display("AXI edge %0d: %s", edge_number, text);
   endfunction
 
-  // Post an operation. A raise edge of NONE raises it as soon as its channel is free.
+  // Post an operation with the response it must get. A raise edge of NONE
+  // raises it as soon as its channel is free.
   function automatic int post(bit write, logic [7:0] where, logic [31:0] value, logic [3:0] bytes,
-                              int raise, int handshake, string name);
+                              logic [1:0] response, int raise, int handshake, string name);
     int index;
     index = count;
     if (index >= OPERATIONS) begin
@@ -113,6 +122,7 @@
     address[index] = where;
     data[index] = value;
     strobe[index] = bytes;
+    answer[index] = response;
     raise_edge[index] = raise;
     expected_edge[index] = handshake;
     label[index] = name;
@@ -170,6 +180,7 @@
         write_active = NONE;
         write_now = 1;
         write_now_operation = index;
+        bresp_level = answer[index];
         next_awvalid = 0;
         next_wvalid = 0;
         if (expected_edge[index] != NONE && expected_edge[index] != edge_number)
@@ -189,8 +200,10 @@
         index = write_waiting.pop_front();
         response_at[index] = edge_number;
         responses[index]++;
-        if (bresp !== 2'b00)
-          complain(edge_number, $sformatf("write '%s' BRESP %b", label[index], bresp));
+        if (bresp !== answer[index])
+          complain(edge_number, $sformatf("write '%s' of 0x%02h BRESP %b, expected %b",
+                                          label[index], address[index], bresp, answer[index]));
+        error_responses += answer[index] == 2'b10;
       end else begin
         complain(edge_number, "write response with no write waiting for it");
       end
@@ -207,6 +220,7 @@
         read_active = NONE;
         read_now = 1;
         read_now_operation = index;
+        rresp_level = answer[index];
         next_arvalid = 0;
         if (expected_edge[index] != NONE && expected_edge[index] != edge_number)
           complain(edge_number, $sformatf("read '%s' handshake at edge %0d, expected at edge %0d",
@@ -226,8 +240,10 @@
         response_at[index] = edge_number;
         responses[index]++;
         read_data[index] = rdata;
-        if (rresp !== 2'b00)
-          complain(edge_number, $sformatf("read '%s' RRESP %b", label[index], rresp));
+        if (rresp !== answer[index])
+          complain(edge_number, $sformatf("read '%s' of 0x%02h RRESP %b, expected %b",
+                                          label[index], address[index], rresp, answer[index]));
+        error_responses += answer[index] == 2'b10;
       end else begin
         complain(edge_number, "read data with no read waiting for it");
       end
@@ -242,6 +258,15 @@
   function automatic void step(int edge_number, logic phase, logic aresetn_now, logic aresetn_next);
     int index;
 
+    // Check the response bits in every cycle, valid or not. They change only
+    // at a handshake edge of their channel and at an AXI reset edge.
+    if (levels_known) begin
+      level_checks++;
+      if (bresp !== bresp_level || rresp !== rresp_level)
+        complain(edge_number, $sformatf("BRESP %b and RRESP %b before this edge, expected %b and %b",
+                                        bresp, rresp, bresp_level, rresp_level));
+    end
+
     // apply what the last axi_clk edge decided
     awvalid = next_awvalid;
     awaddr = next_awaddr;
@@ -280,8 +305,13 @@
     end
     if (phase !== 1'b1)
       return;
-    if (aresetn_now === 1'b1)
+    if (aresetn_now === 1'b1) begin
       handshakes(edge_number);
+    end else begin
+      bresp_level = 2'b00;
+      rresp_level = 2'b00;
+      levels_known = 1;
+    end
 
     // ready levels for the next cycle
     next_bready = bready_stall == 0;
--- a/tb/louvar_cpr_tb.sv
+++ b/tb/louvar_cpr_tb.sv
@@ -5,7 +5,8 @@
   // figures from the specification
   localparam int REACH_SPEC = 63 / (8 * LANES) + 1 + 2;
   localparam int LATENCY_SPEC = 29 + REACH_SPEC;
-  localparam logic [31:0] INFO_SPEC = {8'd0, 8'(REACH_SPEC), 8'(LATENCY_SPEC), 8'(LANES)};
+  localparam logic [7:0] REVISION_SPEC = 8'h01;
+  localparam logic [31:0] INFO_SPEC = {REVISION_SPEC, 8'(REACH_SPEC), 8'(LATENCY_SPEC), 8'(LANES)};
 
   // registers
   localparam logic [7:0] ADDRESS_INFO = 8'h00;
@@ -25,6 +26,8 @@
   localparam logic [31:0] USED_RING = 32'hFFFF_FFFF;
   localparam logic [31:0] USED_SCALE = 32'h0000_FFFF;
   localparam logic [31:0] USED_WEIGHT = 32'h00FF_FFFF;
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
 
   // case files
   localparam int STIMULUS_BITS = 12 + WORD_BITS;
@@ -33,7 +36,7 @@
   localparam int MAX_WRITES = 256;
   localparam int MAX_SLIPS = 256;
   localparam int MAX_EDGES = 16384;
-  localparam int MAX_OPERATIONS = 1024;
+  localparam int MAX_OPERATIONS = 2048;
   localparam int NONE = -1;
 
   // clock and ports
@@ -188,6 +191,7 @@
   int cycle = 0;
   logic tail_rst_n = 1;
   logic tail_aresetn = 1;
+  int tail_aresetn_rise = NONE;
   int errors = 0;
   int cycles_printed = 0;
   int valid_mismatches = 0;
@@ -287,6 +291,8 @@
   function automatic logic stimulus_aresetn(int k);
     if (k >= 1 && k <= stimulus_cycles)
       return stimulus[k - 1][STIMULUS_BITS - 1];
+    if (tail_aresetn_rise != NONE && k >= tail_aresetn_rise)
+      return 1'b1;
     return tail_aresetn;
   endfunction
 
@@ -489,6 +495,14 @@
     return NONE;
   endfunction
 
+  function automatic logic [1:0] response_of(logic [7:0] address);
+    case (address)
+      ADDRESS_INFO, ADDRESS_FORMAT, ADDRESS_RING, ADDRESS_SCALE, ADDRESS_WEIGHT,
+      ADDRESS_SLIP_PLUS, ADDRESS_SLIP_MINUS, ADDRESS_SLIP_HALF, ADDRESS_SLIP_CLEAR: return OKAY;
+      default: return SLVERR;
+    endcase
+  endfunction
+
   function automatic logic [7:0] counter_address(int index);
     return ADDRESS_SLIP_PLUS + 8'(4 * index);
   endfunction
@@ -622,7 +636,8 @@
     reads = 0;
     for (int i = 0; i < planned; i++) begin
       void'(u_axi.post(planned_write[order[i]], planned_address[order[i]], planned_data[order[i]], 4'hF,
-                       planned_raise[order[i]], planned_handshake[order[i]], planned_label[order[i]]));
+                       response_of(planned_address[order[i]]), planned_raise[order[i]],
+                       planned_handshake[order[i]], planned_label[order[i]]));
       reads += !planned_write[order[i]];
       if (verbose)
         $display("%s: %s 0x%02h offered after edge %0d, handshake at edge %0d: %s", test_name,
@@ -775,10 +790,12 @@
     // unknowns on control outputs once both resets have been applied
     if (x_check && x_armed) begin
       x_checked++;
-      if ($isunknown({sym_out_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
+      if ($isunknown({sym_out_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
+                      s_axi_bresp, s_axi_rresp})) begin
         x_unknown++;
-        fail($sformatf("unknown control output: sym_out_valid %b axi_phase %b awready %b wready %b bvalid %b arready %b rvalid %b",
-                       sym_out_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
+        fail($sformatf("unknown control output: sym_out_valid %b axi_phase %b awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b",
+                       sym_out_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
+                       s_axi_bresp, s_axi_rresp));
       end
     end
 
@@ -866,7 +883,9 @@
     end
 
     // AXI master and the register model
-    u_axi.step(cycle, axi_phase, aresetn_level, stimulus_aresetn(cycle + 1));
+    // The master takes axi_phase once the core reset has cleared it: from a
+    // random start it may read high while the divider is held.
+    u_axi.step(cycle, phase_trusted ? axi_phase : 1'b0, aresetn_level, stimulus_aresetn(cycle + 1));
     model_step(cycle, phase_trusted ? axi_phase : 1'b0, rst_level, aresetn_level);
     if (axi_phase === 1'b1 && phase_trusted) begin
       slave_reset_held = aresetn_level !== 1'b1;
@@ -895,7 +914,7 @@
       sym_in_pilot_ref = word[WORD_BITS + 1 -: 2];
       sym_in_data = word[WORD_BITS-1:0];
     end else begin
-      s_axi_aresetn = tail_aresetn;
+      s_axi_aresetn = stimulus_aresetn(cycle);
       rst_n = tail_rst_n;
       sym_in_valid = 0;
       sym_in_pilot_valid = 0;
@@ -937,11 +956,11 @@
   endtask
 
   function automatic int offer_read(logic [7:0] address, string label);
-    return u_axi.post(0, address, 0, 4'h0, NONE, NONE, label);
+    return u_axi.post(0, address, 0, 4'h0, response_of(address), NONE, NONE, label);
   endfunction
 
   function automatic int offer_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, string label);
-    return u_axi.post(1, address, data, strobe, NONE, NONE, label);
+    return u_axi.post(1, address, data, strobe, response_of(address), NONE, NONE, label);
   endfunction
 
   // slip counters and INFO at the end of the stream
@@ -955,8 +974,11 @@
     for (int i = 0; i < 3; i++)
       if (own_clears == 0 && u_axi.done(reads[i]) && u_axi.read_data[reads[i]] !== {16'd0, counter_lines[i][15:0]})
         fail($sformatf("final counter %0d reads %0d, counters.hex gives %0d", i, u_axi.read_data[reads[i]], counter_lines[i]));
-    if (u_axi.done(info))
+    if (u_axi.done(info)) begin
       lanes_figure = u_axi.read_data[info][7:0];
+      if (u_axi.read_data[info][31:24] !== REVISION_SPEC)
+        fail($sformatf("INFO reads 0x%08h, revision 0x%02h expected in bits 31 to 24", u_axi.read_data[info], REVISION_SPEC));
+    end
     $display("%s: final counters read, %0d errors", test_name, errors + u_axi.errors);
   endtask
 
@@ -965,6 +987,11 @@
     logic [7:0] unmapped [12] = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'h84, 8'h94, 8'hFC, 8'h01, 8'h05, 8'h16};
     logic [7:0] mapped [9] = '{ADDRESS_INFO, ADDRESS_FORMAT, ADDRESS_RING, ADDRESS_SCALE, ADDRESS_WEIGHT,
                                ADDRESS_SLIP_PLUS, ADDRESS_SLIP_MINUS, ADDRESS_SLIP_HALF, ADDRESS_SLIP_CLEAR};
+    logic [7:0] write_pairs [10] = '{ADDRESS_SCALE, 8'h0D, ADDRESS_RING, 8'h0E, ADDRESS_SLIP_CLEAR, 8'h84, ADDRESS_INFO, 8'hFF, 8'h21, 8'h30};
+    logic [7:0] read_pairs [10] = '{8'h0D, ADDRESS_SCALE, 8'h09, 8'h0E, ADDRESS_SLIP_CLEAR, ADDRESS_FORMAT, 8'hFF, ADDRESS_INFO, 8'h21, 8'h31};
+    logic [7:0] address;
+    logic [7:0] first_address;
+    logic [7:0] second_address;
     int write;
     int read;
     int second_write;
@@ -980,6 +1007,19 @@
       void'(offer_read(mapped[i], $sformatf("0x%02h after unmapped writes", mapped[i])));
     wait_idle(400, "unmapped addresses");
 
+    // Sweep every address. The reads run 128 addresses behind the writes so
+    // that each handshake edge pairs a different read and write, and each
+    // register is read after the writes to its neighbours.
+    for (int i = 0; i < 256; i++) begin
+      address = 8'(i);
+      void'(offer_write(address, response_of(address) == OKAY ? 32'h0 : 32'hFFFF_FFFF, 4'hF,
+                        $sformatf("sweep 0x%02h", address)));
+      void'(offer_read(address + 8'h80, $sformatf("sweep 0x%02h", address + 8'h80)));
+    end
+    foreach (mapped[i])
+      void'(offer_read(mapped[i], $sformatf("0x%02h after the sweep", mapped[i])));
+    wait_idle(2400, "address sweep");
+
     // read-only registers and unused bits
     foreach (mapped[i])
       if (mapped[i] != ADDRESS_SLIP_CLEAR)
@@ -1018,6 +1058,17 @@
                        u_axi.handshake_at[write], u_axi.handshake_at[read]));
     end
 
+    // a read and a write at one handshake edge, one or both unmapped
+    foreach (write_pairs[i]) begin
+      write = offer_write(write_pairs[i], 32'h5A5A_0000 + 32'(i), 4'hF,
+                          $sformatf("0x%02h with read of 0x%02h", write_pairs[i], read_pairs[i]));
+      read = offer_read(read_pairs[i], $sformatf("0x%02h with write of 0x%02h", read_pairs[i], write_pairs[i]));
+      wait_idle(100, "read and write together");
+      if (u_axi.handshake_at[write] != u_axi.handshake_at[read])
+        fail($sformatf("write of 0x%02h and read of 0x%02h met at edges %0d and %0d, not at one edge",
+                       write_pairs[i], read_pairs[i], u_axi.handshake_at[write], u_axi.handshake_at[read]));
+    end
+
     // No request is taken while a response waits for its ready.
     u_axi.overlap = 1;
     u_axi.stall(6, 6);
@@ -1034,6 +1085,25 @@
       fail($sformatf("read taken at edge %0d while the data of the last one waited until edge %0d",
                      u_axi.handshake_at[second_read], u_axi.response_at[read]));
 
+    // The same with one request of each pair unmapped. Its response bit must
+    // hold while the request behind it waits, and change at its handshake.
+    for (int order = 0; order < 2; order++) begin
+      first_address = order == 0 ? 8'h06 : ADDRESS_FORMAT;
+      second_address = order == 0 ? ADDRESS_FORMAT : 8'h06;
+      u_axi.overlap = 1;
+      u_axi.stall(6, 6);
+      write = offer_write(first_address, 32'(order), 4'hF, $sformatf("0x%02h under BREADY low", first_address));
+      second_write = offer_write(second_address, 32'(order + 1), 4'hF,
+                                 $sformatf("0x%02h behind a waiting response", second_address));
+      read = offer_read(second_address, $sformatf("0x%02h under RREADY low", second_address));
+      second_read = offer_read(first_address, $sformatf("0x%02h behind waiting data", first_address));
+      wait_idle(100, "responses under back pressure");
+      u_axi.overlap = 0;
+      if (u_axi.handshake_at[second_write] <= u_axi.response_at[write]
+          || u_axi.handshake_at[second_read] <= u_axi.response_at[read])
+        fail($sformatf("request taken while a response waited, order %0d", order));
+    end
+
     // SLIP_CLEAR needs its strobe and a one
     void'(offer_write(ADDRESS_SLIP_CLEAR, 32'h1, 4'hE, "SLIP_CLEAR without strobe"));
     for (int i = 0; i < 3; i++)
@@ -1058,17 +1128,22 @@
     int check;
     string name;
     u_axi.resets_expected = axi_reset;
-    for (int kind = 0; kind < 3; kind++)
+    for (int kind = 0; kind < 4; kind++)
       for (int offset = 0; offset < 8; offset++) begin
-        name = $sformatf("%s with %s reset at offset %0d%s", kind == 0 ? "write" : kind == 1 ? "read" : "write and read",
+        name = $sformatf("%s with %s reset at offset %0d%s",
+                         kind == 0 ? "write" : kind == 1 ? "read" : kind == 2 ? "write and read" : "unmapped write and read",
                          axi_reset ? "AXI" : "core", offset, offset % 2 ? " and the response held" : "");
         if (offset % 2)
           u_axi.stall(4, 4);
         write = NONE;
         read = NONE;
-        if (kind != 1)
+        if (kind == 3) begin
+          write = offer_write(8'h11, 32'hFFFF_FFFF, 4'hF, name);
+          read = offer_read(8'h13, name);
+        end
+        if (kind == 0 || kind == 2)
           write = offer_write(ADDRESS_WEIGHT, 32'h0001_0203 * (8 * kind + offset + 1), 4'hF, name);
-        if (kind != 0)
+        if (kind == 1 || kind == 2)
           read = offer_read(ADDRESS_WEIGHT, name);
         first = write != NONE ? write : read;
 
@@ -1112,6 +1187,71 @@
     $display("%s: %s resets within transfers done, %0d errors", test_name, axi_reset ? "AXI" : "core", errors + u_axi.errors);
   endtask
 
+  // the first axi_clk edge at or after cycle n while axi_clk runs
+  function automatic int axi_edge_from(int n);
+    return (n - series_release) % 2 ? n + 1 : n;
+  endfunction
+
+  // A read and a write of unmapped addresses, offered so that the first
+  // axi_clk edge after each kind of reset sees them. Both response bits are
+  // SLVERR going into the reset, which an AXI reset clears and a core reset
+  // keeps, and a mapped pair after each shows them fall.
+  task automatic unmapped_after_resets();
+    int read;
+    int write;
+    int last_low;
+    int release_cycle;
+    int first_edge;
+    string name;
+    for (int kind = 0; kind < 3; kind++) begin
+      name = kind == 0 ? "core reset" : kind == 1 ? "AXI reset" : "core and AXI reset";
+
+      // SLVERR on both channels
+      void'(offer_write(8'h44, 32'hFFFF_FFFF, 4'hF, {"unmapped before the ", name}));
+      void'(offer_read(8'h48, {"unmapped before the ", name}));
+      wait_idle(40, {"unmapped before the ", name});
+      repeat (3) tick();
+
+      // Post the pair before the reset. The master offers it in the first
+      // cycle after an AXI reset. A core reset stops axi_clk, so the master
+      // offers it at the last edge before the stop, which the slave cannot
+      // tell from the first cycle after the reset.
+      write = offer_write(8'hC4, 32'hFFFF_FFFF, 4'hF, {"unmapped first after the ", name});
+      read = offer_read(8'hC8, {"unmapped first after the ", name});
+      if (kind != 1) begin
+        tail_rst_n = 0;
+        tail_aresetn = kind == 0;
+        repeat (8) tick();
+        tail_rst_n = 1;
+        release_cycle = cycle + 1;
+        first_edge = release_cycle + 2;
+      end
+      if (kind == 0) begin
+        last_low = NONE;
+      end else begin
+        // four axi_clk edges with s_axi_aresetn low, and its rise known a cycle ahead
+        last_low = kind == 1 ? axi_edge_from(cycle + 1) + 6 : release_cycle + 8;
+        tail_aresetn = 0;
+        tail_aresetn_rise = last_low + 1;
+        first_edge = last_low + 2;
+      end
+      wait_done(write, 80, {"unmapped first after the ", name});
+      wait_done(read, 80, {"unmapped first after the ", name});
+      tail_aresetn = 1;
+      tail_aresetn_rise = NONE;
+      if (u_axi.handshake_at[write] != first_edge + 2 || u_axi.handshake_at[read] != first_edge + 2)
+        fail($sformatf("after the %s, first axi_clk edge %0d: unmapped write and read have their handshakes at edges %0d and %0d, expected %0d",
+                       name, first_edge, u_axi.handshake_at[write], u_axi.handshake_at[read], first_edge + 2));
+
+      // OKAY again
+      void'(offer_write(ADDRESS_INFO, 32'hFFFF_FFFF, 4'hF, {"INFO after the ", name}));
+      void'(offer_read(ADDRESS_INFO, {"INFO after the ", name}));
+      wait_idle(40, {"mapped after the ", name});
+      repeat (3) tick();
+    end
+    $display("%s: unmapped accesses after each kind of reset done, %0d errors", test_name, errors + u_axi.errors);
+  endtask
+
   task automatic finish_run();
     int total;
     if (finished)
@@ -1129,6 +1269,8 @@
     $display("%s: %0d cycles, %0d with sym_out_valid wrong, %0d with sym_out_data wrong",
              test_name, cycle, valid_mismatches, word_mismatches);
     $display("%s: %0d AXI transfers, %0d axi_phase checks, %0d errors", test_name, u_axi.count, phase_checked, total);
+    $display("%s: %0d responses of SLVERR, response bits checked in %0d cycles", test_name,
+             u_axi.error_responses, u_axi.level_checks);
     $display("%s: register file read enables: %0d checks on %0d register files, %0d reads, %0d wrong",
              test_name, fakeregfile_64x64_reads::checks, fakeregfile_64x64_reads::instances,
              fakeregfile_64x64_reads::reads, fakeregfile_64x64_reads::wrong);
@@ -1156,7 +1298,7 @@
   // stream, drain and the checks of each run
   task automatic run_stream();
     stream_end = (expect_cycles > stimulus_cycles + LATENCY_SPEC ? expect_cycles : stimulus_cycles + LATENCY_SPEC) + 1;
-    watchdog_cycles = stream_end + 3000;
+    watchdog_cycles = stream_end + (is_axi || is_reset_run ? 6000 : 3000);
     check_counter_file();
     plan_operations();
 
@@ -1186,6 +1328,8 @@
       reset_in_transfers(0);
     if (test_name == "reset_axi" || test_name == "reset_both")
       reset_in_transfers(1);
+    if (is_reset_run)
+      unmapped_after_resets();
     repeat (4) tick();
   endtask
 
--- a/tb/unit/cpr_axi_unit_tb.sv
+++ b/tb/unit/cpr_axi_unit_tb.sv
@@ -53,7 +53,7 @@
 
   function automatic logic [31:0] expected_read(input logic [7:0] address);
     case (address)
-      8'h00:   return {8'd0, 8'(REACH), 8'(LATENCY), 8'(LANES)};
+      8'h00:   return {8'h01, 8'(REACH), 8'(LATENCY), 8'(LANES)};
       8'h04:   return shadow[1] & 32'h1;
       8'h08:   return shadow[2];
       8'h0C:   return shadow[3] & 32'hFFFF;
@@ -65,6 +65,14 @@
     endcase
   endfunction
 
+  // OKAY for every register, read-only and write-only ones included
+  function automatic logic [1:0] expected_response(input logic [7:0] address);
+    case (address)
+      8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20: return 2'b00;
+      default: return 2'b10;
+    endcase
+  endfunction
+
   task automatic reset_shadow();
     shadow = '{default: 32'd0};
     shadow[2] = 32'h3800_1800;
@@ -97,6 +105,12 @@
   int          reads;
   int          clears;
   logic [31:0] read_expected;
+  logic [1:0]  bresp_expected;
+  logic [1:0]  rresp_expected;
+  bit          write_seen [256];
+  bit          read_seen [256];
+  int          addresses_written;
+  int          addresses_read;
 
   task automatic check(input bit condition, input string message);
     if (!condition) begin
@@ -133,12 +147,14 @@
     bit write_now;
     bit read_now;
     check(s_axi_awready == s_axi_wready, "AWREADY and WREADY differ");
-    check(s_axi_bresp == 2'b00 && s_axi_rresp == 2'b00, "response is not OKAY");
 
     if (!aresetn_before) begin
       check(!s_axi_awready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
             "handshake outputs not low after a reset edge");
       check(!slip_clear, "SLIP_CLEAR request after a reset edge");
+      check(s_axi_bresp === 2'b00 && s_axi_rresp === 2'b00, "response bits not OKAY after a reset edge");
+      bresp_expected = 2'b00;
+      rresp_expected = 2'b00;
       reset_shadow();
       return;
     end
@@ -153,6 +169,9 @@
     if (write_now) begin
       int index;
       writes++;
+      bresp_expected = expected_response(awaddr_before);
+      addresses_written += !write_seen[awaddr_before];
+      write_seen[awaddr_before] = 1;
       check(s_axi_bvalid, "BVALID did not rise at the handshake edge");
       index = index_of(awaddr_before);
       if (index >= 1 && index <= 4) begin
@@ -185,6 +204,9 @@
     end
     if (read_now) begin
       reads++;
+      rresp_expected = expected_response(araddr_before);
+      addresses_read += !read_seen[araddr_before];
+      read_seen[araddr_before] = 1;
       check(s_axi_rvalid, "RVALID did not rise at the handshake edge");
       check(s_axi_rdata == read_expected,
             $sformatf("read of %h gave %h, expected %h", araddr_before, s_axi_rdata, read_expected));
@@ -194,6 +216,12 @@
     end else begin
       check(!s_axi_rvalid, "RVALID without a read");
     end
+
+    // response bits change only at a handshake edge of their channel
+    check(s_axi_bresp === bresp_expected,
+          $sformatf("BRESP %b, expected %b", s_axi_bresp, bresp_expected));
+    check(s_axi_rresp === rresp_expected,
+          $sformatf("RRESP %b, expected %b", s_axi_rresp, rresp_expected));
   endtask
 
   // configuration outputs follow the registers
@@ -214,14 +242,21 @@
     bit aw_done;
     bit w_done;
     bit ar_done;
+    bit before_reset;
     aw_done = awready_before & awvalid_before;
     w_done  = wready_before & wvalid_before;
     ar_done = arready_before & arvalid_before;
 
+    // Only unmapped addresses shortly before each reset, so that both
+    // response bits are SLVERR when it comes.
+    before_reset = n % 9000 >= 8960;
+
     // hold each valid until its handshake
     if (!s_axi_awvalid || aw_done) begin
       s_axi_awvalid = ($urandom_range(2) == 0);
-      s_axi_awaddr  = addresses[$urandom_range(11)];
+      s_axi_awaddr  = ($urandom_range(3) == 0) ? 8'($urandom) : addresses[$urandom_range(11)];
+      if (before_reset)
+        s_axi_awaddr = addresses[9 + $urandom_range(2)];
     end
     if (!s_axi_wvalid || w_done) begin
       s_axi_wvalid = ($urandom_range(2) == 0);
@@ -234,7 +269,13 @@
     end
     if (!s_axi_arvalid || ar_done) begin
       s_axi_arvalid = ($urandom_range(2) == 0);
-      s_axi_araddr  = ($urandom_range(3) == 0) ? s_axi_awaddr : addresses[$urandom_range(11)];
+      case ($urandom_range(5))
+        0, 1:    s_axi_araddr = s_axi_awaddr;
+        2:       s_axi_araddr = 8'($urandom);
+        default: s_axi_araddr = addresses[$urandom_range(11)];
+      endcase
+      if (before_reset)
+        s_axi_araddr = addresses[9 + $urandom_range(2)];
     end
     s_axi_bready = ($urandom_range(2) != 0);
     s_axi_rready = ($urandom_range(2) != 0);
@@ -257,6 +298,10 @@
     reads = 0;
     clears = 0;
     read_expected = '0;
+    bresp_expected = 2'b00;
+    rresp_expected = 2'b00;
+    addresses_written = 0;
+    addresses_read = 0;
     reset_shadow();
     s_axi_aresetn = 1'b0;
     s_axi_awvalid = 1'b0;
@@ -292,7 +337,8 @@
 
     $display("cpr_axi_unit_tb: %0d writes, %0d reads, %0d clears, %0d errors",
              writes, reads, clears, errors);
-    if (errors != 0 || writes < 100 || reads < 100 || clears == 0) begin
+    $display("cpr_axi_unit_tb: %0d of 256 addresses written, %0d of 256 read", addresses_written, addresses_read);
+    if (errors != 0 || writes < 100 || reads < 100 || clears == 0 || addresses_written != 256 || addresses_read != 256) begin
       $fatal(1, "cpr_axi_unit_tb: FAIL");
     end
     $display("cpr_axi_unit_tb: PASS");
