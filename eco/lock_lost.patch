diff -ruN a/rtl/cr_core_if.sv b/rtl/cr_core_if.sv
--- a/rtl/cr_core_if.sv
+++ b/rtl/cr_core_if.sv
@@ -33,6 +33,8 @@
   output logic               window_ack_toggle,
   output logic [31:0]        window_read_data,
   output logic               window_error,
+  input  logic               lock_loss,
+  output logic               lock_loss_toggle,
 
   // CONFIGURATION COPY
   output logic               cfg_loop_enable,
@@ -226,4 +228,13 @@
     end
   end
 
+  // LOSS OF LOCK
+  always_ff @(posedge clk or negedge pair_rst_n) begin
+    if (!pair_rst_n) begin
+      lock_loss_toggle <= 1'b0;
+    end else if (lock_loss) begin
+      lock_loss_toggle <= ~lock_loss_toggle;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/cr_lock.sv b/rtl/cr_lock.sv
--- a/rtl/cr_lock.sv
+++ b/rtl/cr_lock.sv
@@ -11,7 +11,8 @@
   input  logic [7:0]         lock_threshold,
   input  logic [3:0]         lock_window,
   input  logic [15:0]        abort_gap,
-  output logic               lock
+  output logic               lock,
+  output logic               lock_loss           // a window takes the flag from 1 to 0
 );
 
   localparam int PRODUCT_W = 2 * SYM_W;
@@ -172,17 +173,31 @@
   // LOCK DECISION
   logic signed [MARGIN_W-1:0] coherence_scaled;
   logic signed [MARGIN_W-1:0] power_scaled;
+  logic                       lock_next;
 
   assign coherence_scaled = {{(MARGIN_W - SUM_W - 8){coherence_sum[SUM_W-1]}}, coherence_sum, 8'b0};
   assign power_scaled = MARGIN_W'(lock_threshold * power_sum);
 
+  always_comb begin
+    lock_next = lock;
+    if (pass_end) begin
+      lock_next = 1'b0;
+    end else if (window_done) begin
+      lock_next = coherence_scaled > power_scaled;
+    end
+  end
+
+  // A window end never meets a pass end, which needs four empty cycles in R4 while the window's last
+  // symbol was there three cycles before. A window that takes the flag down is therefore a loss.
+  assign lock_loss = window_done & lock & ~lock_next;
+
+  window_end_apart_from_pass_end : assert property (@(posedge clk) disable iff (!rst_n) !(window_done && pass_end));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lock <= 1'b0;
-    end else if (pass_end) begin
-      lock <= 1'b0;
-    end else if (window_done) begin
-      lock <= coherence_scaled > power_scaled;
+    end else begin
+      lock <= lock_next;
     end
   end
 
diff -ruN a/rtl/cr_regs.sv b/rtl/cr_regs.sv
--- a/rtl/cr_regs.sv
+++ b/rtl/cr_regs.sv
@@ -55,6 +55,7 @@
   input  logic               window_ack_toggle,
   input  logic [31:0]        window_read_data,
   input  logic               window_error,
+  input  logic               lock_loss_toggle,
 
   // STATUS FROM THE CORE
   input  logic               lock,
@@ -91,7 +92,7 @@
   localparam logic [11:0] ADDR_SP_ADDR = 12'h048;
   localparam logic [11:0] ADDR_SP_DATA = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4352, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4352, 8'd2, 8'(LANES)};
 
 
   // RESPONSES
@@ -191,6 +192,7 @@
   logic write_hits_tw_address;
   logic write_hits_tw_data;
   logic write_hits_sp_address;
+  logic write_hits_status;
   logic write_config;
   logic start_write;
   logic tw_request;
@@ -207,6 +209,7 @@
   assign write_hits_tw_address = write_word == ADDR_TW_ADDR[11:2];
   assign write_hits_tw_data = write_word == ADDR_TW_DATA[11:2];
   assign write_hits_sp_address = write_word == ADDR_SP_ADDR[11:2];
+  assign write_hits_status = write_word == ADDR_STATUS[11:2];
 
   assign write_config = write_go & write_any & (write_hits_ctrl | write_hits_loop_gain | write_hits_ring | write_hits_lock_cfg | write_hits_est_cfg);
   assign start_write = write_go & write_any & write_hits_est_cmd & write_data[0];
@@ -247,6 +250,30 @@
     end
   end
 
+  // LOCK_LOST
+  // A loss arriving at the edge of a clear wins, so no loss goes unseen
+  logic lock_loss_seen;
+  logic lock_loss_arrived;
+  logic lock_lost;
+  logic lock_lost_clear;
+
+  assign lock_loss_arrived = lock_loss_toggle ^ lock_loss_seen;
+  assign lock_lost_clear = write_go & write_hits_status & write_strobe[1] & write_data[9];
+
+  always_ff @(posedge axil_clk or negedge pair_rst_n) begin
+    if (!pair_rst_n) begin
+      lock_loss_seen <= 1'b0;
+      lock_lost <= 1'b0;
+    end else begin
+      lock_loss_seen <= lock_loss_toggle;
+      if (lock_loss_arrived) begin
+        lock_lost <= 1'b1;
+      end else if (lock_lost_clear) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
+
   // READ CHANNEL
   logic        read_hits_sp_data;
   logic [31:0] read_value;
@@ -284,7 +311,7 @@
       ADDR_LOCK_CFG[11:2]:   read_value = {20'd0, lock_window, lock_threshold};
       ADDR_EST_CFG[11:2]:    read_value = {abort_gap, peak_threshold, 4'd0, spectra_m1};
       ADDR_F_MANUAL[11:2]:   read_value = f_manual;
-      ADDR_STATUS[11:2]:     read_value = {23'd0, ~core_rst_n, 1'b0, status_flags};
+      ADDR_STATUS[11:2]:     read_value = {22'd0, lock_lost & core_rst_n, ~core_rst_n, 1'b0, status_flags};
       ADDR_SPECTRA[11:2]:    read_value = spectra_count;
       ADDR_PEAK_BIN[11:2]:   read_value = {23'd0, peak_bin};
       ADDR_PEAK_VALUE[11:2]: read_value = peak_value;
diff -ruN a/rtl/cr_track.sv b/rtl/cr_track.sv
--- a/rtl/cr_track.sv
+++ b/rtl/cr_track.sv
@@ -28,6 +28,7 @@
   output logic                track_busy,
   output logic [31:0]         f_current,
   output logic                lock,
+  output logic                lock_loss,
   output logic                seed_loaded
 );
 
@@ -111,7 +112,8 @@
     .lock_threshold (lock_threshold),
     .lock_window    (lock_window),
     .abort_gap      (abort_gap),
-    .lock           (lock)
+    .lock           (lock),
+    .lock_loss      (lock_loss)
   );
 
   assign m_axis_tuser = lock;
diff -ruN a/rtl/siaya_cr.sv b/rtl/siaya_cr.sv
--- a/rtl/siaya_cr.sv
+++ b/rtl/siaya_cr.sv
@@ -107,9 +107,11 @@
   logic        window_ack_toggle;
   logic [31:0] window_read_data;
   logic        window_error;
+  logic        lock_loss_toggle;
 
   // STATUS FROM THE CORE
   logic        lock;
+  logic        lock_loss;
   logic        est_busy;
   logic        est_done;
   logic        seed_valid;
@@ -168,6 +170,7 @@
     .window_ack_toggle   (window_ack_toggle),
     .window_read_data    (window_read_data),
     .window_error        (window_error),
+    .lock_loss_toggle    (lock_loss_toggle),
     .lock                (lock),
     .est_busy            (est_busy),
     .est_done            (est_done),
@@ -239,6 +242,8 @@
     .window_ack_toggle   (window_ack_toggle),
     .window_read_data    (window_read_data),
     .window_error        (window_error),
+    .lock_loss           (lock_loss),
+    .lock_loss_toggle    (lock_loss_toggle),
     .cfg_loop_enable     (cfg_loop_enable),
     .cfg_modulation      (cfg_modulation),
     .cfg_k1              (cfg_k1),
@@ -336,6 +341,7 @@
     .track_busy        (track_busy),
     .f_current         (f_current),
     .lock              (lock),
+    .lock_loss         (lock_loss),
     .seed_loaded       (seed_loaded)
   );
 
