ECO 2: FORMAT[1] (SLIP_OFF) holds the pilot slip correction off; revision 2
diff --git a/rtl/cpr_axi.sv b/rtl/cpr_axi.sv
--- a/rtl/cpr_axi.sv
+++ b/rtl/cpr_axi.sv
@@ -33,6 +33,7 @@ module cpr_axi
   output logic        slip_clear,
 
   output logic        cfg_format,
+  output logic        cfg_slip_off,
   output logic [15:0] cfg_ring_inner,
   output logic [15:0] cfg_ring_outer,
   output logic [7:0]  cfg_scale_inner,
@@ -57,6 +58,7 @@ module cpr_axi
   assign info = {revision, 8'(REACH), 8'(LATENCY), 8'(LANES)};
 
   logic        format;
+  logic        slip_off;
   logic [31:0] ring;
   logic [15:0] scale;
   logic [23:0] weight;
@@ -136,13 +138,19 @@ module cpr_axi
 
   always_ff @(posedge axi_clk) begin
     if (!s_axi_aresetn) begin
-      format <= 1'b0;
-      ring   <= 32'h3800_1800;
-      scale  <= 16'h0280;
-      weight <= 24'h40_4040;
+      format   <= 1'b0;
+      slip_off <= 1'b0;
+      ring     <= 32'h3800_1800;
+      scale    <= 16'h0280;
+      weight   <= 24'h40_4040;
     end else if (write_now) begin
       case (s_axi_awaddr)
-        ADDR_FORMAT: if (s_axi_wstrb[0]) format <= s_axi_wdata[0];
+        ADDR_FORMAT: begin
+          if (s_axi_wstrb[0]) begin
+            format   <= s_axi_wdata[0];
+            slip_off <= s_axi_wdata[1];
+          end
+        end
         ADDR_RING:   ring   <= merge(ring, s_axi_wdata, s_axi_wstrb);
         ADDR_SCALE:  scale  <= 16'(merge({16'd0, scale}, s_axi_wdata, s_axi_wstrb));
         ADDR_WEIGHT: weight <= 24'(merge({8'd0, weight}, s_axi_wdata, s_axi_wstrb));
@@ -165,7 +173,7 @@ module cpr_axi
   always_comb begin
     case (s_axi_araddr)
       ADDR_INFO:       read_value = info;
-      ADDR_FORMAT:     read_value = {31'd0, format};
+      ADDR_FORMAT:     read_value = {30'd0, slip_off, format};
       ADDR_RING:       read_value = ring;
       ADDR_SCALE:      read_value = {16'd0, scale};
       ADDR_WEIGHT:     read_value = {8'd0, weight};
@@ -184,6 +192,7 @@ module cpr_axi
 
   // configuration outputs
   assign cfg_format      = format;
+  assign cfg_slip_off    = slip_off;
   assign cfg_ring_inner  = ring[15:0];
   assign cfg_ring_outer  = ring[31:16];
   assign cfg_scale_inner = scale[7:0];
diff --git a/rtl/cpr_slip.sv b/rtl/cpr_slip.sv
--- a/rtl/cpr_slip.sv
+++ b/rtl/cpr_slip.sv
@@ -22,6 +22,7 @@ module cpr_slip
   output logic [AGE_BITS-1:0]   slip_age,
   output logic [5:0]            slip_position,
 
+  input  logic                  slip_off,
   input  logic                  clear_request,
   input  logic                  axi_phase,
   output logic [15:0]           slip_plus,
@@ -201,8 +202,17 @@ module cpr_slip
 
   assign error        = raw_quadrant24 - own_quadrant - place24.ref_quadrant;
 
+  // copy SLIP_OFF into the core clock
+  // The copy is kept as an enable, so that the flop's inverted output
+  // gives SLIP_OFF itself where the pair logic needs it.
+  logic slip_on;
+
+  always_ff @(posedge clk) begin
+    slip_on <= ~slip_off;
+  end
+
   // fire on a pair with the same nonzero error
-  assign slip_fire  = valid24 & stored_valid & (error == stored_error) & (error != 2'd0);
+  assign slip_fire  = valid24 & stored_valid & slip_on & (error == stored_error) & (error != 2'd0);
   assign slip_error = error;
 
   // keep the previous pilot and its age in cycles, saturating past REACH
diff --git a/rtl/louvar_cpr.sv b/rtl/louvar_cpr.sv
--- a/rtl/louvar_cpr.sv
+++ b/rtl/louvar_cpr.sv
@@ -4,7 +4,7 @@ module louvar_cpr
 #(
   // The revision that INFO[31:24] reads: the revision field's tie cells
   // give it (cpr_revision).
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   // clock and reset, south
   input  logic                     clk,
@@ -121,6 +121,7 @@ module louvar_cpr
 
   // AXI slave and configuration
   logic        axi_format;
+  logic        axi_slip_off;
   logic [15:0] axi_ring_inner;
   logic [15:0] axi_ring_outer;
   logic [7:0]  axi_scale_inner;
@@ -175,6 +176,7 @@ module louvar_cpr
     .slip_half       (slip_half),
     .slip_clear      (slip_clear),
     .cfg_format      (axi_format),
+    .cfg_slip_off    (axi_slip_off),
     .cfg_ring_inner  (axi_ring_inner),
     .cfg_ring_outer  (axi_ring_outer),
     .cfg_scale_inner (axi_scale_inner),
@@ -384,6 +386,7 @@ module louvar_cpr
     .slip_error    (slip_error),
     .slip_age      (slip_age),
     .slip_position (slip_position),
+    .slip_off      (axi_slip_off),
     .clear_request (slip_clear),
     .axi_phase     (axi_phase),
     .slip_plus     (slip_plus),
