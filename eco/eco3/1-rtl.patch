ECO 3: the AXI reset pin holds the five handshake outputs low while it is low; revision 3

diff --git a/rtl/cpr_axi.sv b/rtl/cpr_axi.sv
index fe6c520..bf00ab2 100644
--- a/rtl/cpr_axi.sv
+++ b/rtl/cpr_axi.sv
@@ -69,6 +69,11 @@ module cpr_axi
   logic [31:0] read_value;
   logic        write_error;
   logic        read_error;
+  logic        awready;
+  logic        wready;
+  logic        bvalid;
+  logic        arready;
+  logic        rvalid;
 
   // An address without a register answers SLVERR, a read-only or
   // write-only register OKAY.
@@ -84,47 +89,55 @@ module cpr_axi
   assign s_axi_rresp = {read_error, 1'b0};
 
   // write handshake
-  assign write_accept = s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
-  assign write_now    = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
+  assign write_accept = s_axi_awvalid & s_axi_wvalid & ~awready & ~bvalid;
+  assign write_now    = awready & s_axi_awvalid & s_axi_wvalid;
 
   always_ff @(posedge axi_clk) begin
     if (!s_axi_aresetn) begin
-      s_axi_awready <= 1'b0;
-      s_axi_wready  <= 1'b0;
-      s_axi_bvalid  <= 1'b0;
-      write_error   <= 1'b0;
+      awready     <= 1'b0;
+      wready      <= 1'b0;
+      bvalid      <= 1'b0;
+      write_error <= 1'b0;
     end else begin
-      s_axi_awready <= write_accept;
-      s_axi_wready  <= write_accept;
+      awready <= write_accept;
+      wready  <= write_accept;
       if (write_now) begin
-        s_axi_bvalid <= 1'b1;
-        write_error  <= ~mapped(s_axi_awaddr);
+        bvalid      <= 1'b1;
+        write_error <= ~mapped(s_axi_awaddr);
       end else if (s_axi_bready) begin
-        s_axi_bvalid <= 1'b0;
+        bvalid <= 1'b0;
       end
     end
   end
 
   // read handshake
-  assign read_accept = s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
-  assign read_now    = s_axi_arready & s_axi_arvalid;
+  assign read_accept = s_axi_arvalid & ~arready & ~rvalid;
+  assign read_now    = arready & s_axi_arvalid;
 
   always_ff @(posedge axi_clk) begin
     if (!s_axi_aresetn) begin
-      s_axi_arready <= 1'b0;
-      s_axi_rvalid  <= 1'b0;
-      read_error    <= 1'b0;
+      arready    <= 1'b0;
+      rvalid     <= 1'b0;
+      read_error <= 1'b0;
     end else begin
-      s_axi_arready <= read_accept;
+      arready <= read_accept;
       if (read_now) begin
-        s_axi_rvalid <= 1'b1;
-        read_error   <= ~mapped(s_axi_araddr);
+        rvalid     <= 1'b1;
+        read_error <= ~mapped(s_axi_araddr);
       end else if (s_axi_rready) begin
-        s_axi_rvalid <= 1'b0;
+        rvalid <= 1'b0;
       end
     end
   end
 
+  // The registers reset only at an axi_clk edge, which never comes while
+  // rst_n is low, so the reset pin holds the five outputs low itself.
+  assign s_axi_awready = awready & s_axi_aresetn;
+  assign s_axi_wready  = wready & s_axi_aresetn;
+  assign s_axi_bvalid  = bvalid & s_axi_aresetn;
+  assign s_axi_arready = arready & s_axi_aresetn;
+  assign s_axi_rvalid  = rvalid & s_axi_aresetn;
+
   // registers
   function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                         input logic [3:0] strobe);
diff --git a/rtl/louvar_cpr.sv b/rtl/louvar_cpr.sv
index 90924f5..508efd4 100644
--- a/rtl/louvar_cpr.sv
+++ b/rtl/louvar_cpr.sv
@@ -4,7 +4,7 @@ module louvar_cpr
 #(
   // The revision that INFO[31:24] reads: the revision field's tie cells
   // give it (cpr_revision).
-  parameter logic [7:0] REVISION = 8'h02
+  parameter logic [7:0] REVISION = 8'h03
 ) (
   // clock and reset, south
   input  logic                     clk,
