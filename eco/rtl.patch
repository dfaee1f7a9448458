diff --git a/rtl/vfe.sv b/rtl/vfe.sv
index a6b4208..868bf6a 100644
--- a/rtl/vfe.sv
+++ b/rtl/vfe.sv
@@ -202,6 +202,7 @@ module vfe #(
   logic          stray_event;
   logic          doorbell_event;
   logic          notification_event;
+  logic          dropped_event;
 
   // AHB CROSSING
   logic          request_level;
@@ -388,7 +389,8 @@ module vfe #(
     .table_done         (doorbell_table_done),
     .table_error        (table_error),
     .doorbell_event     (doorbell_event),
-    .notification_event (notification_event)
+    .notification_event (notification_event),
+    .dropped_event      (dropped_event)
   );
 
   vfe_mailbox u_mailbox (
@@ -530,7 +532,8 @@ module vfe #(
     .timeout_event      (timeout_event),
     .stray_event        (stray_event),
     .doorbell_event     (doorbell_event),
-    .notification_event (notification_event)
+    .notification_event (notification_event),
+    .dropped_event      (dropped_event)
   );
 
   vfe_ahb_slave u_ahb_slave (
diff --git a/rtl/vfe_csr.sv b/rtl/vfe_csr.sv
index 08e7930..676b0ed 100644
--- a/rtl/vfe_csr.sv
+++ b/rtl/vfe_csr.sv
@@ -47,7 +47,8 @@ module vfe_csr #(
   input  logic         timeout_event,
   input  logic         stray_event,
   input  logic         doorbell_event,
-  input  logic         notification_event
+  input  logic         notification_event,
+  input  logic         dropped_event
 );
 
   import vfe_pkg::SPACE_DESC, vfe_pkg::SPACE_WRITABLE, vfe_pkg::SPACE_CLEAR, vfe_pkg::SPACE_QUEUE;
@@ -299,8 +300,24 @@ module vfe_csr #(
   assign doorbells     = counter[4];
   assign notifications = counter[5];
 
+  // DROPPED DOORBELLS
+  // A write clears the count. A drop in the clearing write's cycle counts after the clear.
+  logic [15:0] dropped_doorbells;
+  logic        dropped_clear;
+
+  assign dropped_clear = csr_write & (address[7:0] == 8'h40);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      dropped_doorbells <= 16'd0;
+    end else if (dropped_clear) begin
+      dropped_doorbells <= {15'd0, dropped_event};
+    end else if (dropped_event & ~&dropped_doorbells) begin
+      dropped_doorbells <= dropped_doorbells + 16'd1;
+    end
+  end
+
   // READ MUX
-  // The reserved counter address reads zero.
   always_comb begin
     case (address[7:0])
       8'h00:   csr_read = {31'b0, engine_enable};
@@ -315,6 +332,7 @@ module vfe_csr #(
       8'h2C:   csr_read = stray_replies;
       8'h30:   csr_read = doorbells;
       8'h34:   csr_read = notifications;
+      8'h40:   csr_read = {16'b0, dropped_doorbells};
       default: csr_read = 32'd0;
     endcase
   end
diff --git a/rtl/vfe_doorbell.sv b/rtl/vfe_doorbell.sv
index 2e4a622..0d91d2c 100644
--- a/rtl/vfe_doorbell.sv
+++ b/rtl/vfe_doorbell.sv
@@ -47,7 +47,8 @@ module vfe_doorbell (
   output logic         table_done,
   output logic         table_error,        // the queue-row write was refused for want of a slot
   output logic         doorbell_event,
-  output logic         notification_event
+  output logic         notification_event,
+  output logic         dropped_event       // a doorbell failed the index check
 );
 
   localparam int SLOTS = 4;
@@ -86,6 +87,11 @@ module vfe_doorbell (
   logic         refuse_lower;
   logic         refuse;
   logic         post;
+  logic         index_valid;
+  logic         producer_wrapped;
+  logic         stored_wrapped;
+  logic         applied;
+  logic         dropped;
   logic [47:0]  notification;
 
   logic [47:0]  slot_data [SLOTS];
@@ -197,11 +203,21 @@ module vfe_doorbell (
   assign refuse_upper = rmw_upper_arming & ~slot_free & old_row[50];
   assign refuse_lower = rmw_lower_write & ~slot_free & old_row[48] & old_row[49] & old_row[50];
   assign refuse       = refuse_upper | refuse_lower;
-  assign post         = (rmw_doorbell & (~old_row[48] | old_row[49])) | rearm;
+  assign post         = (applied & (~old_row[48] | old_row[49])) | rearm;
+
+  // INDEX CHECK
+  // The new producer index must lie below the size and no closer to the consumer index than the stored
+  // one along the ring. A dropped doorbell rewrites the row unchanged.
+  assign producer_wrapped = rmw_data[15:0] < old_row[31:16];
+  assign stored_wrapped   = old_row[15:0] < old_row[31:16];
+  assign index_valid      = (rmw_data[15:0] < old_row[47:32]) &
+                            ((producer_wrapped == stored_wrapped) ? (rmw_data[15:0] >= old_row[15:0]) : producer_wrapped);
+  assign applied          = rmw_doorbell & index_valid;
+  assign dropped          = rmw_doorbell & ~index_valid;
 
   always_comb begin
     stored_row = old_row;
-    if (rmw_doorbell) begin
+    if (applied) begin
       stored_row[15:0] = rmw_data[15:0];
       stored_row[49]   = old_row[49] & ~old_row[48];
       stored_row[50]   = old_row[48] ? ~old_row[49] : old_row[50];
@@ -250,16 +266,18 @@ module vfe_doorbell (
       table_error        <= 1'b0;
       doorbell_event     <= 1'b0;
       notification_event <= 1'b0;
+      dropped_event      <= 1'b0;
     end else begin
       table_done         <= rmw_table;
       table_error        <= refuse;
-      doorbell_event     <= rmw_doorbell;
+      doorbell_event     <= applied;
       notification_event <= post;
+      dropped_event      <= dropped;
     end
   end
 
   // NOTIFICATION SLOTS
-  // A host doorbell reserves a slot when it issues and gives it back in RMW if it posts nothing. A queue-row
+  // A host doorbell reserves a slot when it issues and gives it back in RMW if it posts nothing or is dropped. A queue-row
   // write takes a slot in RMW only when it re-arms, so a doorbell issuing beside it leaves one slot over.
   assign reserve          = start & issue_write & ~issue_table;
   assign release_unposted = rmw_doorbell & ~post;
