--- a/tb/iq_ref_model.sv
+++ b/tb/iq_ref_model.sv
@@ -102,6 +102,7 @@
   logic [15:0] interval;
   logic [5:0]  threshold_reg;
   logic [15:0] throttle_cycles;
+  logic        quota_hold;
   logic [15:0] stalls [4];
   logic [6:0]  peak [4];
 
@@ -158,6 +159,7 @@
       8'h04:         return {16'd0, interval};
       8'h05:         return {26'd0, threshold_reg};
       8'h06:         return {16'd0, throttle_cycles};
+      8'h07:         return {31'd0, quota_hold};
       [8'h08:8'h0B]: return {16'd0, stalls[address[1:0]]};
       [8'h0C:8'h0F]: return {25'd0, peak[address[1:0]]};
       [8'h10:8'h13]: return 32'(occupancy_of(int'(address[1:0])));
@@ -213,6 +215,7 @@
     interval = 16'd512;
     threshold_reg = 6'h20;
     throttle_cycles = '0;
+    quota_hold = 1'b0;
     interval_position = 0;
     move_pending = 1'b0;
     credit_count = '0;
@@ -547,8 +550,10 @@
       flush_index[t] = flush_rob[8*t +: 8];
 
     // quota unit
+    // Register writes of this cycle act after the move, so a hold written in the cycle of
+    // the interval end holds the move, and one written in the cycle after does not.
     quota_written = access_valid && access_write && access_address <= 8'h03;
-    if (move_pending && !quota_written)
+    if (move_pending && !quota_written && !quota_hold)
       quota_move();
     move_pending = 1'b0;
     // a write of INTERVAL discards the interval in progress, even in its last cycle
@@ -591,6 +596,7 @@
         8'h04:         interval = access_data[15:0];
         8'h05:         threshold_reg = access_data[5:0];
         8'h06:         throttle_cycles = access_data[15:0];
+        8'h07:         quota_hold = access_data[0];
         default:       ;
       endcase
     end
--- a/tb/ring_agent.sv
+++ b/tb/ring_agent.sv
@@ -37,9 +37,9 @@
   } queued_t;
 
   function automatic bit allowed(logic write, logic [7:0] address);
-    if (address <= 8'h06)
+    if (address <= 8'h07)
       return 1'b1;
-    return !write && address >= 8'h08 && address <= 8'h13;
+    return !write && address <= 8'h13;
   endfunction
 
   // requests from the tasks
--- a/tb/torun_iq_tb.sv
+++ b/tb/torun_iq_tb.sv
@@ -228,6 +228,14 @@
   logic [3:0]    flush_before;
   int            wake_and_cancel_same_bus;
 
+  // register writes and interval ends, as the model takes them
+  int            write_cycle [int];
+  int            interval_ends;
+  int            last_interval_end;
+
+  // quotas as the last CONTROL try left them
+  int            known_quota [4];
+
   iq_random      random;
   iq_records     records;
   iq_rename      rename;
@@ -501,6 +509,20 @@
     end
   endfunction
 
+  // the access and the interval end that the model takes at the next edge
+  function automatic void note_interval_end();
+    bit interval_write;
+    if (model_in_reset)
+      return;
+    if (access_valid && access_write)
+      write_cycle[int'(access_address)] = cycle;
+    interval_write = access_valid && access_write && access_address == 8'h04;
+    if (u_model.interval != 16'd0 && u_model.interval_position == int'(u_model.interval) - 1 && !interval_write) begin
+      interval_ends++;
+      last_interval_end = cycle;
+    end
+  endfunction
+
   // every cycle, between the edges
   always @(negedge clk) if (started) begin
     cycle++;
@@ -516,6 +538,7 @@
       reset_history.delete(cycle - 200);
     end
     count_throttle();
+    note_interval_end();
 
     if (model_in_reset) begin
       rename.reset();
@@ -1379,6 +1402,9 @@
     int          full_before;
     int          waited;
     int          issued_consumers;
+    int          dispatched_before;
+    int          ends_before;
+    iq_request   lone [$];
     stall_limit = 0;
 
     // every entry held or reserved
@@ -1505,6 +1531,39 @@
     require("expiries of the idle thread's credits", rename.expiries[3], 1);
     pipe.long_miss_rate[0] = 0;
 
+    // The move rule below, held. CONTROL is written while nothing is dispatched, and the
+    // interval end copies STALLS and PEAK but moves nothing. A lone micro-op of thread 1
+    // gives it a peak of 1.
+    rename.hold_random = 1;
+    wait_quiet();
+    write_interval(0);
+    write_quota(0, 16);
+    write_quota(1, 16);
+    write_quota(2, 8);
+    write_quota(3, 0);
+    dispatched_before = rename.dispatched;
+    ring_write(8'h07, 32'h1);
+    if (rename.dispatched != dispatched_before || u_model.queue_count != 0) begin
+      failures++;
+      $error("cycle %0d: the queue was not idle while CONTROL was written", cycle);
+    end
+    ends_before = interval_ends;
+    write_interval(200);
+    group_id++;
+    lone.push_back(request(1, 0, 0));
+    send_group(lone);
+    cycles(170);
+    write_interval(0);
+    require("interval ends while held", interval_ends - ends_before, 1);
+    ring_expect(8'h00, 32'd16);
+    ring_expect(8'h01, 32'd16);
+    ring_expect(8'h02, 32'd8);
+    ring_expect(8'h03, 32'd0);
+    ring_read(8'h0B, data);
+    require("stall cycles of thread 3 copied while held", int'(data), 150);
+    ring_expect(8'h0D, 32'd1);
+    ring_write(8'h07, 32'h0);
+
     // The move rule with every thread idle, where only a quota of 0 stalls. Thread 3
     // receives, and thread 0 gives because it wins the tie of spares with thread 1.
     rename.hold_random = 1;
@@ -1537,11 +1596,129 @@
     ring_expect(8'h00, 32'd16);
     ring_expect(8'h01, 32'd4);
 
+    // CONTROL and QUOTA writes in the cycle of the interval end and in the cycle after.
+    // The interval length is set again until each write has met both cycles.
+    for (int t = 0; t < 4; t++)
+      known_quota[t] = -1;
+    for (int c = 0; c < 4; c++) begin
+      logic [7:0]  address;
+      logic [31:0] value;
+      bit          hold_before;
+      int          hits [2];
+      int          length;
+      string       name;
+      address = c < 2 ? 8'h07 : 8'h02;
+      value = c == 0 ? 32'h1 : (c == 1 ? 32'h0 : 32'd9);
+      hold_before = c != 0 && c != 3;
+      name = c < 2 ? $sformatf("CONTROL writes of %0d", value) : $sformatf("QUOTA writes with the hold at %0d", hold_before);
+      // QUOTA writes are aimed at the cycle after alone
+      hits[0] = c >= 2 ? 1 : 0;
+      hits[1] = 0;
+      length = 101;
+      for (int k = 0; k < 12 && !(hits[0] && hits[1]); k++) begin
+        int offset;
+        control_try(address, value, hold_before, length, offset);
+        if (offset == 0 || offset == 1)
+          hits[offset]++;
+        // aim the next try from the distance just seen
+        length += offset - (hits[0] ? 1 : 0);
+      end
+      if (c < 2)
+        require({name, " in the cycle of the interval end"}, hits[0], 1);
+      require({name, " in the cycle after the interval end"}, hits[1], 1);
+    end
+    ring_write(8'h07, 32'h0);
+
     write_interval(512);
     for (int t = 0; t < 4; t++)
       write_quota(t, entries / 4);
   endtask
 
+  // One CONTROL or QUOTA write sent a fixed number of ring cycles after an INTERVAL write,
+  // with the queue idle, thread 3 stalled at a quota of 0 and thread 0 the donor. The
+  // offset of the write from the interval end decides the hold and the cancel.
+  task automatic control_try(logic [7:0] address, logic [31:0] value, bit hold_before, int length,
+                             output int offset);
+    int start [4];
+    int expected [4];
+    int ends_before;
+    int interval_start;
+    int id;
+    bit hold;
+    bit moved;
+    start = '{16, 16, 8, 0};
+    write_interval(0);
+    for (int t = 0; t < 4; t++)
+      if (known_quota[t] != start[t])
+        write_quota(t, start[t]);
+    ring_write(8'h07, 32'(hold_before));
+    ends_before = interval_ends;
+
+    u_ring.local_gap = 30;
+    id = u_ring.next_id;
+    fork
+      begin
+        write_interval(length);
+        interval_start = write_cycle[4];
+      end
+      begin
+        wait (u_ring.next_id != id);
+        ring_write(address, value);
+      end
+    join
+    u_ring.local_gap = 8;
+    write_interval(0);
+
+    offset = write_cycle[int'(address)] - interval_start - length;
+    if (interval_ends - ends_before != 1 || last_interval_end != interval_start + length) begin
+      failures++;
+      $error("cycle %0d: %0d interval ends after the INTERVAL write of cycle %0d, the last in cycle %0d",
+             cycle, interval_ends - ends_before, interval_start, last_interval_end);
+    end
+    hold = address == 8'h07 && offset <= 0 ? value[0] : hold_before;
+    moved = !hold && !(address <= 8'h03 && offset == 1);
+    $display("NOTE control: write of %0h to %02h at offset %0d from the interval end, hold %0d before, move %0s",
+             value, address, offset, hold_before, moved ? "made" : "not made");
+    expected = start;
+    if (moved) begin
+      expected[0] -= 4;
+      expected[3] += 4;
+    end
+    if (address <= 8'h03)
+      expected[address] = int'(value);
+    for (int t = 0; t < 4; t++) begin
+      ring_expect(8'(t), 32'(expected[t]));
+      known_quota[t] = expected[t];
+    end
+    ring_expect(8'h07, address == 8'h07 ? value & 32'h1 : 32'(hold_before));
+  endtask
+
+  // every register but CONTROL reads non-zero, and THROTTLE_CYCLES is all ones. An
+  // occupancy is read again while it is zero, since it follows the traffic.
+  task automatic control_check_others();
+    logic [31:0] data;
+    int          zero;
+    string       values;
+    zero = 0;
+    values = "";
+    for (int a = 8'h00; a <= 8'h13; a++) begin
+      if (a == 8'h07)
+        continue;
+      ring_read(8'(a), data);
+      for (int k = 0; k < 8 && a >= 8'h10 && data == 32'h0; k++)
+        ring_read(8'(a), data);
+      values = {values, $sformatf(" %0h", data)};
+      if (data == 32'h0)
+        zero++;
+    end
+    $display("NOTE control: registers 0x00 to 0x13 but 0x07 read%s", values);
+    if (zero != 0) begin
+      failures++;
+      $error("cycle %0d: %0d registers read zero while CONTROL is checked", cycle, zero);
+    end
+    ring_expect(8'h06, 32'hFFFF);
+  endtask
+
   // ring: every register, refused accesses, other nodes, spacing and phases
   task automatic run_ring();
     logic [31:0] data;
@@ -1565,12 +1742,44 @@
     for (int a = 8'h08; a <= 8'h13; a++)
       ring_read(8'(a), data);
 
+    // CONTROL with every other register away from zero. Small quotas and late loads make
+    // every thread stall and fill up, and the hold keeps the moves off while the interval runs.
+    rename.lane_rate = 1000;
+    pipe.hit_min = 40;
+    pipe.hit_max = 40;
+    for (int t = 0; t < 4; t++)
+      write_quota(t, t + 4);
+    ring_expect(8'h07, 32'h0);
+    ring_write(8'h07, 32'hFFFF_FFFF);
+    ring_expect(8'h07, 32'h1);
+    write_interval(32'h0123);
+    ring_write(8'h06, 32'hFFFF);
+    cycles(400);
+    control_check_others();
+    ring_write(8'h07, 32'h0);
+    ring_expect(8'h07, 32'h0);
+    ring_write(8'h07, 32'h1);
+    ring_expect(8'h07, 32'h1);
+    ring_write(8'h07, 32'hFFFF_FFFE);
+    ring_expect(8'h07, 32'h0);
+    ring_write(8'h07, 32'h0000_0003);
+    ring_expect(8'h07, 32'h1);
+    for (int t = 0; t < 4; t++)
+      ring_expect(8'(t), 32'(t + 4));
+    ring_expect(8'h06, 32'hFFFF);
+    write_interval(0);
+    ring_write(8'h07, 32'h0);
+    ring_expect(8'h07, 32'h0);
+    ring_write(8'h06, 32'h0);
+    for (int t = 0; t < 4; t++)
+      write_quota(t, entries / 4 + t - 1);
+    traffic_mixed();
+    rename.lane_rate = 500;
+
     // refused: read-only registers, holes, other addresses
     ring_write(8'h08, 32'h5, 0);
     ring_write(8'h0C, 32'h5, 0);
     ring_write(8'h10, 32'h5, 0);
-    ring_write(8'h07, 32'h5, 0);
-    ring_read(8'h07, data, 0);
     ring_read(8'h14, data, 0);
     ring_read(8'h80, data, 0);
     ring_write(8'hFF, 32'h5, 0);
@@ -1677,6 +1886,7 @@
     write_interval(300);
     ring_write(8'h05, 32'h21);
     ring_write(8'h06, 32'h0123);
+    ring_write(8'h07, 32'h1);
     core_reset(8);
     cycles(12);
 
@@ -1703,6 +1913,7 @@
     ring_expect(8'h04, 32'd512);
     ring_expect(8'h05, 32'h20);
     ring_expect(8'h06, 32'h0);
+    ring_expect(8'h07, 32'h0);
     cycles(200);
 
     // a write that reaches the node well inside a core reset is neither carried out nor acknowledged
@@ -1715,6 +1926,15 @@
     join
     cycles(20);
     ring_expect(8'h00, 32'(entries / 4));
+    fork
+      core_reset(100);
+      begin
+        cycles(20);
+        ring_write(8'h07, 32'h1, 0);
+      end
+    join
+    cycles(20);
+    ring_expect(8'h07, 32'h0);
 
     // reads eight ring cycles apart from inside a core reset to after it, and one more after
     fork
@@ -1728,8 +1948,9 @@
     cycles(200);
 
     // A write, then a read, whose command byte is in the first ring cycle in which the ring
-    // side no longer sees a core reset. Both are carried out and acknowledged.
-    for (int k = 0; k < 2; k++) begin
+    // side no longer sees a core reset. Both are carried out and acknowledged. The read of
+    // CONTROL follows a reset of its own, so it reads 0.
+    for (int k = 0; k < 4; k++) begin
       fork
         core_reset(8);
         begin
@@ -1737,36 +1958,42 @@
           do
             @(negedge ring_clk);
           while (u_ring.core_seen_sync !== 2'b10);
-          if (k == 0)
-            access_next_ring_cycle(1, 8'h05, 32'h23, "after a core reset");
-          else
-            access_next_ring_cycle(0, 8'h04, 32'd512, "after a core reset");
+          case (k)
+            0: access_next_ring_cycle(1, 8'h05, 32'h23, "after a core reset");
+            1: access_next_ring_cycle(0, 8'h04, 32'd512, "after a core reset");
+            2: access_next_ring_cycle(1, 8'h07, 32'h1, "after a core reset");
+            default: access_next_ring_cycle(0, 8'h07, 32'h0, "after a core reset");
+          endcase
         end
       join
       if (k == 0)
         ring_expect(8'h05, 32'h23);
+      if (k == 2)
+        ring_expect(8'h07, 32'h1);
       cycles(100);
     end
 
-    // A write, then a read, sent a growing number of ring cycles before a core reset, so
-    // that its request falls due before the ring side sees the reset, while it sees it, and
-    // in the first ring cycle after. Each access is either carried out and acknowledged, or
-    // neither. A write carried out before the reset is cleared by it, so its acknowledge
-    // must have left before the ring side saw the reset.
+    // A write, a read and a CONTROL write, sent a growing number of ring cycles before a
+    // core reset, so that the request falls due before the ring side sees the reset, while
+    // it sees it, and in the first ring cycle after. Each access is either carried out and
+    // acknowledged, or neither. A write carried out before the reset is cleared by it, so
+    // its acknowledge must have left before the ring side saw the reset.
     sweeping = 1;
     fork
       watch_first_request();
     join_none
-    for (int k = 0; k < 22; k++) begin
+    for (int k = 0; k < 33; k++) begin
       bit          acknowledged;
       bit          seen_before_command;
       logic [31:0] data;
       logic [31:0] written;
-      written = 32'h30 + 32'(k % 11);
+      logic [7:0]  address;
+      address = k < 11 ? 8'h05 : 8'h07;
+      written = k < 11 ? 32'h30 + 32'(k % 11) : 32'h1;
       seen_before_command = 0;
       fork
-        if (k < 11)
-          u_ring.write_register(8'h05, written, acknowledged);
+        if (k < 11 || k >= 22)
+          u_ring.write_register(address, written, acknowledged);
         else
           u_ring.read_register(8'h04, data, acknowledged);
         begin
@@ -1782,12 +2009,12 @@
         end
       join
       cycles(20);
-      if (k < 11) begin
-        ring_read(8'h05, data);
+      if (k < 11 || k >= 22) begin
+        ring_read(address, data);
         if ((data == written && !acknowledged) || (acknowledged && seen_before_command && data != written)) begin
           failures++;
-          $error("cycle %0d: a write %0d ring cycles before a core reset was %sacknowledged, and THRESHOLD reads %h",
-                 cycle, k, acknowledged ? "" : "not ", data);
+          $error("cycle %0d: a write %0d ring cycles before a core reset was %sacknowledged, and register %h reads %h",
+                 cycle, k % 11, acknowledged ? "" : "not ", address, data);
         end
       end else if (acknowledged && data != 32'd512) begin
         failures++;
@@ -1795,28 +2022,34 @@
       end
       reset_outcomes = {reset_outcomes, acknowledged ? "a" : "-"};
     end
-    $display("NOTE accesses sent 0 to 10 ring cycles before a core reset, acknowledged (a) or not: writes %s reads %s",
-             reset_outcomes.substr(0, 10), reset_outcomes.substr(11, 21));
+    $display("NOTE accesses sent 0 to 10 ring cycles before a core reset, acknowledged (a) or not: writes %s reads %s CONTROL writes %s",
+             reset_outcomes.substr(0, 10), reset_outcomes.substr(11, 21), reset_outcomes.substr(22, 32));
     sweeping = 0;
     require("requests raised in the first ring cycle without the core reset", first_requests, 2);
     cycles(100);
 
     // A write whose request is high when a short core reset starts is never carried out
     // afterwards, because the core waits to see the request low after its reset.
-    for (int k = 0; k < 3; k++) begin
+    for (int k = 0; k < 6; k++) begin
       fork
         begin
           bit acknowledged;
-          u_ring.write_register(8'h00, 32'd5, acknowledged);
+          if (k < 3)
+            u_ring.write_register(8'h00, 32'd5, acknowledged);
+          else
+            u_ring.write_register(8'h07, 32'h1, acknowledged);
         end
         begin
           wait (u_ring.request);
-          cycles(k);
+          cycles(k % 3);
           core_reset(8);
         end
       join
       cycles(20);
-      ring_expect(8'h00, 32'(entries / 4));
+      if (k < 3)
+        ring_expect(8'h00, 32'(entries / 4));
+      else
+        ring_expect(8'h07, 32'h0);
     end
     cycles(200);
 
@@ -1826,6 +2059,7 @@
     write_quota(3, entries / 4 + 3);
     write_interval(0);
     ring_write(8'h06, 32'h0042);
+    ring_write(8'h07, 32'h1);
     fork
       begin
         bit acknowledged;
@@ -1844,6 +2078,7 @@
     ring_expect(8'h03, 32'(entries / 4 + 3));
     ring_expect(8'h04, 32'h0);
     ring_expect(8'h06, 32'h0042);
+    ring_expect(8'h07, 32'h1);
 
     // a packet whose bytes all reach the pins inside a ring reset is discarded
     fork
@@ -1860,6 +2095,7 @@
     write_interval(512);
     ring_write(8'h05, 32'h20);
     ring_write(8'h06, 32'h0);
+    ring_write(8'h07, 32'h0);
     cycles(200);
     noise_in_reset = 0;
   endtask
@@ -1953,6 +2189,8 @@
     flush_cover_consecutive = 0;
     flush_before = '0;
     wake_and_cancel_same_bus = 0;
+    interval_ends = 0;
+    last_interval_end = NEVER;
     group_id = 0;
     for (int t = 0; t < 4; t++) begin
       issued_thread[t] = 0;
