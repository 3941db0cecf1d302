--- a/rtl/cpr_axi.sv
+++ b/rtl/cpr_axi.sv
@@ -49,7 +49,9 @@
   localparam logic [7:0] ADDR_SLIP_HALF  = 8'h1C;
   localparam logic [7:0] ADDR_SLIP_CLEAR = 8'h20;
 
-  localparam logic [31:0] INFO = {8'd0, 8'(REACH), 8'(LATENCY), 8'(LANES)};
+  localparam logic [7:0] REVISION = 8'h01;
+
+  localparam logic [31:0] INFO = {REVISION, 8'(REACH), 8'(LATENCY), 8'(LANES)};
 
   logic        format;
   logic [31:0] ring;
@@ -60,9 +62,21 @@
   logic        read_accept;
   logic        read_now;
   logic [31:0] read_value;
+  logic        write_error;
+  logic        read_error;
+
+  // An address without a register answers SLVERR, a read-only or
+  // write-only register OKAY.
+  function automatic logic mapped(input logic [7:0] address);
+    case (address)
+      ADDR_INFO, ADDR_FORMAT, ADDR_RING, ADDR_SCALE, ADDR_WEIGHT,
+      ADDR_SLIP_PLUS, ADDR_SLIP_MINUS, ADDR_SLIP_HALF, ADDR_SLIP_CLEAR: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
 
-  assign s_axi_bresp = 2'b00;
-  assign s_axi_rresp = 2'b00;
+  assign s_axi_bresp = {write_error, 1'b0};
+  assign s_axi_rresp = {read_error, 1'b0};
 
   // write handshake
   assign write_accept = s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
@@ -73,11 +87,13 @@
       s_axi_awready <= 1'b0;
       s_axi_wready  <= 1'b0;
       s_axi_bvalid  <= 1'b0;
+      write_error   <= 1'b0;
     end else begin
       s_axi_awready <= write_accept;
       s_axi_wready  <= write_accept;
       if (write_now) begin
         s_axi_bvalid <= 1'b1;
+        write_error  <= ~mapped(s_axi_awaddr);
       end else if (s_axi_bready) begin
         s_axi_bvalid <= 1'b0;
       end
@@ -92,10 +108,12 @@
     if (!s_axi_aresetn) begin
       s_axi_arready <= 1'b0;
       s_axi_rvalid  <= 1'b0;
+      read_error    <= 1'b0;
     end else begin
       s_axi_arready <= read_accept;
       if (read_now) begin
         s_axi_rvalid <= 1'b1;
+        read_error   <= ~mapped(s_axi_araddr);
       end else if (s_axi_rready) begin
         s_axi_rvalid <= 1'b0;
       end
