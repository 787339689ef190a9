--- a/rtl/mlfq_demoter.sv
+++ b/rtl/mlfq_demoter.sv
@@ -100,6 +100,8 @@
   logic [4:0]                            broadcast_index;
   logic [31:0]                           broadcast_value;
   logic [THRESHOLD_SLOTS-1:0][31:0]      threshold;
+  logic                                  threshold_hold;
+  logic                                  set_pending;
 
   // epochs
   logic                                  boundary;
@@ -352,6 +354,8 @@
     .scan_data(scan_data),
     .clear_valid(clear_valid),
     .busy(scan_busy),
+    .threshold_hold(threshold_hold),
+    .set_pending(set_pending),
     .broadcast_valid(broadcast_valid),
     .broadcast_index(broadcast_index),
     .broadcast_value(broadcast_value),
@@ -414,6 +418,7 @@
     .epoch_id(current_epoch_id),
     .scan_busy(scan_busy),
     .active_bank(active_bank),
+    .set_pending(set_pending),
     .epoch_count(epoch_count),
     .drop_count(drop_count),
     .parity_count(parity_count),
@@ -421,6 +426,7 @@
     .threshold(threshold),
     .sweep_enable(sweep_enable),
     .idle_epochs(idle_epochs),
+    .threshold_hold(threshold_hold),
     .inject(inject),
     .length_write(length_write),
     .quantile(quantile)
--- a/rtl/mlfq_epoch_scan.sv
+++ b/rtl/mlfq_epoch_scan.sv
@@ -23,6 +23,8 @@
 
   // thresholds and their broadcast
   output logic                                      busy,
+  input  logic                                      threshold_hold,
+  output logic                                      set_pending,
   output logic                                      broadcast_valid,
   output logic [4:0]                                broadcast_index,
   output logic [31:0]                               broadcast_value,
@@ -327,7 +329,33 @@
 
   // Clear the bank's counts once the last bin is compared, then send the 28 thresholds in index order.
   assign clear_valid = (phase == DRAIN) && last_compare;
-  assign broadcast_valid = phase == BROADCAST;
+
+  // Sample the hold at the broadcast's first edge and keep the sample for the other 27 edges.
+  logic broadcast_phase;
+  logic first_broadcast;
+  logic held;
+  logic held_sample;
+
+  assign broadcast_phase = phase == BROADCAST;
+  assign first_broadcast = broadcast_phase && (position[4:0] == 5'd0);
+  assign held = first_broadcast ? threshold_hold : held_sample;
+
+  always_ff @(posedge clock) begin
+    held_sample <= held;
+  end
+
+  assign broadcast_valid = broadcast_phase && !held;
+
+  // A set is pending from its broadcast's first edge until the swap at the next scan's start.
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      set_pending <= 1'b0;
+    end else if (first_broadcast && !threshold_hold) begin
+      set_pending <= 1'b1;
+    end else if (start) begin
+      set_pending <= 1'b0;
+    end
+  end
   assign broadcast_index = position[4:0];
 
   always_comb begin
--- a/rtl/mlfq_regfile.sv
+++ b/rtl/mlfq_regfile.sv
@@ -21,6 +21,7 @@
   input  logic [EPOCH_BITS-1:0]                epoch_id,
   input  logic                                 scan_busy,
   input  logic                                 active_bank,
+  input  logic                                 set_pending,
   input  logic [31:0]                          epoch_count,
   input  logic [PARTITIONS-1:0][31:0]          drop_count,
   input  logic [PARTITIONS-1:0][31:0]          parity_count,
@@ -30,6 +31,7 @@
   // configuration
   output logic                                 sweep_enable,
   output logic [4:0]                           idle_epochs,
+  output logic                                 threshold_hold,
   output logic [PARTITIONS-1:0]                inject,
   output logic                                 length_write,
   output logic [THRESHOLD_SLOTS-1:0][15:0]     quantile
@@ -89,9 +91,11 @@
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       sweep_enable <= 1'b1;
+      threshold_hold <= 1'b0;
       idle_epochs <= 5'(IDLE_EPOCHS_RESET);
     end else if (write_access && (request_address == REG_CONTROL)) begin
       sweep_enable <= request_wdata[0];
+      threshold_hold <= request_wdata[1];
       idle_epochs <= request_wdata[12:8];
     end
   end
@@ -149,7 +153,7 @@
   assign slot_valid = !request_address[7];
   assign aligned = request_address[1:0] == 2'b00;
 
-  assign status = {14'd0, active_bank, scan_busy, 2'd0, epoch_id, 2'd0, partition_ready, top_ready, top_ready && (partition_ready == '1)};
+  assign status = {13'd0, set_pending, active_bank, scan_busy, 2'd0, epoch_id, 2'd0, partition_ready, top_ready, top_ready && (partition_ready == '1)};
 
   always_comb begin
     small_value = '0;
@@ -163,7 +167,7 @@
       case (word)
         REG_ID[7:2]: small_value = BLOCK_ID;
         REG_STATUS[7:2]: small_value = status;
-        REG_CONTROL[7:2]: small_value = {19'd0, idle_epochs, 7'd0, sweep_enable};
+        REG_CONTROL[7:2]: small_value = {19'd0, idle_epochs, 6'd0, threshold_hold, sweep_enable};
         REG_EPOCH_LENGTH[7:2]: small_value = epoch_length;
         REG_EPOCH_COUNT[7:2]: small_value = epoch_count;
         default: small_value = '0;
