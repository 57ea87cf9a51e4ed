`timescale 1ns/1ps

module torun_iq_tb;

  import iq_tb_pkg::*;
  import iq_rename_pkg::*;
  import iq_load_pipe_pkg::*;
  import iq_port_checks_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns;
  real  ring_phase_ns;

  // north edge
  logic [3:0]   disp_valid;
  logic [7:0]   disp_thread;
  logic [7:0]   disp_port;
  logic [31:0]  disp_src1_tag;
  logic [3:0]   disp_src1_ready;
  logic [31:0]  disp_src2_tag;
  logic [3:0]   disp_src2_ready;
  logic [31:0]  disp_dest_tag;
  logic [183:0] disp_payload;
  logic [11:0]  credit_count;
  logic [3:0]   flush_valid;
  logic [31:0]  flush_rob;

  // south edge
  logic [3:0]   issue_valid;
  logic [183:0] issue_payload;
  logic [31:0]  issue_dest_tag;
  logic [31:0]  issue_src1_tag;
  logic [31:0]  issue_src2_tag;
  logic [7:0]   issue_thread;
  logic [1:0]   load_wake_valid;
  logic [15:0]  load_wake_tag;
  logic [1:0]   load_cancel;
  logic [3:0]   issued_tag_valid;
  logic [31:0]  issued_tag;

  // west edge
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // register access as the core performs it
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_data;
  logic [31:0]  access_read_data;

  // reference model
  logic [11:0]  model_credit_count;
  logic [3:0]   model_issue_valid;
  logic [183:0] model_issue_payload;
  logic [31:0]  model_issue_dest_tag;
  logic [31:0]  model_issue_src1_tag;
  logic [31:0]  model_issue_src2_tag;
  logic [7:0]   model_issue_thread;
  logic [3:0]   model_issued_tag_valid;
  logic [31:0]  model_issued_tag;
  logic [5:0]   model_threshold;
  logic         model_in_reset;
  logic [27:0]  model_quota;
  logic         alarm;

  torun_iq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_thread      (disp_thread),
    .disp_port        (disp_port),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src1_ready  (disp_src1_ready),
    .disp_src2_tag    (disp_src2_tag),
    .disp_src2_ready  (disp_src2_ready),
    .disp_dest_tag    (disp_dest_tag),
    .disp_payload     (disp_payload),
    .credit_count     (credit_count),
    .flush_valid      (flush_valid),
    .flush_rob        (flush_rob),
    .issue_valid      (issue_valid),
    .issue_payload    (issue_payload),
    .issue_dest_tag   (issue_dest_tag),
    .issue_src1_tag   (issue_src1_tag),
    .issue_src2_tag   (issue_src2_tag),
    .issue_thread     (issue_thread),
    .load_wake_valid  (load_wake_valid),
    .load_wake_tag    (load_wake_tag),
    .load_cancel      (load_cancel),
    .issued_tag_valid (issued_tag_valid),
    .issued_tag       (issued_tag),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  ring_agent u_ring (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_read_data (access_read_data)
  );

  // a second sensor model on the model's threshold gives the alarm that the design's sensor drives
  droop_sensor u_sensor (
    .clk       (clk),
    .threshold (model_threshold),
    .alarm     (alarm)
  );

  iq_ref_model u_model (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_thread      (disp_thread),
    .disp_port        (disp_port),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src1_ready  (disp_src1_ready),
    .disp_src2_tag    (disp_src2_tag),
    .disp_src2_ready  (disp_src2_ready),
    .disp_dest_tag    (disp_dest_tag),
    .disp_payload     (disp_payload),
    .flush_valid      (flush_valid),
    .flush_rob        (flush_rob),
    .load_wake_valid  (load_wake_valid),
    .load_wake_tag    (load_wake_tag),
    .load_cancel      (load_cancel),
    .alarm            (alarm),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .credit_count     (model_credit_count),
    .issue_valid      (model_issue_valid),
    .issue_payload    (model_issue_payload),
    .issue_dest_tag   (model_issue_dest_tag),
    .issue_src1_tag   (model_issue_src1_tag),
    .issue_src2_tag   (model_issue_src2_tag),
    .issue_thread     (model_issue_thread),
    .issued_tag_valid (model_issued_tag_valid),
    .issued_tag       (model_issued_tag),
    .threshold        (model_threshold),
    .in_reset         (model_in_reset),
    .quota_now        (model_quota)
  );

  // bench state
  bit            started = 1'b0;
  string         test;
  int            group_id;
  int            cancel_bin [4];
  int            quota_max [4];
  int            occupancy_max [4];
  int            seed;
  int            entries;
  int            cycle;
  int            cycle_limit;
  bit            compare_on;
  bit            model_reset_before;
  int            mismatches;
  int            failures;
  bit            noise_in_reset;
  bit            rst_n_before;
  int            core_released;
  int            first_credit;
  int            stall_limit;
  int            cycles_without_issue;
  int            issued_total;
  int            issued_thread [4];
  int            credits_thread [4];
  bit            measuring;
  int            measured_cycles;
  int            measured_issues;

  // alarm and throttle as seen at the pins
  bit            alarm_before;
  int            alarm_rise;
  int            throttle_latency_worst;
  int            throttle_events;
  bit            check_release;
  bit            pair_phase;
  int            pin_throttle_count;
  int            expected_throttle_read;
  logic [31:0]   expected_read;
  int            issue_history [int];
  bit            alarm_history [int];
  bit            reset_history [int];
  int            windows_rise [$];
  int            windows_fall [$];

  // coverage of flush races
  int            flush_cover_lane;
  int            flush_cover_select;
  int            flush_cover_wake;
  int            flush_cover_all;
  int            flush_cover_several;
  int            flush_cover_consecutive;
  int            flush_pending_cycle [$];
  int            flush_pending_thread [$];
  bit            flush_pending_lane [$];
  bit            flush_pending_wake [$];
  logic [3:0]    flush_before;
  int            wake_and_cancel_same_bus;

  iq_random      random;
  iq_records     records;
  iq_rename      rename;
  iq_load_pipe   pipe;
  iq_port_checks checks;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = 0.37;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #2.0 ring_clk = ~ring_clk;
      end
    join
  end

  // inputs
  task automatic drive_idle();
    disp_valid = '0;
    flush_valid = '0;
    load_wake_valid = '0;
    load_cancel = '0;
  endtask

  task automatic drive_noise();
    disp_valid = 4'(random.next());
    disp_thread = 8'(random.next());
    disp_port = 8'(random.next());
    disp_src1_tag = random.next();
    disp_src1_ready = 4'(random.next());
    disp_src2_tag = random.next();
    disp_src2_ready = 4'(random.next());
    disp_dest_tag = random.next();
    for (int l = 0; l < 4; l++)
      disp_payload[46*l +: 46] = {random.next(), 14'(random.next())};
    flush_valid = 4'(random.next());
    flush_rob = random.next();
    load_wake_valid = 2'(random.next());
    load_wake_tag = 16'(random.next());
    load_cancel = 2'(random.next());
  endtask

  task automatic drive_cycle();
    for (int l = 0; l < 4; l++) begin
      lane_t lane;
      lane = rename.lanes[l];
      disp_valid[l] = lane.valid;
      if (lane.valid) begin
        disp_thread[2*l +: 2] = lane.thread;
        disp_port[2*l +: 2] = lane.port;
        disp_src1_tag[8*l +: 8] = lane.src1;
        disp_src1_ready[l] = lane.ready1;
        disp_src2_tag[8*l +: 8] = lane.src2;
        disp_src2_ready[l] = lane.ready2;
        disp_dest_tag[8*l +: 8] = lane.dest;
        disp_payload[46*l +: 46] = lane.payload;
      end else begin
        // idle lanes carry noise that the queue must ignore
        disp_thread[2*l +: 2] = 2'(random.next());
        disp_port[2*l +: 2] = 2'(random.next());
        disp_src1_tag[8*l +: 8] = 8'(random.next());
        disp_src1_ready[l] = 1'(random.next());
        disp_src2_tag[8*l +: 8] = 8'(random.next());
        disp_src2_ready[l] = 1'(random.next());
        disp_dest_tag[8*l +: 8] = 8'(random.next());
        disp_payload[46*l +: 46] = {random.next(), 14'(random.next())};
      end
    end
    flush_valid = rename.flush_valid;
    for (int t = 0; t < 4; t++)
      flush_rob[8*t +: 8] = rename.flush_rob[t];
    load_wake_valid = pipe.wake_valid;
    load_wake_tag = {pipe.wake_tag[1], pipe.wake_tag[0]};
    load_cancel = pipe.cancel;
  endtask

  // output comparison
  function automatic outputs_t design_outputs();
    outputs_t o;
    o.issue_valid = issue_valid;
    o.issue_payload = issue_payload;
    o.issue_dest_tag = issue_dest_tag;
    o.issue_src1_tag = issue_src1_tag;
    o.issue_src2_tag = issue_src2_tag;
    o.issue_thread = issue_thread;
    o.issued_tag_valid = issued_tag_valid;
    o.issued_tag = issued_tag;
    o.credit_count = credit_count;
    return o;
  endfunction

  function automatic outputs_t model_outputs();
    outputs_t o;
    o.issue_valid = model_issue_valid;
    o.issue_payload = model_issue_payload;
    o.issue_dest_tag = model_issue_dest_tag;
    o.issue_src1_tag = model_issue_src1_tag;
    o.issue_src2_tag = model_issue_src2_tag;
    o.issue_thread = model_issue_thread;
    o.issued_tag_valid = model_issued_tag_valid;
    o.issued_tag = model_issued_tag;
    o.credit_count = model_credit_count;
    return o;
  endfunction

  function automatic void mismatch(string name, logic [183:0] observed, logic [183:0] model);
    mismatches++;
    $error("cycle %0d: %s is %h, the model expects %h", cycle, name, observed, model);
  endfunction

  function automatic void compare_outputs();
    outputs_t d;
    outputs_t m;
    d = design_outputs();
    m = model_outputs();
    if (!compare_on)
      return;
    if (d.credit_count !== m.credit_count)
      mismatch("credit_count", 184'(d.credit_count), 184'(m.credit_count));
    if (d.issue_valid !== m.issue_valid)
      mismatch("issue_valid", 184'(d.issue_valid), 184'(m.issue_valid));
    for (int p = 0; p < 4; p++) begin
      if (d.issue_payload[46*p +: 46] !== m.issue_payload[46*p +: 46])
        mismatch($sformatf("issue_payload of port %0d", p), 184'(d.issue_payload[46*p +: 46]), 184'(m.issue_payload[46*p +: 46]));
      if (d.issue_dest_tag[8*p +: 8] !== m.issue_dest_tag[8*p +: 8])
        mismatch($sformatf("issue_dest_tag of port %0d", p), 184'(d.issue_dest_tag[8*p +: 8]), 184'(m.issue_dest_tag[8*p +: 8]));
      if (d.issue_src1_tag[8*p +: 8] !== m.issue_src1_tag[8*p +: 8])
        mismatch($sformatf("issue_src1_tag of port %0d", p), 184'(d.issue_src1_tag[8*p +: 8]), 184'(m.issue_src1_tag[8*p +: 8]));
      if (d.issue_src2_tag[8*p +: 8] !== m.issue_src2_tag[8*p +: 8])
        mismatch($sformatf("issue_src2_tag of port %0d", p), 184'(d.issue_src2_tag[8*p +: 8]), 184'(m.issue_src2_tag[8*p +: 8]));
      if (d.issue_thread[2*p +: 2] !== m.issue_thread[2*p +: 2])
        mismatch($sformatf("issue_thread of port %0d", p), 184'(d.issue_thread[2*p +: 2]), 184'(m.issue_thread[2*p +: 2]));
      if (d.issued_tag[8*p +: 8] !== m.issued_tag[8*p +: 8])
        mismatch($sformatf("issued_tag of port %0d", p), 184'(d.issued_tag[8*p +: 8]), 184'(m.issued_tag[8*p +: 8]));
    end
    if (d.issued_tag_valid !== m.issued_tag_valid)
      mismatch("issued_tag_valid", 184'(d.issued_tag_valid), 184'(m.issued_tag_valid));
  endfunction

  // registered alarm of a cycle, from the pin in the cycle before
  function automatic bit alarm_registered(int at);
    return alarm_history.exists(at - 1) && alarm_history[at - 1]
        && !(reset_history.exists(at - 1) && reset_history[at - 1]);
  endfunction

  // per alarm: the first cycle from which every issue up to the end of its effect is at most two
  function automatic void watch_throttle();
    if (alarm && !alarm_before)
      alarm_rise = cycle;
    if (!alarm && alarm_before) begin
      windows_rise.push_back(alarm_rise);
      windows_fall.push_back(cycle);
    end
    alarm_before = alarm;
    while (windows_rise.size() > 0 && windows_fall[0] + 3 <= cycle) begin
      int rise;
      int fall;
      int first;
      rise = windows_rise.pop_front();
      fall = windows_fall.pop_front();
      first = fall + 3;
      for (int c = fall + 2; c >= rise; c--) begin
        if (!issue_history.exists(c) || issue_history[c] > 2)
          break;
        first = c;
      end
      throttle_events++;
      if (first - rise > throttle_latency_worst)
        throttle_latency_worst = first - rise;
      if (first > fall + 2) begin
        failures++;
        $error("cycle %0d: the alarm of cycles %0d to %0d did not limit the issue ports", cycle, rise, fall - 1);
      end
      if (check_release && issue_history[fall + 3] < 3) begin
        failures++;
        $error("cycle %0d: issue stays limited in cycle %0d after the alarm fell in cycle %0d", cycle, fall + 3, fall);
      end
    end
  endfunction

  // issue in cycle X shows the grants of X-2, whose pair alternates while the alarm is registered
  function automatic void check_throttle_pairs();
    int grant_cycle;
    grant_cycle = cycle - 2;
    if (!alarm_registered(grant_cycle)) begin
      pair_phase = 0;
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (issue_valid[p] === 1'b1 && (pair_phase ? (p < 2) : (p >= 2))) begin
        failures++;
        $error("cycle %0d: port %0d issues a grant of throttled cycle %0d, which allows ports %s",
               cycle, p, grant_cycle, pair_phase ? "2 and 3" : "0 and 1");
      end
    end
    pair_phase = !pair_phase;
  endfunction

  // the throttle counter from the alarm pin, and what a ring access reads
  function automatic void count_throttle();
    if (model_in_reset) begin
      pin_throttle_count = 0;
      return;
    end
    if (access_valid && !access_write) begin
      expected_read = access_read_data;
      if (access_address == 8'h06)
        expected_throttle_read = pin_throttle_count;
    end
    if (alarm_registered(cycle) && pin_throttle_count != 16'hFFFF)
      pin_throttle_count++;
    if (access_valid && access_write && access_address == 8'h06)
      pin_throttle_count = int'(access_data[15:0]);
  endfunction

  // flush coverage, resolved two cycles later when the select of the flush cycle shows on the issue ports
  function automatic void note_flushes();
    int count;
    count = 0;
    for (int t = 0; t < 4; t++) begin
      bit lane_here;
      bit wake_here;
      if (!rename.flush_valid[t])
        continue;
      count++;
      if (flush_before[t])
        flush_cover_consecutive++;
      lane_here = 0;
      for (int l = 0; l < 4; l++)
        if (rename.lanes[l].valid && rename.lanes[l].thread == t)
          lane_here = 1;
      wake_here = 0;
      for (int p = 0; p < 2; p++)
        if (pipe.wake_valid[p] && pipe.woke_now[p] != null && pipe.woke_now[p].thread == t)
          wake_here = 1;
      flush_pending_cycle.push_back(cycle);
      flush_pending_thread.push_back(t);
      flush_pending_lane.push_back(lane_here);
      flush_pending_wake.push_back(wake_here);
    end
    if (count > 1)
      flush_cover_several++;
    flush_before = rename.flush_valid;
  endfunction

  function automatic void resolve_flushes();
    while (flush_pending_cycle.size() > 0 && flush_pending_cycle[0] + 2 <= cycle) begin
      int f;
      int t;
      bit lane_here;
      bit wake_here;
      bit select_here;
      f = flush_pending_cycle.pop_front();
      t = flush_pending_thread.pop_front();
      lane_here = flush_pending_lane.pop_front();
      wake_here = flush_pending_wake.pop_front();
      select_here = 0;
      if (f + 2 == cycle)
        for (int p = 0; p < 4; p++)
          if (model_issue_valid[p] && model_issue_thread[2*p +: 2] == t)
            select_here = 1;
      flush_cover_lane += int'(lane_here);
      flush_cover_select += int'(select_here);
      flush_cover_wake += int'(wake_here);
      flush_cover_all += int'(lane_here && select_here && wake_here);
    end
  endfunction

  // every cycle, between the edges
  always @(negedge clk) if (started) begin
    cycle++;
    compare_outputs();
    alarm_history[cycle] = alarm;
    reset_history[cycle] = model_in_reset;
    issue_history[cycle] = $countones(issue_valid);
    // history is kept from the rise of every alarm not yet judged, however long it lasts
    if (issue_history.exists(cycle - 200) && !(alarm && alarm_rise <= cycle - 200)
        && !(windows_rise.size() > 0 && windows_rise[0] <= cycle - 200)) begin
      issue_history.delete(cycle - 200);
      alarm_history.delete(cycle - 200);
      reset_history.delete(cycle - 200);
    end
    count_throttle();

    if (model_in_reset) begin
      rename.reset();
      pipe.reset();
      checks.reset(cycle);
      flush_before = '0;
      if (noise_in_reset)
        drive_noise();
      else
        drive_idle();
      cycles_without_issue = 0;
    end else begin
      outputs_t model;
      iq_uop lane_uops [4];
      int quota [4];
      model = model_outputs();

      pipe.drive(cycle);
      foreach (pipe.effective[i])
        rename.load_woke(pipe.effective[i], cycle - 1);
      for (int p = 0; p < 2; p++)
        if (pipe.wake_valid[p] && pipe.cancel[p])
          wake_and_cancel_same_bus++;
      rename.dispatch(cycle);
      rename.flush_random();
      note_flushes();
      drive_cycle();

      // flushes and load wakeups in the first cycle out of a core reset, where nothing waits
      if (noise_in_reset && model_reset_before) begin
        flush_valid = 4'(random.next());
        flush_rob = random.next();
        load_wake_valid = 2'(random.next());
        load_wake_tag = 16'(random.next());
      end

      rename.credits_shown(model.credit_count);
      rename.broadcast_seen(model.issued_tag_valid, model.issued_tag);
      for (int p = 0; p < 4; p++) begin
        if (model.issue_valid[p]) begin
          iq_uop u;
          u = records.find(payload_id(model.issue_payload[46*p +: 46]));
          if (u == null) begin
            failures++;
            $error("cycle %0d: the model issues an unknown micro-op on port %0d", cycle, p);
          end else begin
            rename.issued(u);
            pipe.issued(u, cycle);
          end
        end
      end
      for (int l = 0; l < 4; l++)
        lane_uops[l] = rename.lane_uop[l];
      for (int t = 0; t < 4; t++)
        quota[t] = int'(model_quota[7*t +: 7]);
      checks.observe(cycle, design_outputs(), lane_uops, quota);
      rename.retire_and_release();
      resolve_flushes();
      for (int t = 0; t < 4; t++) begin
        if (quota[t] > quota_max[t])
          quota_max[t] = quota[t];
        if (checks.last_held[t] > occupancy_max[t])
          occupancy_max[t] = checks.last_held[t];
      end

      for (int p = 0; p < 4; p++) begin
        if (issue_valid[p] === 1'b1) begin
          issued_total++;
          issued_thread[issue_thread[2*p +: 2]]++;
        end
      end
      for (int t = 0; t < 4; t++)
        credits_thread[t] += int'(credit_count[3*t +: 3]);
      if (measuring) begin
        measured_cycles++;
        measured_issues += $countones(issue_valid);
      end
      if (issue_valid == 4'b0000 && rename.outstanding > 0)
        cycles_without_issue++;
      else
        cycles_without_issue = 0;
      if (stall_limit > 0 && cycles_without_issue > stall_limit) begin
        failures++;
        $error("cycle %0d: nothing issued for %0d cycles with %0d micro-ops waiting", cycle, cycles_without_issue,
               rename.outstanding);
        cycles_without_issue = 0;
      end
    end

    if (rst_n && !rst_n_before) begin
      core_released = cycle;
      first_credit = NEVER;
    end
    if (rst_n && first_credit == NEVER && credit_count != 12'd0)
      first_credit = cycle;
    rst_n_before = rst_n;

    check_throttle_pairs();
    watch_throttle();
    model_reset_before = model_in_reset;

    if (cycle == cycle_limit) begin
      $error("watchdog: test %s still running after %0d cycles", test, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // test tasks
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void require(string name, int seen, int least);
    $display("COVER %s %0d", name, seen);
    if (seen < least) begin
      failures++;
      $error("%s seen %0d times, the test needs at least %0d", name, seen, least);
    end
  endfunction

  function automatic void traffic_full();
    rename.hold_random = 0;
    rename.lanes_max = 4;
    rename.lane_rate = 1000;
    rename.rotate_ports = 1;
    rename.depend_window = 12;
    rename.in_flight_max = 128;
    rename.full_flush_rate = 100;
    rename.load_preference = 0;
    for (int t = 0; t < 4; t++) begin
      rename.thread_rate[t] = 1000;
      rename.depend_rate[t] = 300;
      rename.bank_mask[t] = 4'b1111;
      rename.no_loads[t] = 0;
      rename.flush_rate[t] = 0;
      pipe.long_miss_rate[t] = 0;
    end
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++)
        rename.class_weight[p][c] = 0;
    rename.class_weight[0][0] = 9;
    rename.class_weight[0][3] = 1;
    rename.class_weight[1][1] = 9;
    rename.class_weight[1][3] = 1;
    rename.class_weight[2][0] = 7;
    rename.class_weight[2][3] = 3;
    rename.class_weight[3][2] = 1;
    pipe.hit_min = 1;
    pipe.hit_max = 3;
    pipe.miss_min = 1;
    pipe.miss_max = 12;
    pipe.cancel_rate = 0;
    pipe.spurious_cancel_rate = 0;
    pipe.stopped = 0;
  endfunction

  // every class on every port it may use, with dependences
  function automatic void traffic_mixed();
    traffic_full();
    rename.rotate_ports = 0;
    for (int t = 0; t < 4; t++)
      rename.depend_rate[t] = 600;
    for (int p = 0; p < 4; p++)
      rename.port_weight[p] = 1;
    rename.class_weight[0][0] = 6;
    rename.class_weight[0][3] = 2;
    rename.class_weight[1][0] = 4;
    rename.class_weight[1][1] = 4;
    rename.class_weight[1][3] = 1;
    rename.class_weight[2][0] = 5;
    rename.class_weight[2][3] = 2;
    rename.class_weight[3][0] = 2;
    rename.class_weight[3][2] = 6;
    rename.class_weight[3][3] = 1;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    rename.hold_random = 1;
    for (int t = 0; t < 4; t++) begin
      rename.flush_rate[t] = 0;
      pipe.long_miss_rate[t] = 0;
    end
    pipe.stopped = 0;
    pipe.cancel_rate = 0;
    waited = 0;
    while ((rename.outstanding > 0 || pipe.pending() > 0 || rename.requests.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      failures++;
      $error("cycle %0d: %0d micro-ops still wait after the drain", cycle, rename.outstanding);
    end
    cycles(8);
  endtask

  task automatic send_group(iq_request group [$], int limit = 400);
    int waited;
    foreach (group[i])
      rename.requests.push_back(group[i]);
    waited = 0;
    while (group[group.size() - 1].uop == null && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    foreach (group[i]) begin
      while ((group[i].uop == null || !checks.issued_at.exists(group[i].uop.id)) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
    end
    if (waited >= limit) begin
      failures++;
      $error("cycle %0d: a requested group did not issue within %0d cycles", cycle, limit);
    end
  endtask

  function automatic int issue_of(iq_request r);
    if (r.uop == null || !checks.issued_at.exists(r.uop.id))
      return NEVER;
    return checks.issued_at[r.uop.id];
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data, bit expect_ack = 1);
    bit acknowledged;
    u_ring.write_register(address, data, acknowledged);
    if (acknowledged != expect_ack) begin
      failures++;
      $error("cycle %0d: ring write of %h to %h was %sacknowledged", cycle, data, address, acknowledged ? "" : "not ");
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data, input bit expect_ack = 1);
    bit acknowledged;
    u_ring.read_register(address, data, acknowledged);
    if (acknowledged != expect_ack) begin
      failures++;
      $error("cycle %0d: ring read of %h was %sacknowledged", cycle, address, acknowledged ? "" : "not ");
    end
    // the throttle counter against the alarm pin, independently of the model
    if (acknowledged && address == 8'h06 && data !== 32'(expected_throttle_read)) begin
      failures++;
      $error("cycle %0d: THROTTLE_CYCLES reads %0d, the alarm pin gives %0d", cycle, data, expected_throttle_read);
    end
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      failures++;
      $error("cycle %0d: register %h reads %h, expected %h", cycle, address, data, expected);
    end
  endtask

  task automatic write_interval(int value);
    ring_write(8'h04, 32'(value));
  endtask

  task automatic write_quota(int thread, int value);
    ring_write(8'(thread), 32'(value));
  endtask

  // reads sent together leave the agent at the spacing for one node
  task automatic ring_reads(logic [7:0] address, int count);
    for (int k = 0; k < count; k++) begin
      fork
        begin
          logic [31:0] data;
          bit acknowledged;
          u_ring.read_register(address, data, acknowledged);
        end
      join_none
    end
    wait fork;
  endtask

  // The sensor inputs change at the falling edge. At the rising edge they would
  // race with the sensor's own sampling, which a netlist may clock a delta later.
  task automatic alarm_for(int length);
    @(negedge clk);
    droop_sensor_pkg::force_alarm = 1'b1;
    repeat (length) @(negedge clk);
    droop_sensor_pkg::force_alarm = 1'b0;
  endtask


  // load cancels from one cycle before to two cycles after a consumer's dispatch
  function automatic void count_cancel_bins();
    for (int k = 0; k < 4; k++)
      cancel_bin[k] = 0;
    foreach (records.uops[id]) begin
      iq_uop u;
      u = records.uops[id];
      for (int s = 1; s <= 2; s++) begin
        iq_uop load;
        int producer;
        bit ready;
        producer = s == 1 ? u.producer1 : u.producer2;
        ready = s == 1 ? u.ready1 : u.ready2;
        if (producer < 0 || ready)
          continue;
        load = records.find(producer);
        if (load.result_class != 2)
          continue;
        foreach (load.cancels[k]) begin
          int offset;
          offset = load.cancels[k] - u.dispatch_cycle;
          if (offset >= -1 && offset <= 2)
            cancel_bin[offset + 1]++;
        end
      end
    end
  endfunction

  function automatic iq_request request(int thread, int port, int result_class);
    iq_request r;
    r = new(group_id, thread, port, result_class);
    return r;
  endfunction

  task automatic wait_quiet(int limit = 2000);
    int waited;
    waited = 0;
    while ((rename.outstanding > 0 || pipe.pending() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // workload: every thread, four per cycle, the activity for power
  task automatic run_workload();
    logic [31:0] data;

    // a backlog first: early loads return late and most micro-ops chain on them
    traffic_full();
    pipe.hit_min = 40;
    pipe.hit_max = 40;
    for (int t = 0; t < 4; t++)
      rename.depend_rate[t] = 900;
    rename.depend_window = 40;
    cycles(30);
    traffic_full();
    for (int t = 0; t < 4; t++)
      rename.depend_rate[t] = 100;
    cycles(400);
    measured_cycles = 0;
    measured_issues = 0;
    measuring = 1;
    cycles(600);
    ring_read(8'h10, data);
    ring_read(8'h08, data);
    while (measured_cycles < 2400)
      @(posedge clk);
    measuring = 0;
    $display("NOTE %0d micro-ops issued in %0d cycles", measured_issues, measured_cycles);
    $display("FIGURE issue_per_cycle %.2f", real'(measured_issues) / real'(measured_cycles));
  endtask

  // latency: dispatch to issue, and dependent issue
  task automatic run_latency();
    iq_request group [$];
    iq_request producer;
    iq_request consumer;
    int worst;
    int gap_worst;
    int gap;
    int three_cycle_gap;
    int load_gap;
    rename.hold_random = 1;
    cycles(40);

    worst = 0;
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          if ((c == 1 && p != 1) || (c == 2 && p != 3))
            continue;
          group.delete();
          group_id++;
          group.push_back(request(t, p, c));
          send_group(group);
          if (issue_of(group[0]) - group[0].uop.dispatch_cycle > worst)
            worst = issue_of(group[0]) - group[0].uop.dispatch_cycle;
          cycles(2);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      group.delete();
      group_id++;
      for (int l = 0; l < 4; l++) begin
        int p;
        p = (k + l) % 4;
        group.push_back(request(l, p, p == 1 ? 1 : (p == 3 ? 2 : 0)));
      end
      send_group(group);
      foreach (group[i])
        if (issue_of(group[i]) - group[i].uop.dispatch_cycle > worst)
          worst = issue_of(group[i]) - group[i].uop.dispatch_cycle;
      cycles(2);
    end
    $display("FIGURE dispatch_to_issue_cycles %0d", worst);

    // a single-cycle consumer dispatched with its producer, on every pair of ports
    gap_worst = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        group.delete();
        group_id++;
        producer = request(a % 4, a, 0);
        consumer = request(a % 4, b, 0);
        if (b % 2 == 0)
          consumer.source1 = producer;
        else
          consumer.source2 = producer;
        group.push_back(producer);
        group.push_back(consumer);
        send_group(group);
        gap = issue_of(consumer) - issue_of(producer);
        if (gap > gap_worst)
          gap_worst = gap;
        cycles(2);
      end
    end

    // a chain of four in one group
    group.delete();
    group_id++;
    for (int l = 0; l < 4; l++) begin
      group.push_back(request(2, l, 0));
      if (l > 0)
        group[l].source1 = group[l - 1];
    end
    send_group(group);
    for (int l = 1; l < 4; l++) begin
      gap = issue_of(group[l]) - issue_of(group[l - 1]);
      if (gap > gap_worst)
        gap_worst = gap;
    end
    cycles(2);

    // the consumer in the cycle after its producer
    for (int k = 0; k < 4; k++) begin
      int waited;
      group_id++;
      producer = request(1, k, 0);
      group_id++;
      consumer = request(1, (k + 1) % 4, 0);
      consumer.source1 = producer;
      rename.requests.push_back(producer);
      rename.requests.push_back(consumer);
      waited = 0;
      while (issue_of(consumer) == NEVER && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (issue_of(consumer) == NEVER) begin
        failures++;
        $error("cycle %0d: a consumer in the cycle after its producer did not issue", cycle);
      end else if (consumer.uop.dispatch_cycle == producer.uop.dispatch_cycle + 1) begin
        gap = issue_of(consumer) - issue_of(producer);
        if (gap > gap_worst)
          gap_worst = gap;
      end
      cycles(2);
    end
    $display("FIGURE dependent_issue_gap_cycles %0d", gap_worst);

    // the other classes, for the record
    group.delete();
    group_id++;
    producer = request(3, 1, 1);
    consumer = request(3, 0, 0);
    consumer.source1 = producer;
    group.push_back(producer);
    group.push_back(consumer);
    send_group(group);
    three_cycle_gap = issue_of(consumer) - issue_of(producer);
    group.delete();
    group_id++;
    producer = request(3, 3, 2);
    consumer = request(3, 2, 0);
    consumer.source2 = producer;
    group.push_back(producer);
    group.push_back(consumer);
    send_group(group);
    load_gap = issue_of(consumer) - producer.uop.wake_cycle;
    $display("NOTE three-cycle producer to consumer issue gap %0d, load wakeup to consumer issue %0d", three_cycle_gap, load_gap);
    if (three_cycle_gap != 3 || load_gap != 3) begin
      failures++;
      $error("a consumer of a three-cycle producer issued %0d cycles after it, and of a load %0d cycles after the wakeup",
             three_cycle_gap, load_gap);
    end
  endtask

  // throttle: the alarm in mid-traffic
  task automatic run_throttle();
    int lengths [6];
    logic [31:0] data;
    lengths = '{1, 2, 3, 5, 40, 9};
    traffic_full();
    check_release = 1;
    cycles(300);
    foreach (lengths[i]) begin
      alarm_for(lengths[i]);
      cycles(30);
    end

    // an alarm from the threshold
    ring_write(8'h05, 32'h30);
    @(negedge clk);
    droop_sensor_pkg::supply_level = 6'h28;
    repeat (25) @(negedge clk);
    droop_sensor_pkg::supply_level = 6'd63;
    cycles(30);
    ring_write(8'h05, 32'h20);
    ring_read(8'h06, data);

    // the counter saturates
    ring_write(8'h06, 32'hFFF8);
    alarm_for(30);
    cycles(10);
    ring_expect(8'h06, 32'hFFFF);
    ring_write(8'h06, 32'h0);
    ring_expect(8'h06, 32'h0);
    check_release = 0;
    cycles(10);
    $display("FIGURE throttle_latency_cycles %0d", throttle_latency_worst);
    require("alarms", throttle_events, 8);
  endtask

  // classes: every class on its ports, and port 1 under three-cycle pressure
  task automatic run_classes();
    iq_request load;
    iq_request single;
    int wake;
    int waited;
    int stream;
    traffic_mixed();
    cycles(2500);

    // an older single-cycle micro-op on port 1 against a stream of ready three-cycle ones
    rename.hold_random = 1;
    wait_quiet();
    pipe.hit_min = 40;
    pipe.hit_max = 40;
    group_id++;
    load = request(0, 3, 2);
    group_id++;
    single = request(0, 1, 0);
    single.source1 = load;
    rename.requests.push_back(load);
    rename.requests.push_back(single);
    waited = 0;
    while (single.uop == null && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    for (int t = 0; t < 4; t++) begin
      rename.thread_rate[t] = t == 1 ? 1000 : 0;
      rename.port_weight[t] = t == 1 ? 1 : 0;
      rename.class_weight[1][t] = t == 1 ? 1 : 0;
    end
    rename.rotate_ports = 0;
    rename.depend_rate[1] = 0;
    rename.lanes_max = 1;
    rename.hold_random = 0;
    waited = 0;
    while ((load.uop == null || load.uop.wake_cycle == NEVER) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    cycles(12);
    wake = load.uop == null ? NEVER : load.uop.wake_cycle;
    stream = 0;
    foreach (records.uops[id])
      if (records.uops[id].result_class == 1 && checks.issued_at.exists(id)
          && checks.issued_at[id] >= wake - 6 && checks.issued_at[id] <= wake + 6)
        stream++;
    $display("NOTE port 1: load wakeup in cycle %0d, single-cycle consumer issued in cycle %0d, %0d three-cycle issues around it",
             wake, issue_of(single), stream);
    if (issue_of(single) > wake + 5) begin
      failures++;
      $error("the single-cycle micro-op on port 1 issued in cycle %0d, later than cycle %0d", issue_of(single), wake + 5);
    end
    require("three-cycle issues on port 1 around the wakeup", stream, 8);
    require("single-cycle grants on port 1 held back by a three-cycle broadcast", u_model.held_by_reservation, 5);
    rename.hold_random = 1;
    traffic_mixed();
    rename.hold_random = 1;
    wait_quiet();
    traffic_mixed();
    cycles(800);
  endtask

  // loads: a long miss in one bank, cancels around dispatch, and wakeups on both buses
  task automatic run_loads();
    int issued_start;
    int credits_start;
    int most_waiting;
    iq_request blocker;
    int waited;
    int split_picks;
    traffic_mixed();
    rename.bank_mask[0] = 4'b0001;
    rename.depend_rate[0] = 900;
    rename.depend_window = 40;
    pipe.long_miss_rate[0] = 1000;
    pipe.long_min = 500;
    pipe.long_max = 600;
    cycles(150);
    most_waiting = 0;
    for (int slice = 0; slice < 8; slice++) begin
      issued_start = issued_thread[1] + issued_thread[2] + issued_thread[3];
      credits_start = credits_thread[1] + credits_thread[2] + credits_thread[3];
      for (int k = 0; k < 50; k++) begin
        @(posedge clk);
        if (u_model.occupancy_of(0) > most_waiting)
          most_waiting = u_model.occupancy_of(0);
      end
      if (issued_thread[1] + issued_thread[2] + issued_thread[3] - issued_start < 100
          || credits_thread[1] + credits_thread[2] + credits_thread[3] - credits_start < 100) begin
        failures++;
        $error("cycle %0d: the other threads issued %0d and got %0d credits in 50 cycles of thread 0's miss", cycle,
               issued_thread[1] + issued_thread[2] + issued_thread[3] - issued_start,
               credits_thread[1] + credits_thread[2] + credits_thread[3] - credits_start);
      end
    end
    require("thread 0 entries waiting in bank 0", most_waiting, entries / 4);
    pipe.long_miss_rate[0] = 0;
    pipe.expedite(cycle);
    rename.bank_mask[0] = 4'b1111;
    cycles(200);

    // cancels in the cycles around a consumer's dispatch
    traffic_mixed();
    for (int t = 0; t < 4; t++)
      rename.depend_rate[t] = 800;
    rename.depend_window = 16;
    rename.load_preference = 500;
    pipe.cancel_rate = 350;
    pipe.miss_min = 1;
    pipe.miss_max = 6;
    pipe.spurious_cancel_rate = 30;
    pipe.double_rate = 100;
    pipe.split_cancel_rate = 500;
    cycles(3000);
    pipe.double_rate = 0;
    pipe.split_cancel_rate = 0;
    count_cancel_bins();
    require("cancels one cycle before a consumer's dispatch", cancel_bin[0], 3);
    require("cancels in the cycle of a consumer's dispatch", cancel_bin[1], 3);
    require("cancels one cycle after a consumer's dispatch", cancel_bin[2], 3);
    require("cancels two cycles after a consumer's dispatch", cancel_bin[3], 3);
    require("a wakeup and a cancel on one bus in one cycle", wake_and_cancel_same_bus, 3);
    require("cancels after a cycle without a wakeup", pipe.spurious_cancels, 3);
    require("picks killed by a load cancel", u_model.killed_picks, 5);
    require("wakeups on both load buses", pipe.doubles, 20);

    // A consumer woken by both load buses, one of which is then cancelled, is picked in
    // the next cycle and not killed. Micro-ops waiting on a long miss hold all but eleven
    // entries, so the consumer sits deep in the queue, alone on its port.
    drain();
    rename.hold_random = 1;
    pipe.long_miss_rate[0] = 1000;
    pipe.long_min = 3000;
    pipe.long_max = 3000;
    group_id++;
    blocker = request(0, 3, 2);
    rename.requests.push_back(blocker);
    waited = 0;
    while (issue_of(blocker) == NEVER && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    pipe.long_miss_rate[0] = 0;
    for (int k = 0; k < entries - 11; k++) begin
      iq_request filler;
      if (k % 4 == 0)
        group_id++;
      filler = request(k % 4, k % 4, 0);
      filler.producer1 = blocker.uop.id;
      rename.requests.push_back(filler);
    end
    waited = 0;
    while (rename.requests.size() > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    cycles(4);
    pipe.hit_min = 12;
    pipe.hit_max = 12;
    pipe.double_rate = 1000;
    pipe.split_cancel_rate = 1000;
    split_picks = 0;
    for (int round = 0; round < 4; round++) begin
      iq_request load;
      iq_request consumer;
      group_id++;
      load = request(1, 3, 2);
      rename.requests.push_back(load);
      waited = 0;
      while (issue_of(load) == NEVER && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      cycles(4);
      group_id++;
      consumer = request(2, round % 3, 0);
      if (round < 2)
        consumer.source2 = load;
      else
        consumer.source1 = load;
      rename.requests.push_back(consumer);
      waited = 0;
      while (issue_of(consumer) == NEVER && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (load.uop.cancels.size() == 1 && issue_of(consumer) == load.uop.wake_cycle + 3)
        split_picks++;
      cycles(4);
    end
    require("consumers picked after one of two wakeups was cancelled", split_picks, 4);
    pipe.double_rate = 0;
    pipe.split_cancel_rate = 0;
    pipe.expedite(cycle);
  endtask

  // flush: races with dispatch, select and wakeup, a whole thread of 128, and a full queue
  task automatic run_flush();
    iq_request load;
    int waited;
    int full_queue_flushes;
    traffic_mixed();
    for (int t = 0; t < 4; t++)
      rename.flush_rate[t] = 12;
    rename.full_flush_rate = 100;
    pipe.cancel_rate = 150;
    cycles(2500);
    for (int t = 0; t < 4; t++)
      rename.flush_rate[t] = 250;
    cycles(40);
    for (int t = 0; t < 4; t++)
      rename.flush_rate[t] = 12;
    cycles(400);
    require("flushes in the cycle of a dispatch of the thread", flush_cover_lane, 5);
    require("flushes in the cycle of a select of the thread", flush_cover_select, 5);
    require("flushes in the cycle of a load wakeup of the thread", flush_cover_wake, 5);
    require("flushes with dispatch, select and wakeup of the thread", flush_cover_all, 1);
    require("cycles that flush several threads", flush_cover_several, 2);
    require("flushes of a thread in consecutive cycles", flush_cover_consecutive, 2);
    require("whole-thread flushes", rename.full_flushes, 3);

    // 128 in flight behind a load that misses, then a flush at the index before the oldest
    drain();
    for (int t = 0; t < 4; t++)
      rename.flush_rate[t] = 0;
    pipe.long_miss_rate[0] = 1000;
    pipe.long_min = 3000;
    pipe.long_max = 3000;
    group_id++;
    load = request(0, 3, 2);
    rename.requests.push_back(load);
    waited = 0;
    while (issue_of(load) == NEVER && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    pipe.long_miss_rate[0] = 0;
    traffic_mixed();
    rename.no_loads[0] = 1;
    rename.depend_rate[0] = 0;
    for (int t = 0; t < 4; t++)
      rename.thread_rate[t] = t == 0 ? 1000 : 0;
    waited = 0;
    while (rename.in_flight(0) < 120 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end

    // consumers of the missing load wait in the queue through the flush
    rename.hold_random = 1;
    for (int k = 0; k < 4; k++) begin
      iq_request consumer;
      group_id++;
      consumer = request(0, k, 0);
      consumer.producer1 = load.uop.id;
      rename.requests.push_back(consumer);
    end
    waited = 0;
    while (rename.requests.size() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    rename.full_thread = 0;
    rename.hold_random = 0;
    waited = 0;
    while (rename.full_thread >= 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    cycles(2);
    require("micro-ops removed by the whole-thread flush at 128 in flight", rename.forced_removed, 128);
    require("lanes of the flush cycle dropped by it", rename.forced_dropped, 1);
    cycles(300);
    require("flushed tags dispatched again five cycles after the flush", rename.reuse_at_limit, 1);
    rename.no_loads[0] = 0;

    // A full queue flushed whole, twice. The indices restart at 64 and then at 192, so
    // bit 6 of every index in the queue is set and decides the side of the flush.
    full_queue_flushes = 0;
    for (int round = 0; round < 2; round++) begin
      drain();
      rename.hold_random = 1;
      for (int t = 0; t < 4; t++) begin
        rename.index_asked[t] = 1;
        rename.asked_index[t] = round == 0 ? 8'd63 : 8'd191;
      end
      waited = 0;
      while ((rename.index_asked[0] || rename.index_asked[1] || rename.index_asked[2] || rename.index_asked[3])
             && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      traffic_mixed();
      for (int t = 0; t < 4; t++)
        rename.depend_rate[t] = 1000;
      rename.depend_window = 1000;
      rename.load_preference = 1000;
      pipe.stopped = 1;
      waited = 0;
      while (u_model.queue_count < entries && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (u_model.queue_count == entries)
        full_queue_flushes++;
      rename.hold_random = 1;
      cycles(2);
      for (int t = 0; t < 4; t++)
        rename.whole_asked[t] = 1;
      cycles(2);
      pipe.stopped = 0;
      traffic_mixed();
      cycles(200);
    end
    require("whole-thread flushes of a full queue", full_queue_flushes, 2);
  endtask

  // credits: the last entry, the last row of each bank, a full bank drained on port 3, quota moves,
  // the move rule and expiry
  task automatic run_credits();
    logic [31:0] data;
    iq_request   load;
    iq_request   consumers [$];
    int          consumer_lane;
    int          full_before;
    int          waited;
    int          issued_consumers;
    stall_limit = 0;

    // every entry held or reserved
    for (int t = 0; t < 4; t++)
      write_quota(t, 32);
    traffic_mixed();
    for (int t = 0; t < 4; t++)
      rename.depend_rate[t] = 1000;
    rename.depend_window = 64;
    pipe.stopped = 1;
    cycles(300);
    require("cycles with every entry held or reserved", checks.queue_full_cycles, 1);
    pipe.stopped = 0;
    cycles(300);

    // every row of each bank in turn held or reserved by thread 0, whose loads return
    // late enough that each row it gives back is taken again at once
    for (int b = 0; b < 4; b++) begin
      rename.hold_random = 1;
      wait_quiet();
      write_quota(0, 40);
      for (int t = 1; t < 4; t++)
        write_quota(t, 8);
      traffic_mixed();
      rename.depend_window = 64;
      rename.load_preference = 700;
      rename.bank_mask[0] = 4'(1 << b);
      rename.depend_rate[0] = 1000;
      for (int t = 1; t < 4; t++) begin
        rename.bank_mask[t] = ~4'(1 << b);
        rename.no_loads[t] = 1;
        rename.depend_rate[t] = 200;
      end
      pipe.long_miss_rate[0] = 1000;
      pipe.long_min = 60;
      pipe.long_max = 200;
      cycles(500);
      require($sformatf("cycles with every row of bank %0d held or reserved", b), checks.bank_full_cycles[b], 1);
      pipe.long_miss_rate[0] = 0;
      pipe.expedite(cycle);
      for (int t = 0; t < 4; t++) begin
        rename.bank_mask[t] = 4'b1111;
        rename.no_loads[t] = 0;
      end
      rename.load_preference = 0;
      cycles(100);
    end

    // The last rows of bank 2 are given back by port 3 alone. Every row of the bank holds a
    // port-3 consumer of one held load, so after the load returns each pick frees one row,
    // and the credits of the next cycle must count it.
    rename.hold_random = 1;
    wait_quiet();
    write_quota(0, 40);
    for (int t = 1; t < 4; t++)
      write_quota(t, 8);
    traffic_mixed();
    pipe.stopped = 1;
    full_before = checks.bank_full_cycles[2];
    group_id++;
    load = request(0, 3, 2);
    rename.requests.push_back(load);
    waited = 0;
    while (load.uop == null && waited < 200) begin
      @(posedge clk);
      waited++;
    end

    // groups of four keep the lane of bank 2 fixed, with ready fillers of threads 1 to 3
    consumer_lane = (6 - rename.arrivals % 4) % 4;
    for (int i = 0; i < 32 && waited < 2000; i++) begin
      int filler_thread;
      group_id++;
      filler_thread = 1;
      for (int l = 0; l < 4; l++) begin
        iq_request r;
        if (l == consumer_lane) begin
          r = request(0, 3, 0);
          r.source1 = load;
          consumers.push_back(r);
        end else begin
          r = request(filler_thread, filler_thread - 1, 0);
          filler_thread++;
        end
        rename.requests.push_back(r);
      end
      while (rename.requests.size() > 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    cycles(40);
    require("cycles with bank 2 full of port-3 consumers", checks.bank_full_cycles[2] - full_before, 1);
    pipe.stopped = 0;
    wait_quiet();
    issued_consumers = 0;
    foreach (consumers[i])
      if (issue_of(consumers[i]) != NEVER && consumers[i].uop.bank == 2)
        issued_consumers++;
    require("port-3 consumers issued from a full bank 2", issued_consumers, 32);
    stall_limit = 600;

    // quota moves with credits in flight; thread 3 idles and donates
    rename.hold_random = 1;
    wait_quiet();
    for (int t = 0; t < 4; t++)
      write_quota(t, entries / 4);
    traffic_mixed();
    rename.thread_rate[3] = 0;
    rename.depend_rate[0] = 900;
    pipe.long_miss_rate[0] = 300;
    pipe.long_min = 30;
    pipe.long_max = 60;
    for (int t = 0; t < 4; t++) begin
      quota_max[t] = 0;
      occupancy_max[t] = 0;
    end
    write_interval(64);
    cycles(900);
    $display("NOTE quotas now %0d %0d %0d %0d, thread 0 held up to %0d entries",
             model_quota[6:0], model_quota[13:7], model_quota[20:14], model_quota[27:21], occupancy_max[0]);
    require("quota of thread 0 above its start", quota_max[0], entries / 4 + 4);
    require("entries of thread 0 above its starting quota", occupancy_max[0], entries / 4 + 1);
    require("expiries of the idle thread's credits", rename.expiries[3], 1);
    pipe.long_miss_rate[0] = 0;

    // The move rule with every thread idle, where only a quota of 0 stalls. Thread 3
    // receives, and thread 0 gives because it wins the tie of spares with thread 1.
    rename.hold_random = 1;
    wait_quiet();
    write_interval(0);
    write_quota(0, 16);
    write_quota(1, 16);
    write_quota(2, 8);
    write_quota(3, 0);
    write_interval(200);
    cycles(200);
    write_interval(0);
    ring_expect(8'h00, 32'd12);
    ring_expect(8'h01, 32'd16);
    ring_expect(8'h02, 32'd8);
    ring_expect(8'h03, 32'd4);

    // A receiver is never its own donor. Thread 0 stalls at a quota of 0 until its quota
    // is raised, so it has the largest spare, and no other thread can give at a quota of 4.
    write_quota(0, 0);
    for (int t = 1; t < 4; t++)
      write_quota(t, 4);
    write_interval(300);
    cycles(100);
    write_quota(0, 16);
    cycles(150);
    write_interval(0);
    ring_read(8'h08, data);
    require("stall cycles of thread 0 before its quota was raised", int'(data), 100);
    ring_expect(8'h00, 32'd16);
    ring_expect(8'h01, 32'd4);

    write_interval(512);
    for (int t = 0; t < 4; t++)
      write_quota(t, entries / 4);
  endtask

  // ring: every register, refused accesses, other nodes, spacing and phases
  task automatic run_ring();
    logic [31:0] data;
    bit          acknowledged;
    traffic_mixed();
    rename.lane_rate = 500;
    write_interval(0);
    ring_expect(8'h04, 32'h0);
    for (int t = 0; t < 4; t++) begin
      ring_write(8'(t), 32'(entries / 4 + t - 1));
      ring_expect(8'(t), 32'(entries / 4 + t - 1));
    end
    ring_write(8'h00, 32'hFFFF_FF90);
    ring_expect(8'h00, 32'h10);
    ring_write(8'h05, 32'h1F);
    ring_expect(8'h05, 32'h1F);
    ring_write(8'h05, 32'h20);
    ring_write(8'h06, 32'h0001_1234);
    ring_expect(8'h06, 32'h1234);
    ring_write(8'h06, 32'h0);
    for (int a = 8'h08; a <= 8'h13; a++)
      ring_read(8'(a), data);

    // refused: read-only registers, holes, other addresses
    ring_write(8'h08, 32'h5, 0);
    ring_write(8'h0C, 32'h5, 0);
    ring_write(8'h10, 32'h5, 0);
    ring_write(8'h07, 32'h5, 0);
    ring_read(8'h07, data, 0);
    ring_read(8'h14, data, 0);
    ring_read(8'h80, data, 0);
    ring_write(8'hFF, 32'h5, 0);

    // packets for other nodes
    for (int n = 1; n < 64; n += 13)
      u_ring.send_foreign(6'(n), n % 2 == 1, 8'(n), 32'(n * 32'h0101_0101));

    // packets for this node eight ring cycles apart, the closest allowed
    fork
      ring_write(8'h02, 32'h11);
      ring_write(8'h03, 32'h13);
      ring_write(8'h05, 32'h21);
    join
    fork
      ring_expect(8'h02, 32'h11);
      ring_expect(8'h03, 32'h13);
      ring_expect(8'h05, 32'h21);
      ring_write(8'h02, 32'h10);
      ring_write(8'h05, 32'h20);
    join
    ring_expect(8'h02, 32'h10);

    // the phase between the clocks moves with each access
    for (int k = 0; k < 24; k++) begin
      cycles(k % 7 + 1);
      ring_write(8'(k % 4), 32'(entries / 4));
      ring_expect(8'(k % 4), 32'(entries / 4));
    end
    write_interval(512);
    ring_expect(8'h04, 32'd512);
  endtask

  // reset pins move a quarter period after a rising edge, away from every sampling point
  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  endtask

  // an access to this node whose command byte must be at the ring pins in the next ring cycle
  task automatic access_next_ring_cycle(bit write, logic [7:0] address, logic [31:0] data, string when);
    fork
      if (write)
        ring_write(address, data);
      else
        ring_expect(address, data);
      begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        if (ring_in_frame !== 1'b1 || ring_in_data !== {write, 7'd0}) begin
          failures++;
          $error("cycle %0d: the access %s is not at the ring pins in the first ring cycle", cycle, when);
        end
      end
    join
  endtask

  // requests that the ring side, as specified, raises at the first ring edge after it stops seeing a core reset
  bit sweeping;
  int first_requests;

  task automatic watch_first_request();
    bit seen [3];
    bit request_before;
    first_requests = 0;
    seen = '{0, 0, 0};
    request_before = 0;
    while (sweeping) begin
      @(negedge ring_clk);
      seen = '{seen[1], seen[2], u_ring.core_seen_sync[1]};
      if (seen[0] && !seen[1] && !request_before && u_ring.request)
        first_requests++;
      request_before = u_ring.request;
    end
  endtask

  // resets: each alone in mid-traffic, a request left high across a core reset, and accesses right after each
  task automatic run_resets();
    int first_dispatch;
    string reset_outcomes;
    traffic_mixed();
    for (int t = 0; t < 4; t++)
      rename.flush_rate[t] = 5;
    pipe.cancel_rate = 100;
    noise_in_reset = 1;
    cycles(400);

    // core reset alone with every writable register away from its reset value
    write_quota(0, entries / 4 - 2);
    write_quota(1, entries / 4 + 2);
    write_interval(300);
    ring_write(8'h05, 32'h21);
    ring_write(8'h06, 32'h0123);
    core_reset(8);
    cycles(12);

    // first credits in the cycle after the first cycle out of reset, first dispatch in the next
    first_dispatch = NEVER;
    foreach (records.uops[id])
      if (records.uops[id].dispatch_cycle > core_released && records.uops[id].dispatch_cycle < first_dispatch)
        first_dispatch = records.uops[id].dispatch_cycle;
    $display("NOTE core reset released in cycle %0d, first credits shown in cycle %0d, first dispatch in cycle %0d",
             core_released, first_credit, first_dispatch);
    if (first_credit != core_released + 3) begin
      failures++;
      $error("the first credits after the core reset show in cycle %0d, expected %0d", first_credit, core_released + 3);
    end
    if (first_dispatch != core_released + 4) begin
      failures++;
      $error("the first dispatch after the core reset is in cycle %0d, expected %0d", first_dispatch, core_released + 4);
    end

    // quotas first, before the first interval can move them
    cycles(30);
    for (int t = 0; t < 4; t++)
      ring_expect(8'(t), 32'(entries / 4));
    ring_expect(8'h04, 32'd512);
    ring_expect(8'h05, 32'h20);
    ring_expect(8'h06, 32'h0);
    cycles(200);

    // a write that reaches the node well inside a core reset is neither carried out nor acknowledged
    fork
      core_reset(100);
      begin
        cycles(20);
        ring_write(8'h00, 32'd5, 0);
      end
    join
    cycles(20);
    ring_expect(8'h00, 32'(entries / 4));

    // reads eight ring cycles apart from inside a core reset to after it, and one more after
    fork
      core_reset(10);
      begin
        cycles(2);
        ring_reads(8'h04, 8);
      end
    join
    ring_expect(8'h04, 32'd512);
    cycles(200);

    // A write, then a read, whose command byte is in the first ring cycle in which the ring
    // side no longer sees a core reset. Both are carried out and acknowledged.
    for (int k = 0; k < 2; k++) begin
      fork
        core_reset(8);
        begin
          wait (u_ring.core_seen_sync[1]);
          do
            @(negedge ring_clk);
          while (u_ring.core_seen_sync !== 2'b10);
          if (k == 0)
            access_next_ring_cycle(1, 8'h05, 32'h23, "after a core reset");
          else
            access_next_ring_cycle(0, 8'h04, 32'd512, "after a core reset");
        end
      join
      if (k == 0)
        ring_expect(8'h05, 32'h23);
      cycles(100);
    end

    // A write, then a read, sent a growing number of ring cycles before a core reset, so
    // that its request falls due before the ring side sees the reset, while it sees it, and
    // in the first ring cycle after. Each access is either carried out and acknowledged, or
    // neither. A write carried out before the reset is cleared by it, so its acknowledge
    // must have left before the ring side saw the reset.
    sweeping = 1;
    fork
      watch_first_request();
    join_none
    for (int k = 0; k < 22; k++) begin
      bit          acknowledged;
      bit          seen_before_command;
      logic [31:0] data;
      logic [31:0] written;
      written = 32'h30 + 32'(k % 11);
      seen_before_command = 0;
      fork
        if (k < 11)
          u_ring.write_register(8'h05, written, acknowledged);
        else
          u_ring.read_register(8'h04, data, acknowledged);
        begin
          repeat (k % 11) @(posedge ring_clk);
          core_reset(8);
        end
        begin
          @(negedge ring_clk);
          while (ring_out_frame !== 1'b1) begin
            seen_before_command |= u_ring.core_seen_sync[1];
            @(negedge ring_clk);
          end
        end
      join
      cycles(20);
      if (k < 11) begin
        ring_read(8'h05, data);
        if ((data == written && !acknowledged) || (acknowledged && seen_before_command && data != written)) begin
          failures++;
          $error("cycle %0d: a write %0d ring cycles before a core reset was %sacknowledged, and THRESHOLD reads %h",
                 cycle, k, acknowledged ? "" : "not ", data);
        end
      end else if (acknowledged && data != 32'd512) begin
        failures++;
        $error("cycle %0d: a read %0d ring cycles before a core reset was acknowledged with %h", cycle, k % 11, data);
      end
      reset_outcomes = {reset_outcomes, acknowledged ? "a" : "-"};
    end
    $display("NOTE accesses sent 0 to 10 ring cycles before a core reset, acknowledged (a) or not: writes %s reads %s",
             reset_outcomes.substr(0, 10), reset_outcomes.substr(11, 21));
    sweeping = 0;
    require("requests raised in the first ring cycle without the core reset", first_requests, 2);
    cycles(100);

    // A write whose request is high when a short core reset starts is never carried out
    // afterwards, because the core waits to see the request low after its reset.
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          bit acknowledged;
          u_ring.write_register(8'h00, 32'd5, acknowledged);
        end
        begin
          wait (u_ring.request);
          cycles(k);
          core_reset(8);
        end
      join
      cycles(20);
      ring_expect(8'h00, 32'(entries / 4));
    end
    cycles(200);

    // ring reset alone, of the shortest length, with a packet in flight and the core registers
    // away from their reset values, then a write from the first ring cycle out of it
    write_quota(2, entries / 4 - 3);
    write_quota(3, entries / 4 + 3);
    write_interval(0);
    ring_write(8'h06, 32'h0042);
    fork
      begin
        bit acknowledged;
        u_ring.write_register(8'h05, 32'h24, acknowledged);
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_reset(4);
        @(posedge ring_clk);
        #1.0;
        access_next_ring_cycle(1, 8'h05, 32'h22, "after a ring reset");
      end
    join
    ring_expect(8'h05, 32'h22);
    ring_expect(8'h02, 32'(entries / 4 - 3));
    ring_expect(8'h03, 32'(entries / 4 + 3));
    ring_expect(8'h04, 32'h0);
    ring_expect(8'h06, 32'h0042);

    // a packet whose bytes all reach the pins inside a ring reset is discarded
    fork
      ring_reset(16);
      begin
        repeat (4) @(posedge ring_clk);
        ring_write(8'h05, 32'h2B, 0);
      end
    join
    ring_expect(8'h05, 32'h22);

    write_quota(2, entries / 4);
    write_quota(3, entries / 4);
    write_interval(512);
    ring_write(8'h05, 32'h20);
    ring_write(8'h06, 32'h0);
    cycles(200);
    noise_in_reset = 0;
  endtask

  // random mixes
  task automatic run_random();
    for (int phase = 0; phase < 6; phase++) begin
      traffic_mixed();
      rename.lane_rate = random.range(300, 1000);
      rename.lanes_max = random.range(1, 4);
      rename.depend_window = random.range(3, 30);
      rename.rotate_ports = random.chance(300);
      rename.full_flush_rate = random.range(0, 300);
      for (int t = 0; t < 4; t++) begin
        rename.thread_rate[t] = random.chance(200) ? 0 : random.range(200, 1000);
        rename.depend_rate[t] = random.range(0, 900);
        rename.flush_rate[t] = random.chance(400) ? random.range(1, 25) : 0;
        pipe.long_miss_rate[t] = random.chance(300) ? random.range(0, 200) : 0;
      end
      pipe.hit_max = random.range(1, 8);
      pipe.cancel_rate = random.range(0, 400);
      pipe.miss_max = random.range(2, 30);
      pipe.spurious_cancel_rate = random.range(0, 50);
      pipe.long_min = 50;
      pipe.long_max = 150;
      if (random.chance(500))
        write_quota(random.range(0, 3), random.range(8, 24));
      if (random.chance(300))
        write_interval(random.range(100, 400));
      if (random.chance(300))
        ring_write(8'h05, 32'(random.range(16, 40)));
      for (int k = 0; k < 3; k++) begin
        cycles(random.range(50, 200));
        alarm_for(random.range(1, 20));
      end
      @(negedge clk);
      droop_sensor_pkg::supply_level = 6'(random.range(30, 63));
      cycles(random.range(100, 300));
      @(negedge clk);
      droop_sensor_pkg::supply_level = 6'd63;
    end
    cycles(10);
    $display("FIGURE throttle_latency_cycles %0d", throttle_latency_worst);
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("entries=%d", entries))
      entries = 48;
    if (!$value$plusargs("watchdog=%d", cycle_limit))
      cycle_limit = 60000;
    random = new(seed);
    records = new();
    rename = new(random, records);
    pipe = new(random);
    checks = new(records, entries);

    cycle = 0;
    compare_on = 0;
    model_reset_before = 1;
    mismatches = 0;
    failures = 0;
    noise_in_reset = 0;
    rst_n_before = 0;
    core_released = NEVER;
    first_credit = NEVER;
    stall_limit = 600;
    cycles_without_issue = 0;
    issued_total = 0;
    measuring = 0;
    measured_cycles = 0;
    measured_issues = 0;
    alarm_before = 0;
    alarm_rise = 0;
    check_release = 0;
    pair_phase = 0;
    pin_throttle_count = 0;
    expected_throttle_read = 0;
    expected_read = '0;
    throttle_latency_worst = 0;
    throttle_events = 0;
    flush_cover_lane = 0;
    flush_cover_select = 0;
    flush_cover_wake = 0;
    flush_cover_all = 0;
    flush_cover_several = 0;
    flush_cover_consecutive = 0;
    flush_before = '0;
    wake_and_cancel_same_bus = 0;
    group_id = 0;
    for (int t = 0; t < 4; t++) begin
      issued_thread[t] = 0;
      credits_thread[t] = 0;
      quota_max[t] = 0;
      occupancy_max[t] = 0;
    end
    droop_sensor_pkg::force_alarm = 1'b0;
    droop_sensor_pkg::supply_level = 6'd63;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    disp_thread = '0;
    disp_port = '0;
    disp_src1_tag = '0;
    disp_src1_ready = '0;
    disp_src2_tag = '0;
    disp_src2_ready = '0;
    disp_dest_tag = '0;
    disp_payload = '0;
    flush_rob = '0;
    load_wake_tag = '0;
    rename.hold_random = 1;
    started = 1'b1;

    // at least four ring_clk edges in reset, the specification's shortest ring reset
    repeat (16) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    compare_on = 1;
    repeat (4) @(negedge clk);

    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "throttle": run_throttle();
      "classes":  run_classes();
      "loads":    run_loads();
      "flush":    run_flush();
      "credits":  run_credits();
      "ring":     run_ring();
      "resets":   run_resets();
      "random":   run_random();
      default: begin
        failures++;
        $error("unknown test %s", test);
      end
    endcase
    finish_run();
  end

  task automatic finish_run();
    drain();
    u_ring.wait_idle();
    cycles(4);
    foreach (records.uops[id]) begin
      iq_uop u;
      u = records.uops[id];
      if (!u.lost && !u.flushed && !checks.issued_at.exists(id)) begin
        failures++;
        $error("micro-op %0d of thread %0d, dispatched in cycle %0d, never issued", id, u.thread, u.dispatch_cycle);
        break;
      end
    end
    $display("SUMMARY test %s seed %0d cycles %0d dispatched %0d issued %0d flushes %0d wakeups %0d cancels %0d most_in_flight %0d",
             test, seed, cycle, rename.dispatched, issued_total, rename.flushes, pipe.wakeups, pipe.cancels,
             rename.most_in_flight);
    $display("COVER consumers checked against their producer's latency %0d", checks.checked_consumers);
    $display("SUMMARY mismatches %0d port_check_failures %0d bench_failures %0d ring_errors %0d model_stimulus_errors %0d",
             mismatches, checks.failures, failures, u_ring.error_count, u_model.stimulus_errors);
    if (mismatches == 0 && checks.failures == 0 && failures == 0 && u_ring.error_count == 0
        && u_model.stimulus_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
