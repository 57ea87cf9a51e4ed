--- a/tb/iq_ref_model.sv
+++ b/tb/iq_ref_model.sv
@@ -94,7 +94,7 @@
   logic [7:0]  flush_index [4];
 
   // throttle
-  logic        alarm_held;
+  logic        throttle_held;
   logic        throttle_phase;
 
   // registers
@@ -103,6 +103,7 @@
   logic [5:0]  threshold_reg;
   logic [15:0] throttle_cycles;
   logic        quota_hold;
+  logic        throttle_force;
   logic [15:0] stalls [4];
   logic [6:0]  peak [4];
 
@@ -159,7 +160,7 @@
       8'h04:         return {16'd0, interval};
       8'h05:         return {26'd0, threshold_reg};
       8'h06:         return {16'd0, throttle_cycles};
-      8'h07:         return {31'd0, quota_hold};
+      8'h07:         return {30'd0, throttle_force, quota_hold};
       [8'h08:8'h0B]: return {16'd0, stalls[address[1:0]]};
       [8'h0C:8'h0F]: return {25'd0, peak[address[1:0]]};
       [8'h10:8'h13]: return 32'(occupancy_of(int'(address[1:0])));
@@ -210,12 +211,13 @@
     end
     pointer = 2'd0;
     flush_held = '0;
-    alarm_held = 1'b0;
+    throttle_held = 1'b0;
     throttle_phase = 1'b0;
     interval = 16'd512;
     threshold_reg = 6'h20;
     throttle_cycles = '0;
     quota_hold = 1'b0;
+    throttle_force = 1'b0;
     interval_position = 0;
     move_pending = 1'b0;
     credit_count = '0;
@@ -270,7 +272,7 @@
                    && source_requests(queue[i].ready[1], queue[i].speculative2);
 
     for (int p = 0; p < 4; p++)
-      allowed[p] = !alarm_held || (throttle_phase ? (p >= 2) : (p < 2));
+      allowed[p] = !throttle_held || (throttle_phase ? (p >= 2) : (p < 2));
 
     // grant, oldest requester of each port
     grant_valid = '0;
@@ -584,10 +586,10 @@
     end
 
     // throttle
-    if (alarm_held && throttle_cycles != 16'hFFFF)
+    if (throttle_held && throttle_cycles != 16'hFFFF)
       throttle_cycles++;
-    throttle_phase = alarm_held ? !throttle_phase : 1'b0;
-    alarm_held = alarm;
+    throttle_phase = throttle_held ? !throttle_phase : 1'b0;
+    throttle_held = alarm || throttle_force;
 
     // ring writes
     if (access_valid && access_write) begin
@@ -596,7 +598,10 @@
         8'h04:         interval = access_data[15:0];
         8'h05:         threshold_reg = access_data[5:0];
         8'h06:         throttle_cycles = access_data[15:0];
-        8'h07:         quota_hold = access_data[0];
+        8'h07: begin
+          quota_hold = access_data[0];
+          throttle_force = access_data[1];
+        end
         default:       ;
       endcase
     end
--- a/tb/torun_iq_tb.sv
+++ b/tb/torun_iq_tb.sv
@@ -198,9 +198,13 @@
   int            measured_cycles;
   int            measured_issues;
 
-  // alarm and throttle as seen at the pins
-  bit            alarm_before;
-  int            alarm_rise;
+  // alarm, THROTTLE_FORCE and throttle as seen at the pins. The force bit is followed from
+  // the accesses that the core performs, and the request is the alarm pin OR that bit.
+  bit            force_now;
+  bit            request_now;
+  bit            request_before;
+  int            request_rise;
+  int            wide_issue_cycles;
   int            throttle_latency_worst;
   int            throttle_events;
   bit            check_release;
@@ -209,7 +213,8 @@
   int            expected_throttle_read;
   logic [31:0]   expected_read;
   int            issue_history [int];
-  bit            alarm_history [int];
+  bit            request_history [int];
+  logic [3:0]    port_history [int];
   bit            reset_history [int];
   int            windows_rise [$];
   int            windows_fall [$];
@@ -380,21 +385,21 @@
       mismatch("issued_tag_valid", 184'(d.issued_tag_valid), 184'(m.issued_tag_valid));
   endfunction
 
-  // registered alarm of a cycle, from the pin in the cycle before
-  function automatic bit alarm_registered(int at);
-    return alarm_history.exists(at - 1) && alarm_history[at - 1]
+  // registered throttle request of a cycle, from the alarm pin and CONTROL in the cycle before
+  function automatic bit throttle_registered(int at);
+    return request_history.exists(at - 1) && request_history[at - 1]
         && !(reset_history.exists(at - 1) && reset_history[at - 1]);
   endfunction
 
-  // per alarm: the first cycle from which every issue up to the end of its effect is at most two
+  // per request: the first cycle from which every issue up to the end of its effect is at most two
   function automatic void watch_throttle();
-    if (alarm && !alarm_before)
-      alarm_rise = cycle;
-    if (!alarm && alarm_before) begin
-      windows_rise.push_back(alarm_rise);
+    if (request_now && !request_before)
+      request_rise = cycle;
+    if (!request_now && request_before) begin
+      windows_rise.push_back(request_rise);
       windows_fall.push_back(cycle);
     end
-    alarm_before = alarm;
+    request_before = request_now;
     while (windows_rise.size() > 0 && windows_fall[0] + 3 <= cycle) begin
       int rise;
       int fall;
@@ -412,20 +417,20 @@
         throttle_latency_worst = first - rise;
       if (first > fall + 2) begin
         failures++;
-        $error("cycle %0d: the alarm of cycles %0d to %0d did not limit the issue ports", cycle, rise, fall - 1);
+        $error("cycle %0d: the throttle request of cycles %0d to %0d did not limit the issue ports", cycle, rise, fall - 1);
       end
       if (check_release && issue_history[fall + 3] < 3) begin
         failures++;
-        $error("cycle %0d: issue stays limited in cycle %0d after the alarm fell in cycle %0d", cycle, fall + 3, fall);
+        $error("cycle %0d: issue stays limited in cycle %0d after the throttle request fell in cycle %0d", cycle, fall + 3, fall);
       end
     end
   endfunction
 
-  // issue in cycle X shows the grants of X-2, whose pair alternates while the alarm is registered
+  // issue in cycle X shows the grants of X-2, whose pair alternates while the request is registered
   function automatic void check_throttle_pairs();
     int grant_cycle;
     grant_cycle = cycle - 2;
-    if (!alarm_registered(grant_cycle)) begin
+    if (!throttle_registered(grant_cycle)) begin
       pair_phase = 0;
       return;
     end
@@ -439,7 +444,7 @@
     pair_phase = !pair_phase;
   endfunction
 
-  // the throttle counter from the alarm pin, and what a ring access reads
+  // the throttle counter from the alarm pin and CONTROL, and what a ring access reads
   function automatic void count_throttle();
     if (model_in_reset) begin
       pin_throttle_count = 0;
@@ -450,7 +455,7 @@
       if (access_address == 8'h06)
         expected_throttle_read = pin_throttle_count;
     end
-    if (alarm_registered(cycle) && pin_throttle_count != 16'hFFFF)
+    if (throttle_registered(cycle) && pin_throttle_count != 16'hFFFF)
       pin_throttle_count++;
     if (access_valid && access_write && access_address == 8'h06)
       pin_throttle_count = int'(access_data[15:0]);
@@ -523,24 +528,38 @@
     end
   endfunction
 
+  // THROTTLE_FORCE of the next cycle
+  function automatic void note_force();
+    if (model_in_reset)
+      force_now = 0;
+    else if (access_valid && access_write && access_address == 8'h07)
+      force_now = access_data[1];
+  endfunction
+
   // every cycle, between the edges
   always @(negedge clk) if (started) begin
     cycle++;
     compare_outputs();
-    alarm_history[cycle] = alarm;
+    request_now = alarm || force_now;
+    request_history[cycle] = request_now;
     reset_history[cycle] = model_in_reset;
     issue_history[cycle] = $countones(issue_valid);
+    port_history[cycle] = issue_valid;
+    if ($countones(issue_valid) > 2)
+      wide_issue_cycles++;
     // history is kept from the rise of every alarm not yet judged, however long it lasts. An
     // alarm that falls in this cycle is queued for judgement only after this, so it still counts
     // as high here.
-    if (issue_history.exists(cycle - 200) && !((alarm || alarm_before) && alarm_rise <= cycle - 200)
+    if (issue_history.exists(cycle - 200) && !((request_now || request_before) && request_rise <= cycle - 200)
         && !(windows_rise.size() > 0 && windows_rise[0] <= cycle - 200)) begin
       issue_history.delete(cycle - 200);
-      alarm_history.delete(cycle - 200);
+      request_history.delete(cycle - 200);
       reset_history.delete(cycle - 200);
     end
+    port_history.delete(cycle - 1000);
     count_throttle();
     note_interval_end();
+    note_force();
 
     if (model_in_reset) begin
       rename.reset();
@@ -782,10 +801,10 @@
       failures++;
       $error("cycle %0d: ring read of %h was %sacknowledged", cycle, address, acknowledged ? "" : "not ");
     end
-    // the throttle counter against the alarm pin, independently of the model
+    // the throttle counter against the alarm pin and CONTROL, independently of the model
     if (acknowledged && address == 8'h06 && data !== 32'(expected_throttle_read)) begin
       failures++;
-      $error("cycle %0d: THROTTLE_CYCLES reads %0d, the alarm pin gives %0d", cycle, data, expected_throttle_read);
+      $error("cycle %0d: THROTTLE_CYCLES reads %0d, the alarm pin and CONTROL give %0d", cycle, data, expected_throttle_read);
     end
   endtask
 
@@ -1039,10 +1058,16 @@
     end
   endtask
 
-  // throttle: the alarm in mid-traffic
+  // throttle: the alarm in mid-traffic, and THROTTLE_FORCE
+  int force_edges;
+  int force_releases;
+  int force_latency_worst;
+
   task automatic run_throttle();
     int lengths [6];
     logic [31:0] data;
+    int force_set;
+    int force_clear;
     lengths = '{1, 2, 3, 5, 40, 9};
     traffic_full();
     check_release = 1;
@@ -1069,12 +1094,114 @@
     ring_expect(8'h06, 32'hFFFF);
     ring_write(8'h06, 32'h0);
     ring_expect(8'h06, 32'h0);
+
+    // THROTTLE_FORCE with the alarm low, held for a growing number of cycles
+    force_edges = 0;
+    force_releases = 0;
+    force_latency_worst = 0;
+    for (int k = 0; k < 3; k++)
+      force_window(30 * k);
+    require("forced windows with more than two issues in the cycle before the limit", force_edges, 3);
+    require("forced windows with more than two issues in the cycle after the limit", force_releases, 3);
+    $display("FIGURE force_latency_cycles %0d", force_latency_worst);
+
+    // THROTTLE_FORCE set while the alarm is high, and kept after the alarm falls
+    ring_write(8'h06, 32'h0);
+    fork
+      alarm_for(120);
+      begin
+        cycles(10);
+        ring_write(8'h07, 32'h2);
+        force_set = write_cycle[8'h07];
+      end
+    join
+    cycles(40);
+    ring_write(8'h07, 32'h0);
+    force_clear = write_cycle[8'h07];
+    cycles(10);
+    check_forced_ports(request_rise + 3, force_clear + 3, "the alarm, then THROTTLE_FORCE");
+    ring_expect(8'h06, 32'(force_clear + 1 - request_rise));
+    ring_write(8'h06, 32'h0);
+
+    // an alarm inside a forced window
+    ring_write(8'h07, 32'h2);
+    force_set = write_cycle[8'h07];
+    cycles(20);
+    alarm_for(6);
+    cycles(20);
+    ring_write(8'h07, 32'h0);
+    force_clear = write_cycle[8'h07];
+    cycles(10);
+    check_forced_ports(force_set + 4, force_clear + 3, "an alarm inside THROTTLE_FORCE");
+    ring_expect(8'h06, 32'(force_clear - force_set));
+
+    // THROTTLE_FORCE set and cleared while the alarm is high
+    fork
+      alarm_for(200);
+      begin
+        cycles(10);
+        ring_write(8'h07, 32'h2);
+        ring_write(8'h07, 32'h0);
+      end
+    join
+    cycles(10);
+    ring_read(8'h06, data);
+    ring_write(8'h06, 32'h0);
     check_release = 0;
     cycles(10);
     $display("FIGURE throttle_latency_cycles %0d", throttle_latency_worst);
     require("alarms", throttle_events, 8);
   endtask
 
+  // The CONTROL write that sets THROTTLE_FORCE is carried out in cycle W, so the bit is 1
+  // from W+1, select is limited from W+2 and the issue ports from W+4. The clearing write in
+  // cycle V limits select up to V+1 and the issue ports up to V+3.
+  task automatic force_window(int length);
+    int set_write;
+    int clear_write;
+    int first;
+    ring_write(8'h06, 32'h0);
+    ring_write(8'h07, 32'h2);
+    set_write = write_cycle[8'h07];
+    cycles(length);
+    ring_write(8'h07, 32'h0);
+    clear_write = write_cycle[8'h07];
+    cycles(4);
+    $display("NOTE throttle force: set in cycle %0d, cleared in cycle %0d, issues from cycle %0d on: %0d %0d %0d %0d %0d, up to cycle %0d: %0d %0d",
+             set_write, clear_write, set_write + 1, issue_history[set_write + 1], issue_history[set_write + 2],
+             issue_history[set_write + 3], issue_history[set_write + 4], issue_history[set_write + 5],
+             clear_write + 4, issue_history[clear_write + 3], issue_history[clear_write + 4]);
+    first = clear_write + 4;
+    for (int c = clear_write + 3; c > set_write && issue_history[c] <= 2; c--)
+      first = c;
+    if (first - (set_write + 1) > force_latency_worst)
+      force_latency_worst = first - (set_write + 1);
+    if (issue_history[set_write + 3] > 2)
+      force_edges++;
+    if (issue_history[clear_write + 4] > 2)
+      force_releases++;
+    check_forced_ports(set_write + 4, clear_write + 3, "THROTTLE_FORCE");
+    ring_expect(8'h06, 32'(clear_write - set_write));
+  endtask
+
+  // from cycle first to cycle last the issue ports show ports 0 and 1, then 2 and 3, alternating
+  function automatic void check_forced_ports(int first, int last, string name);
+    for (int c = first; c <= last; c++) begin
+      logic [3:0] allowed;
+      allowed = (c - first) % 2 == 0 ? 4'b0011 : 4'b1100;
+      if (!port_history.exists(c)) begin
+        failures++;
+        $error("cycle %0d: no issue history of cycle %0d for %s", cycle, c, name);
+        break;
+      end
+      if ((port_history[c] & ~allowed) != 4'b0000) begin
+        failures++;
+        $error("cycle %0d: issue_valid is %b in cycle %0d, %0d cycles into %s, which allows ports %s",
+               cycle, port_history[c], c, c - first, name, allowed == 4'b0011 ? "0 and 1" : "2 and 3");
+      end
+    end
+  endfunction
+
   // classes: every class on its ports, and port 1 under three-cycle pressure
   task automatic run_classes();
     iq_request load;
@@ -1903,6 +2030,8 @@
   task automatic run_ring();
     logic [31:0] data;
     bit          acknowledged;
+    int          wide_before;
+    int          issued_before;
     traffic_mixed();
     rename.lane_rate = 500;
     write_interval(0);
@@ -1931,19 +2060,31 @@
       write_quota(t, t + 4);
     ring_expect(8'h07, 32'h0);
     ring_write(8'h07, 32'hFFFF_FFFF);
-    ring_expect(8'h07, 32'h1);
+    ring_expect(8'h07, 32'h3);
     write_interval(32'h0123);
     ring_write(8'h06, 32'hFFFF);
+
+    // all ones also force the throttle, so no cycle shows more than two issues
+    wide_before = wide_issue_cycles;
+    issued_before = issued_total;
     cycles(400);
     control_check_others();
+    require("micro-ops issued while CONTROL holds all ones", issued_total - issued_before, 200);
+    if (wide_issue_cycles != wide_before) begin
+      failures++;
+      $error("cycle %0d: %0d cycles showed more than two issues while CONTROL held all ones", cycle,
+             wide_issue_cycles - wide_before);
+    end
     ring_write(8'h07, 32'h0);
     ring_expect(8'h07, 32'h0);
     ring_write(8'h07, 32'h1);
     ring_expect(8'h07, 32'h1);
     ring_write(8'h07, 32'hFFFF_FFFE);
-    ring_expect(8'h07, 32'h0);
+    ring_expect(8'h07, 32'h2);
     ring_write(8'h07, 32'h0000_0003);
-    ring_expect(8'h07, 32'h1);
+    ring_expect(8'h07, 32'h3);
+    ring_write(8'h07, 32'h0000_0002);
+    ring_expect(8'h07, 32'h2);
     for (int t = 0; t < 4; t++)
       ring_expect(8'(t), 32'(t + 4));
     ring_expect(8'h06, 32'hFFFF);
@@ -2053,6 +2194,8 @@
   task automatic run_resets();
     int first_dispatch;
     string reset_outcomes;
+    int wide_before;
+    logic [31:0] data;
     traffic_mixed();
     for (int t = 0; t < 4; t++)
       rename.flush_rate[t] = 5;
@@ -2066,8 +2209,15 @@
     write_interval(300);
     ring_write(8'h05, 32'h21);
     ring_write(8'h06, 32'h0123);
-    ring_write(8'h07, 32'h1);
+    ring_write(8'h07, 32'h3);
+    wide_before = wide_issue_cycles;
+    cycles(50);
+    if (wide_issue_cycles != wide_before) begin
+      failures++;
+      $error("cycle %0d: more than two issues in a cycle with THROTTLE_FORCE set before the core reset", cycle);
+    end
     core_reset(8);
+    wide_before = wide_issue_cycles;
     cycles(12);
 
     // first credits in the cycle after the first cycle out of reset, first dispatch in the next
@@ -2095,6 +2245,8 @@
     ring_expect(8'h06, 32'h0);
     ring_expect(8'h07, 32'h0);
     cycles(200);
+    require("cycles with more than two issues once the core reset cleared THROTTLE_FORCE",
+            wide_issue_cycles - wide_before, 1);
 
     // a write that reaches the node well inside a core reset is neither carried out nor acknowledged
     fork
@@ -2110,7 +2262,7 @@
       core_reset(100);
       begin
         cycles(20);
-        ring_write(8'h07, 32'h1, 0);
+        ring_write(8'h07, 32'h3, 0);
       end
     join
     cycles(20);
@@ -2141,7 +2293,7 @@
           case (k)
             0: access_next_ring_cycle(1, 8'h05, 32'h23, "after a core reset");
             1: access_next_ring_cycle(0, 8'h04, 32'd512, "after a core reset");
-            2: access_next_ring_cycle(1, 8'h07, 32'h1, "after a core reset");
+            2: access_next_ring_cycle(1, 8'h07, 32'h3, "after a core reset");
             default: access_next_ring_cycle(0, 8'h07, 32'h0, "after a core reset");
           endcase
         end
@@ -2149,7 +2301,7 @@
       if (k == 0)
         ring_expect(8'h05, 32'h23);
       if (k == 2)
-        ring_expect(8'h07, 32'h1);
+        ring_expect(8'h07, 32'h3);
       cycles(100);
     end
 
@@ -2169,7 +2321,7 @@
       logic [31:0] written;
       logic [7:0]  address;
       address = k < 11 ? 8'h05 : 8'h07;
-      written = k < 11 ? 32'h30 + 32'(k % 11) : 32'h1;
+      written = k < 11 ? 32'h30 + 32'(k % 11) : 32'h3;
       seen_before_command = 0;
       fork
         if (k < 11 || k >= 22)
@@ -2217,7 +2369,7 @@
           if (k < 3)
             u_ring.write_register(8'h00, 32'd5, acknowledged);
           else
-            u_ring.write_register(8'h07, 32'h1, acknowledged);
+            u_ring.write_register(8'h07, 32'h3, acknowledged);
         end
         begin
           wait (u_ring.request);
@@ -2233,13 +2385,15 @@
     end
     cycles(200);
 
-    // ring reset alone, of the shortest length, with a packet in flight and the core registers
-    // away from their reset values, then a write from the first ring cycle out of it
+    // Ring reset alone, of the shortest length, with a packet in flight and the core registers
+    // away from their reset values, then a write from the first ring cycle out of it.
+    // THROTTLE_FORCE stays set, so THROTTLE_CYCLES counts on from 0x42.
     write_quota(2, entries / 4 - 3);
     write_quota(3, entries / 4 + 3);
     write_interval(0);
     ring_write(8'h06, 32'h0042);
-    ring_write(8'h07, 32'h1);
+    ring_write(8'h07, 32'h3);
+    wide_before = wide_issue_cycles;
     fork
       begin
         bit acknowledged;
@@ -2257,8 +2411,24 @@
     ring_expect(8'h02, 32'(entries / 4 - 3));
     ring_expect(8'h03, 32'(entries / 4 + 3));
     ring_expect(8'h04, 32'h0);
-    ring_expect(8'h06, 32'h0042);
-    ring_expect(8'h07, 32'h1);
+    ring_read(8'h06, data);
+    if (data <= 32'h0042) begin
+      failures++;
+      $error("cycle %0d: THROTTLE_CYCLES reads %h after the ring reset with THROTTLE_FORCE set", cycle, data);
+    end
+    ring_expect(8'h07, 32'h3);
+    if (wide_issue_cycles != wide_before) begin
+      failures++;
+      $error("cycle %0d: more than two issues in a cycle with THROTTLE_FORCE set across the ring reset", cycle);
+    end
+
+    // CONTROL written, then read, from the first ring cycle out of a ring reset
+    for (int k = 0; k < 2; k++) begin
+      ring_reset(4);
+      @(posedge ring_clk);
+      #1.0;
+      access_next_ring_cycle(k == 0, 8'h07, 32'h2, "after a ring reset");
+    end
 
     // a packet whose bytes all reach the pins inside a ring reset is discarded
     fork
@@ -2274,8 +2444,8 @@
     write_quota(3, entries / 4);
     write_interval(512);
     ring_write(8'h05, 32'h20);
-    ring_write(8'h06, 32'h0);
     ring_write(8'h07, 32'h0);
+    ring_write(8'h06, 32'h0);
     cycles(200);
     noise_in_reset = 0;
   endtask
@@ -2352,8 +2522,11 @@
     measuring = 0;
     measured_cycles = 0;
     measured_issues = 0;
-    alarm_before = 0;
-    alarm_rise = 0;
+    force_now = 0;
+    request_now = 0;
+    request_before = 0;
+    request_rise = 0;
+    wide_issue_cycles = 0;
     check_release = 0;
     pair_phase = 0;
     pin_throttle_count = 0;
