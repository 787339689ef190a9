--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -5,7 +5,7 @@
 );
 
   // Metal revision of this netlist; a metal-only change moves a bit to its other tie
-  localparam logic [7:0] METAL = 8'h00;
+  localparam logic [7:0] METAL = 8'h01;
 
   logic [7:0] high;
   logic [7:0] low;
--- a/rtl/mlfq_result_pipe.sv
+++ b/rtl/mlfq_result_pipe.sv
@@ -33,6 +33,7 @@
   logic                        p8_table_error;
   logic [THRESHOLDS-1:0]       p8_reached;
   logic [2:0]                  queue;
+  logic [2:0]                  p9_queue;
 
   logic [STAGES-1:0]           stage_valid;
   logic [STAGES-1:0][RESULT_BITS-1:0] stage_data;
@@ -71,6 +72,9 @@
     end
   end
 
+  // Keep the control class in queue 0
+  assign p9_queue = (p8_class == 2'd3) ? 3'd0 : queue;
+
   // P9 to P12
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
@@ -81,7 +85,7 @@
   end
 
   always_ff @(posedge core_clk) begin
-    stage_data <= {stage_data[STAGES-2:0], {p8_table_error, p8_finished, p8_new_flow, p8_class, queue, p8_handle}};
+    stage_data <= {stage_data[STAGES-2:0], {p8_table_error, p8_finished, p8_new_flow, p8_class, p9_queue, p8_handle}};
   end
 
   assign result_valid = stage_valid[STAGES-1];
