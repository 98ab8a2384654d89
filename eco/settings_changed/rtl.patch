diff -ruN a/rtl/trk_config.sv b/rtl/trk_config.sv
--- a/rtl/trk_config.sv
+++ b/rtl/trk_config.sv
@@ -82,6 +82,7 @@
   logic [15:0] stray_count;
   logic [15:0] bad_packet_count;
   logic [15:0] block_number;
+  logic        settings_changed;
 
   // packet being executed
   state_t      state;
@@ -95,6 +96,7 @@
   // decode
   logic index_is_setting;
   logic index_is_counter;
+  logic index_is_flag;
   logic index_is_track;
   logic opcode_ok;
   logic setting_write;
@@ -103,12 +105,13 @@
 
   assign index_is_setting = index <= 8'h06;
   assign index_is_counter = (index >= 8'h08) & (index <= 8'h0C);
+  assign index_is_flag    = index == 8'h07;
   assign index_is_track   = (index[7:5] == 3'b000) & (32'(index[4:2]) < LANES);
 
   always_comb begin
     case (opcode)
       OP_WRITE:      opcode_ok = index_is_setting;
-      OP_READ:       opcode_ok = index_is_setting | index_is_counter;
+      OP_READ:       opcode_ok = index_is_setting | index_is_flag | index_is_counter;
       OP_READ_TRACK: opcode_ok = index_is_track;
       OP_CLEAR:      opcode_ok = 1'b1;
       default:       opcode_ok = 1'b0;
@@ -148,6 +151,7 @@
       8'h04:   read_value = {12'b0, death_limit};
       8'h05:   read_value = {12'b0, phase_shift};
       8'h06:   read_value = {12'b0, freq_shift};
+      8'h07:   read_value = {15'b0, settings_changed};
       8'h08:   read_value = block_count;
       8'h09:   read_value = malformed_count;
       8'h0A:   read_value = stray_count;
@@ -329,6 +333,17 @@
     end
   end
 
+  // settings written since the last clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settings_changed <= 1'b0;
+    end else if (counter_clear) begin
+      settings_changed <= 1'b0;
+    end else if (setting_write) begin
+      settings_changed <= 1'b1;
+    end
+  end
+
   // settings handed to each new block
   always_comb begin
     cfg_ctx                 = '0;
