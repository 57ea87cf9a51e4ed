--- a/rtl/iq_quota.sv
+++ b/rtl/iq_quota.sv
@@ -9,6 +9,7 @@
   input  logic        interval_write,
   input  logic [3:0]  quota_write,
   input  logic [6:0]  quota_write_value,
+  input  logic        quota_hold,
   output logic [27:0] quota,
   output logic [63:0] stalls,
   output logic [27:0] peak
@@ -107,8 +108,8 @@
   assign donor_ready = (donor & can_give) != 4'd0;
   assign receiver_ready = (receive & can_take) != 4'd0 && stalls_value != '0;
 
-  // a ring write of any quota in the same cycle cancels the move
-  assign move = move_due && donor_ready && receiver_ready && quota_write == 4'd0;
+  // a ring write of any quota in the same cycle cancels the move, and the hold stops it
+  assign move = move_due && !quota_hold && donor_ready && receiver_ready && quota_write == 4'd0;
 
   always_ff @(posedge clk) begin
     for (int t = 0; t < 4; t++) begin
--- a/rtl/iq_regs.sv
+++ b/rtl/iq_regs.sv
@@ -13,6 +13,7 @@
   output logic [15:0] interval,
   output logic        interval_write,
   output logic [5:0]  threshold,
+  output logic        quota_hold,
   input  logic        throttled,
   input  logic [63:0] stalls,
   input  logic [27:0] peak,
@@ -26,6 +27,7 @@
   logic        read_access;
   logic        threshold_write;
   logic        throttle_write;
+  logic        control_write;
   logic [15:0] throttle_cycles;
   logic [15:0] control_value;
   logic [15:0] register_value;
@@ -66,6 +68,7 @@
   assign interval_write = write_access && request_address == 8'h04;
   assign threshold_write = write_access && request_address == 8'h05;
   assign throttle_write = write_access && request_address == 8'h06;
+  assign control_write = write_access && request_address == 8'h07;
 
   // control registers
   always_ff @(posedge clk) begin
@@ -79,6 +82,11 @@
   end
 
   always_ff @(posedge clk) begin
+    if (reset) quota_hold <= 1'b0;
+    else if (control_write) quota_hold <= request_data[0];
+  end
+
+  always_ff @(posedge clk) begin
     if (reset) throttle_cycles <= 16'd0;
     else if (throttle_write) throttle_cycles <= request_data[15:0];
     else if (throttled && throttle_cycles != 16'hffff) throttle_cycles <= throttle_cycles + 16'd1;
@@ -89,7 +97,8 @@
     case (request_address[1:0])
       2'd0: control_value = interval;
       2'd1: control_value = {10'd0, threshold};
-      default: control_value = throttle_cycles;
+      2'd2: control_value = throttle_cycles;
+      default: control_value = {15'd0, quota_hold};
     endcase
   end
 
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -107,10 +107,10 @@
   end
 
   // address map
-  assign readable = line_data[0] <= 8'h06 || (line_data[0] >= 8'h08 && line_data[0] <= 8'h13);
+  assign readable = line_data[0] <= 8'h13;
   assign read_first = decode_age == 3'd2 && !decode_write && readable;
   assign read_wanted = read_first || read_pending;
-  assign write_wanted = decode_age == 3'd6 && decode_write && decode_address <= 8'h06;
+  assign write_wanted = decode_age == 3'd6 && decode_write && decode_address <= 8'h07;
 
   // a busy handshake delays a read up to cycle 6 and drops a write
   assign free = !request && !acknowledge_sync && !core_reset_sync;
--- a/rtl/torun_iq.sv
+++ b/rtl/torun_iq.sv
@@ -64,6 +64,7 @@
   logic [15:0]                                   interval;
   logic                                          interval_write;
   logic [5:0]                                    threshold;
+  logic                                          quota_hold;
   logic [63:0]                                   stalls;
   logic [27:0]                                   peak;
   logic [THREADS-1:0][6:0]                       occupancy;
@@ -187,6 +188,7 @@
     .interval          (interval),
     .interval_write    (interval_write),
     .threshold         (threshold),
+    .quota_hold        (quota_hold),
     .throttled         (throttled),
     .stalls            (stalls),
     .peak              (peak),
@@ -204,6 +206,7 @@
     .interval_write    (interval_write),
     .quota_write       (quota_write),
     .quota_write_value (quota_write_value),
+    .quota_hold        (quota_hold),
     .quota             (quota),
     .stalls            (stalls),
     .peak              (peak)
