diff -ruN a/rtl/sru.sv b/rtl/sru.sv
--- a/rtl/sru.sv
+++ b/rtl/sru.sv
@@ -29,6 +29,8 @@
   logic [11:0] cfg_addr;
   logic [15:0] cfg_data;
   logic [10:0] width;
+  logic [9:0]  range_low;
+  logic [9:0]  range_high;
 
   // pixels
   logic        pix_valid;
@@ -90,6 +92,8 @@
     .cfg_addr      (cfg_addr),
     .cfg_data      (cfg_data),
     .width         (width),
+    .range_low     (range_low),
+    .range_high    (range_high),
     .ack_valid     (ack_valid),
     .ack_data      (ack_data),
     .ack_room      (ack_room),
@@ -202,6 +206,8 @@
     .res_data      (res_data),
     .res_last_col  (res_last_col),
     .res_last_row  (res_last_row),
+    .range_low     (range_low),
+    .range_high    (range_high),
     .blk_valid     (blk_valid),
     .blk_data      (blk_data),
     .blk_last      (blk_last),
diff -ruN a/rtl/sru_cubic.sv b/rtl/sru_cubic.sv
--- a/rtl/sru_cubic.sv
+++ b/rtl/sru_cubic.sv
@@ -13,6 +13,8 @@
   input  logic [39:0] res_data,
   input  logic        res_last_col,
   input  logic        res_last_row,
+  input  logic [9:0]  range_low,
+  input  logic [9:0]  range_high,
   output logic        blk_valid,
   output logic [41:0] blk_data,
   output logic        blk_last,
@@ -249,6 +251,12 @@
       end else begin
         pixel_value[k] = pixel_sum[k][9:0];
       end
+      if (pixel_value[k] < range_low) begin
+        pixel_value[k] = range_low;
+      end
+      if (pixel_value[k] > range_high) begin
+        pixel_value[k] = range_high;
+      end
     end
   end
 
diff -ruN a/rtl/sru_input_link.sv b/rtl/sru_input_link.sv
--- a/rtl/sru_input_link.sv
+++ b/rtl/sru_input_link.sv
@@ -16,6 +16,8 @@
   output logic [11:0] cfg_addr,
   output logic [15:0] cfg_data,
   output logic [10:0] width,
+  output logic [9:0]  range_low,
+  output logic [9:0]  range_high,
   output logic        ack_valid,
   output logic [29:0] ack_data,
   input  logic        ack_room,
@@ -48,6 +50,8 @@
   logic [2:0]  gap_q;
   logic [10:0] column_q;
   logic [10:0] width_q;
+  logic [9:0]  range_low_q;
+  logic [9:0]  range_high_q;
   logic [9:0]  pad_luma_q;
   logic        pix_valid_q;
   logic [9:0]  pix_luma_q;
@@ -90,6 +94,7 @@
   logic       bias_ok;
   logic       shift_ok;
   logic       width_ok;
+  logic       range_ok;
   logic       config_ok;
 
   assign stage           = word_addr[9:7];
@@ -113,7 +118,8 @@
 
   assign shift_ok  = (offset == 7'd112) & (word_data <= 16'd23);
   assign width_ok  = (word_addr == 12'h400) & (word_data >= 16'd64) & (word_data <= 16'd1920);
-  assign config_ok = ((word_addr[11:10] == 2'd0) & stage_exists & (weight_ok | bias_ok | shift_ok)) | width_ok;
+  assign range_ok  = ((word_addr == 12'h401) | (word_addr == 12'h402)) & (word_data <= 16'd1023);
+  assign config_ok = ((word_addr[11:10] == 2'd0) & stage_exists & (weight_ok | bias_ok | shift_ok)) | width_ok | range_ok;
 
   // word handling
   logic at_last_col;
@@ -249,16 +255,24 @@
     end
   end
 
-  // configuration bus and width
+  // configuration bus, width and output range
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
-      cfg_valid_q <= 1'b0;
-      width_q     <= 11'd1920;
+      cfg_valid_q  <= 1'b0;
+      width_q      <= 11'd1920;
+      range_low_q  <= 10'd0;
+      range_high_q <= 10'd1023;
     end else begin
       cfg_valid_q <= apply;
       if (apply & (word_addr == 12'h400)) begin
         width_q <= word_data[10:0];
       end
+      if (apply & (word_addr == 12'h401)) begin
+        range_low_q <= word_data[9:0];
+      end
+      if (apply & (word_addr == 12'h402)) begin
+        range_high_q <= word_data[9:0];
+      end
     end
   end
 
@@ -293,6 +307,8 @@
   assign cfg_addr      = cfg_addr_q;
   assign cfg_data      = cfg_data_q;
   assign width         = width_q;
+  assign range_low     = range_low_q;
+  assign range_high    = range_high_q;
   assign ack_valid     = ack_valid_q;
   assign ack_data      = ack_data_q;
   assign busy          = (state_q != IDLE) | word_full_q | pix_valid_q | cfg_valid_q | ack_valid_q;
