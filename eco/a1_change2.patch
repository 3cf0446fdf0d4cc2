--- a/rtl/loss_tracker.sv
+++ b/rtl/loss_tracker.sv
@@ -91,6 +91,7 @@
   input  logic [25:0]  tp_done_vec,
 
   output logic         ev_concealed,
+  output logic         ev_row_concealed,
   output logic         ev_picture_done
 );
 
@@ -211,6 +212,26 @@
     end
   end
 
+  // whole row lost
+  // The row end is taken from the change of next_y[0], one cycle after the row's last start.
+  // next_y also returns to 0 at picture done, which the ev_picture_done term masks.
+  logic row_parity;
+  logic row_end;
+  logic row_received;
+
+  assign row_end = next_y[0] ^ row_parity;
+  assign ev_row_concealed = row_end & ~row_received & ~ev_picture_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_parity <= 1'b0;
+      row_received <= 1'b0;
+    end else begin
+      row_parity <= next_y[0];
+      row_received <= (row_received & ~row_end) | (start_pending & ~start_lost);
+    end
+  end
+
   // slot ring: slots are taken and released in raster order
   logic [3:0] alloc_pointer;
   logic [3:0] release_pointer;
--- a/rtl/core_status.sv
+++ b/rtl/core_status.sv
@@ -7,9 +7,10 @@
   input  logic        ev_write_error,
   input  logic        ev_stream_error,
   input  logic        ev_concealed,
+  input  logic        ev_row_concealed,
   input  logic        transfer_start,
   output logic        transfer_send,
-  output logic [4:0]  transfer_events,
+  output logic [5:0]  transfer_events,
   output logic [7:0]  transfer_pictures,
   output logic [15:0] transfer_concealed,
   output logic [7:0]  transfer_write_errors,
@@ -17,9 +18,9 @@
   output logic [3:0]  host_status
 );
 
-  logic [4:0]  events;
+  logic [5:0]  events;
   logic [3:0]  picture_events;
-  logic [4:0]  pending;
+  logic [5:0]  pending;
   logic [3:0]  picture_flags;
   logic [3:0]  picture_summary;
   logic [7:0]  pictures;
@@ -28,13 +29,13 @@
   logic [15:0] concealed_last;
   logic [7:0]  write_errors;
 
-  // status bit order; bit 5 (row_concealed) joins here in the A1 revision
-  assign events = {ev_concealed, ev_stream_error, ev_write_error, ev_read_error, ev_picture_done};
+  // status bit order
+  assign events = {ev_row_concealed, ev_concealed, ev_stream_error, ev_write_error, ev_read_error, ev_picture_done};
 
   // events waiting for the ring
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pending <= 5'd0;
+      pending <= 6'd0;
     end else if (transfer_start) begin
       pending <= events;
     end else begin
@@ -42,7 +43,9 @@
     end
   end
 
-  assign transfer_send = |pending;
+  // row_concealed is always followed by the concealed events of its own macroblocks,
+  // so it never needs to start a transfer alone
+  assign transfer_send = |pending[4:0];
 
   // counts
   assign concealed_next = concealed_count + {15'd0, ev_concealed};
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -20,6 +20,7 @@
   input  logic        ev_picture_done,
   input  logic        ev_stream_error,
   input  logic        ev_concealed,
+  input  logic        ev_row_concealed,
   input  logic        ev_read_error,
   input  logic        ev_write_error,
   output logic        host_irq,
@@ -64,11 +65,11 @@
   logic                status_send;
   logic                status_start;
   logic                status_take;
-  logic [4:0]          transfer_events;
+  logic [5:0]          transfer_events;
   logic [7:0]          transfer_pictures;
   logic [15:0]         transfer_concealed;
   logic [7:0]          transfer_write_errors;
-  logic [4:0]          status;
+  logic [5:0]          status;
   logic [7:0]          pictures;
   logic [15:0]         concealed;
   logic [7:0]          concealed_high;
@@ -196,6 +197,7 @@
     .ev_write_error        (ev_write_error),
     .ev_stream_error       (ev_stream_error),
     .ev_concealed          (ev_concealed),
+    .ev_row_concealed      (ev_row_concealed),
     .transfer_start        (status_start),
     .transfer_send         (status_send),
     .transfer_events       (transfer_events),
@@ -224,11 +226,11 @@
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      status <= 5'd0;
+      status <= 6'd0;
     end else if (status_take) begin
-      status <= (read_status ? 5'd0 : status) | transfer_events;
+      status <= (read_status ? 6'd0 : status) | transfer_events;
     end else if (read_status) begin
-      status <= 5'd0;
+      status <= 6'd0;
     end
   end
 
@@ -278,7 +280,7 @@
       ADDR_BUF1_CHROMA + 8'd3: reg_read_data = stage_base[3][31:24];
       ADDR_DEFAULT_QP: reg_read_data = {2'd0, stage_default_qp};
       ADDR_COMMIT: reg_read_data = {7'd0, commit_pending | commit_busy};
-      ADDR_STATUS: reg_read_data = {3'd0, status};
+      ADDR_STATUS: reg_read_data = {2'd0, status};
       ADDR_PICTURES: reg_read_data = pictures;
       ADDR_CONCEALED_LO: reg_read_data = concealed[7:0];
       ADDR_CONCEALED_HI: reg_read_data = concealed_high;
--- a/rtl/conceal_deblock.sv
+++ b/rtl/conceal_deblock.sv
@@ -221,6 +221,7 @@
   logic         ev_picture_done;
   logic         ev_stream_error;
   logic         ev_concealed;
+  logic         ev_row_concealed;
   logic         ev_read_error;
   logic         ev_write_error;
 
@@ -337,6 +338,7 @@
     .tp_done_failed     (tp_done_failed),
     .tp_done_vec        (tp_done_vec),
     .ev_concealed       (ev_concealed),
+    .ev_row_concealed   (ev_row_concealed),
     .ev_picture_done    (ev_picture_done)
   );
 
@@ -604,6 +606,7 @@
     .ev_picture_done (ev_picture_done),
     .ev_stream_error (ev_stream_error),
     .ev_concealed    (ev_concealed),
+    .ev_row_concealed (ev_row_concealed),
     .ev_read_error   (ev_read_error),
     .ev_write_error  (ev_write_error),
     .host_irq        (host_irq),
