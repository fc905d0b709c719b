--- a/rtl/rfp.sv
+++ b/rtl/rfp.sv
@@ -84,6 +84,7 @@
   logic       cfg_enable;
   logic       cfg_stride_en;
   logic       cfg_context_en;
+  logic       cfg_single_probe;
   logic [1:0] cfg_stride_thresh;
   logic [1:0] cfg_context_thresh;
 
@@ -314,6 +315,7 @@
     .clk             (clk),
     .rst             (rst),
     .probe_slot_free (probe_slot_free),
+    .single_probe    (cfg_single_probe),
     .ent_wait        (ent_wait),
     .ent_addr        (ent_addr),
     .probe_issue     (probe_issue),
@@ -426,6 +428,7 @@
     .cfg_enable         (cfg_enable),
     .cfg_stride_en      (cfg_stride_en),
     .cfg_context_en     (cfg_context_en),
+    .cfg_single_probe   (cfg_single_probe),
     .cfg_stride_thresh  (cfg_stride_thresh),
     .cfg_context_thresh (cfg_context_thresh)
   );
--- a/rtl/rfp_probe.sv
+++ b/rtl/rfp_probe.sv
@@ -9,6 +9,9 @@
   // S0 pins
   input  logic [2:0]                probe_slot_free,
 
+  // CTRL bit 3
+  input  logic                      single_probe,
+
   input  logic [ENTRIES-1:0]        ent_wait,
   input  logic [ENTRIES*ADDR_W-1:0] ent_addr,
 
@@ -119,7 +122,8 @@
 
   assign any_free    = |s1_free;
   assign two_free    = |second_slot;
-  assign contest     = candidate[0] & candidate[1] & any_free & ~two_free;
+  // in single-probe mode two free slots count as one
+  assign contest     = candidate[0] & candidate[1] & any_free & (~two_free | single_probe);
 
   always_comb begin
     probe_issue[0] = candidate[0] & any_free & ~(contest & turn);
--- a/rtl/rfp_regport.sv
+++ b/rtl/rfp_regport.sv
@@ -36,6 +36,7 @@
   output logic        cfg_enable,
   output logic        cfg_stride_en,
   output logic        cfg_context_en,
+  output logic        cfg_single_probe,
   output logic [1:0]  cfg_stride_thresh,
   output logic [1:0]  cfg_context_thresh
 );
@@ -130,18 +131,18 @@
   end
 
   // configuration
-  logic [2:0] ctrl;
+  logic [3:0] ctrl;
   logic [1:0] stride_thresh;
   logic [1:0] context_thresh;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ctrl <= 3'b111;
+      ctrl <= 4'b0111;
       stride_thresh <= 2'd2;
       context_thresh <= 2'd3;
     end
     else if (write_access && hold_addr == 8'h00) begin
-      ctrl <= hold_wdata[2:0];
+      ctrl <= hold_wdata[3:0];
     end
     else if (write_access && hold_addr == 8'h01) begin
       stride_thresh <= hold_wdata[1:0];
@@ -152,6 +153,7 @@
   assign cfg_enable = ctrl[0];
   assign cfg_stride_en = ctrl[1];
   assign cfg_context_en = ctrl[2];
+  assign cfg_single_probe = ctrl[3];
   assign cfg_stride_thresh = stride_thresh;
   assign cfg_context_thresh = context_thresh;
 
@@ -262,7 +264,7 @@
   always_comb begin
     read_value = '0;
     case (hold_addr)
-      8'h00: read_value[2:0] = ctrl;
+      8'h00: read_value[3:0] = ctrl;
       8'h01: begin
         read_value[1:0] = stride_thresh;
         read_value[9:8] = context_thresh;
