--- a/rtl/cr_regs.sv
+++ b/rtl/cr_regs.sv
@@ -87,6 +87,7 @@
   localparam logic [11:0] ADDR_PEAK_VALUE = 12'h02C;
   localparam logic [11:0] ADDR_F_CURRENT = 12'h030;
   localparam logic [11:0] ADDR_SEED = 12'h034;
+  localparam logic [11:0] ADDR_LOSS_COUNT = 12'h038;
   localparam logic [11:0] ADDR_TW_ADDR = 12'h040;
   localparam logic [11:0] ADDR_TW_DATA = 12'h044;
   localparam logic [11:0] ADDR_SP_ADDR = 12'h048;
@@ -101,7 +102,7 @@
   localparam logic [1:0] RESP_DECERR = 2'b11;
 
   function automatic logic word_mapped(input logic [9:0] word);
-    word_mapped = (word <= ADDR_SEED[11:2]) || ((word >= ADDR_TW_ADDR[11:2]) && (word <= ADDR_SP_DATA[11:2]));
+    word_mapped = (word <= ADDR_LOSS_COUNT[11:2]) || ((word >= ADDR_TW_ADDR[11:2]) && (word <= ADDR_SP_DATA[11:2]));
   endfunction
 
   logic       core_ready;
@@ -225,6 +226,7 @@
   logic write_hits_tw_data;
   logic write_hits_sp_address;
   logic write_hits_status;
+  logic write_hits_loss_count;
   logic write_config;
   logic start_write;
   logic tw_request;
@@ -242,6 +244,7 @@
   assign write_hits_tw_data = write_word == ADDR_TW_DATA[11:2];
   assign write_hits_sp_address = write_word == ADDR_SP_ADDR[11:2];
   assign write_hits_status = write_word == ADDR_STATUS[11:2];
+  assign write_hits_loss_count = write_word == ADDR_LOSS_COUNT[11:2];
 
   assign write_config = write_go & write_any & (write_hits_ctrl | write_hits_loop_gain | write_hits_ring | write_hits_lock_cfg | write_hits_est_cfg);
   assign start_write = write_go & write_any & write_hits_est_cmd & write_data[0];
@@ -306,6 +309,23 @@
     end
   end
 
+  // LOSS_COUNT
+  // A loss at the edge of a clearing write is kept, so the count restarts at 1
+  logic [15:0] loss_count;
+  logic        loss_count_clear;
+
+  assign loss_count_clear = write_go & write_any & write_hits_loss_count;
+
+  always_ff @(posedge axil_clk or negedge pair_rst_n) begin
+    if (!pair_rst_n) begin
+      loss_count <= '0;
+    end else if (loss_count_clear) begin
+      loss_count <= {15'd0, lock_loss_arrived};
+    end else if (lock_loss_arrived && loss_count != 16'hFFFF) begin
+      loss_count <= loss_count + 16'd1;
+    end
+  end
+
   // READ CHANNEL
   logic        read_hits_sp_data;
   logic [31:0] read_value;
@@ -365,6 +385,7 @@
       ADDR_PEAK_VALUE[11:2]: read_value = peak_value;
       ADDR_F_CURRENT[11:2]:  read_value = f_current;
       ADDR_SEED[11:2]:       read_value = seed_value;
+      ADDR_LOSS_COUNT[11:2]: read_value = {16'd0, loss_count & {16{core_rst_n}}};
       ADDR_TW_ADDR[11:2]:    read_value = {24'd0, tw_address};
       ADDR_SP_ADDR[11:2]:    read_value = {23'd0, sp_address};
       default:               read_value = '0;
