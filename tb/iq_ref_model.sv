`timescale 1ns/1ps

module iq_ref_model #(
  parameter int MAX_ENTRIES = 80
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   disp_valid,
  input  logic [7:0]   disp_thread,
  input  logic [7:0]   disp_port,
  input  logic [31:0]  disp_src1_tag,
  input  logic [3:0]   disp_src1_ready,
  input  logic [31:0]  disp_src2_tag,
  input  logic [3:0]   disp_src2_ready,
  input  logic [31:0]  disp_dest_tag,
  input  logic [183:0] disp_payload,
  input  logic [3:0]   flush_valid,
  input  logic [31:0]  flush_rob,
  input  logic [1:0]   load_wake_valid,
  input  logic [15:0]  load_wake_tag,
  input  logic [1:0]   load_cancel,
  input  logic         alarm,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_data,
  output logic [31:0]  access_read_data,
  output logic [11:0]  credit_count,
  output logic [3:0]   issue_valid,
  output logic [183:0] issue_payload,
  output logic [31:0]  issue_dest_tag,
  output logic [31:0]  issue_src1_tag,
  output logic [31:0]  issue_src2_tag,
  output logic [7:0]   issue_thread,
  output logic [3:0]   issued_tag_valid,
  output logic [31:0]  issued_tag,
  output logic [5:0]   threshold,
  output logic         in_reset,
  output logic [27:0]  quota_now
);

  localparam int ROWS = 32;
  localparam int EXPIRY = 16;

  typedef struct packed {
    logic [1:0]  thread;
    logic [1:0]  port;
    logic [7:0]  dest;
    logic [7:0]  src1;
    logic [7:0]  src2;
    logic [1:0]  ready;
    logic [1:0]  speculative1;
    logic [1:0]  speculative2;
    logic [45:0] payload;
    logic [1:0]  bank;
  } uop_t;

  int entries;

  // queue contents, oldest first
  uop_t queue [MAX_ENTRIES];
  int   queue_count;

  // dispatch register
  uop_t dq [4];
  int   dq_count;
  logic [1:0] next_bank;

  // history for the catch at dispatch
  logic [3:0]  bus_valid_1, bus_valid_2;
  logic [7:0]  bus_tag_1 [4];
  logic [7:0]  bus_tag_2 [4];
  logic [1:0]  load_valid_1, load_valid_2;
  logic [7:0]  load_tag_1 [2];
  logic [7:0]  load_tag_2 [2];
  logic [1:0]  cancel_1;

  // three-cycle broadcasts on port 1: [0] picked last cycle, [1] two cycles ago
  logic        reserve_valid [2];
  logic [7:0]  reserve_tag [2];

  // read stage
  logic [3:0]  read_valid;
  uop_t        read_uop [4];

  // credits
  int          unspent [4];
  int          shown [4];
  int          quiet [4];
  logic [1:0]  pointer;

  // flush register
  logic [3:0]  flush_held;
  logic [7:0]  flush_index [4];

  // throttle
  logic        alarm_held;
  logic        throttle_phase;

  // registers
  logic [6:0]  quota [4];
  logic [15:0] interval;
  logic [5:0]  threshold_reg;
  logic [15:0] throttle_cycles;
  logic [15:0] stalls [4];
  logic [6:0]  peak [4];

  // quota unit
  int          interval_position;
  int          stall_count [4];
  int          peak_count [4];
  logic        move_pending;

  // register values at the start of the cycle, for ring reads
  logic [31:0] register_file [32];

  // reset synchronizer
  logic        reset_sync_1, reset_sync_2;

  int          cycle;
  int          stimulus_errors;
  int          held_by_reservation;
  int          killed_picks;

  initial begin
    if (!$value$plusargs("entries=%d", entries))
      entries = 48;
    if (entries < 48 || entries > MAX_ENTRIES || entries % 4 != 0)
      $fatal(1, "entries=%0d is outside 48 to %0d or not a multiple of 4", entries, MAX_ENTRIES);
    cycle = 0;
    stimulus_errors = 0;
    held_by_reservation = 0;
    killed_picks = 0;
    reset_sync_1 = 1'b0;
    reset_sync_2 = 1'b0;
    reset_state();
    publish();
  end

  function automatic bit younger(logic [7:0] index, logic [7:0] flush_at);
    logic [7:0] distance;
    distance = index - flush_at;
    return distance >= 8'd1 && distance <= 8'd128;
  endfunction

  function automatic int occupancy_of(int thread);
    int count;
    count = 0;
    for (int i = 0; i < queue_count; i++)
      if (queue[i].thread == thread[1:0])
        count++;
    return count;
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address) inside
      [8'h00:8'h03]: return {25'd0, quota[address[1:0]]};
      8'h04:         return {16'd0, interval};
      8'h05:         return {26'd0, threshold_reg};
      8'h06:         return {16'd0, throttle_cycles};
      [8'h08:8'h0B]: return {16'd0, stalls[address[1:0]]};
      [8'h0C:8'h0F]: return {25'd0, peak[address[1:0]]};
      [8'h10:8'h13]: return 32'(occupancy_of(int'(address[1:0])));
      default:       return 32'd0;
    endcase
  endfunction

  function automatic bit source_requests(logic ready, logic [1:0] speculative);
    return ready || speculative != 2'b00;
  endfunction

  function automatic bit source_survives(logic ready, logic [1:0] speculative, logic [1:0] cancel);
    return ready || (speculative & ~cancel) != 2'b00;
  endfunction

  task automatic reset_state();
    queue_count = 0;
    dq_count = 0;
    next_bank = 2'd0;
    bus_valid_1 = '0;
    bus_valid_2 = '0;
    load_valid_1 = '0;
    load_valid_2 = '0;
    cancel_1 = '0;
    for (int p = 0; p < 4; p++) begin
      bus_tag_1[p] = '0;
      bus_tag_2[p] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      load_tag_1[p] = '0;
      load_tag_2[p] = '0;
      reserve_valid[p] = 1'b0;
      reserve_tag[p] = '0;
    end
    read_valid = '0;
    for (int p = 0; p < 4; p++)
      read_uop[p] = '0;
    for (int t = 0; t < 4; t++) begin
      unspent[t] = 0;
      shown[t] = 0;
      quiet[t] = 0;
      flush_index[t] = '0;
      quota[t] = 7'(entries / 4);
      stalls[t] = '0;
      peak[t] = '0;
      stall_count[t] = 0;
      peak_count[t] = 0;
    end
    pointer = 2'd0;
    flush_held = '0;
    alarm_held = 1'b0;
    throttle_phase = 1'b0;
    interval = 16'd512;
    threshold_reg = 6'h20;
    throttle_cycles = '0;
    interval_position = 0;
    move_pending = 1'b0;
    credit_count = '0;
    issue_valid = '0;
    issue_payload = '0;
    issue_dest_tag = '0;
    issue_src1_tag = '0;
    issue_src2_tag = '0;
    issue_thread = '0;
    issued_tag_valid = '0;
    issued_tag = '0;
  endtask

  task automatic step();
    logic [3:0]  allowed;
    logic [3:0]  grant_valid;
    int          grant_index [4];
    logic [3:0]  killed;
    logic [3:0]  bus_valid;
    logic [7:0]  bus_tag [4];
    bit          requesting [MAX_ENTRIES];
    bit          removed [MAX_ENTRIES];
    int          occupancy [4];
    int          rows [4];
    int          reserved_rows [4];
    int          dq_thread [4];
    int          total_unspent;
    int          available;
    int          headroom [4];
    int          given [4];
    int          given_total;
    int          visits;
    bit          stall [4];
    int          spent [4];
    bit          quota_written;
    uop_t        kept [MAX_ENTRIES];
    int          kept_count;
    logic [1:0]  cancel;
    logic [1:0]  load_valid;
    logic [7:0]  load_tag [2];
    logic [7:0]  lane_tag;
    uop_t        lane;

    cancel = load_cancel;
    load_valid = load_wake_valid;
    load_tag[0] = load_wake_tag[7:0];
    load_tag[1] = load_wake_tag[15:8];

    // request
    for (int i = 0; i < queue_count; i++)
      requesting[i] = source_requests(queue[i].ready[0], queue[i].speculative1)
                   && source_requests(queue[i].ready[1], queue[i].speculative2);

    for (int p = 0; p < 4; p++)
      allowed[p] = !alarm_held || (throttle_phase ? (p >= 2) : (p < 2));

    // grant, oldest requester of each port
    grant_valid = '0;
    for (int p = 0; p < 4; p++) begin
      grant_index[p] = -1;
      if (allowed[p]) begin
        for (int i = 0; i < queue_count; i++) begin
          if (requesting[i] && queue[i].port == p[1:0]) begin
            grant_index[p] = i;
            break;
          end
        end
      end
      if (grant_index[p] >= 0) begin
        if (p == 1 && reserve_valid[1] && queue[grant_index[p]].payload[9:8] == 2'd0) begin
          grant_index[p] = -1;
          held_by_reservation++;
        end
      end
      grant_valid[p] = grant_index[p] >= 0;
    end

    // kill by load cancel
    killed = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant_valid[p]) begin
        uop_t u;
        u = queue[grant_index[p]];
        killed[p] = !source_survives(u.ready[0], u.speculative1, cancel)
                 || !source_survives(u.ready[1], u.speculative2, cancel);
        killed_picks += int'(killed[p]);
      end
    end

    // issue buses
    for (int p = 0; p < 4; p++) begin
      bus_valid[p] = 1'b0;
      bus_tag[p] = '0;
      if (grant_valid[p] && !killed[p] && queue[grant_index[p]].payload[9:8] == 2'd0) begin
        bus_valid[p] = 1'b1;
        bus_tag[p] = queue[grant_index[p]].dest;
      end
    end
    if (reserve_valid[1]) begin
      if (bus_valid[1])
        $fatal(1, "model: port 1 bus claimed twice in cycle %0d", cycle);
      bus_valid[1] = 1'b1;
      bus_tag[1] = reserve_tag[1];
    end

    // credit state at the start of the cycle
    for (int t = 0; t < 4; t++) begin
      occupancy[t] = 0;
      dq_thread[t] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      rows[b] = 0;
      reserved_rows[b] = 0;
    end
    for (int i = 0; i < queue_count; i++) begin
      occupancy[queue[i].thread]++;
      rows[queue[i].bank]++;
    end
    for (int j = 0; j < dq_count; j++) begin
      dq_thread[dq[j].thread]++;
      reserved_rows[dq[j].bank]++;
    end
    total_unspent = 0;
    for (int t = 0; t < 4; t++)
      total_unspent += unspent[t];
    for (int j = 0; j < total_unspent; j++)
      reserved_rows[(int'(next_bank) + j) % 4]++;

    available = 0;
    for (int k = 0; k < 4; k++) begin
      int bank;
      bank = (int'(next_bank) + total_unspent + k) % 4;
      if (entries - queue_count > total_unspent + dq_count + k
          && ROWS - rows[bank] > reserved_rows[bank])
        available++;
      else
        break;
    end

    for (int t = 0; t < 4; t++) begin
      headroom[t] = int'(quota[t]) - occupancy[t] - unspent[t] - dq_thread[t];
      stall[t] = unspent[t] == 0 && headroom[t] <= 0;
      given[t] = 0;
    end
    given_total = 0;
    visits = 0;
    while (given_total < available) begin
      bit any;
      int t;
      any = 0;
      for (int u = 0; u < 4; u++)
        if (headroom[u] > 0)
          any = 1;
      if (!any)
        break;
      t = (int'(pointer) + visits) % 4;
      if (headroom[t] > 0) begin
        headroom[t]--;
        given[t]++;
        given_total++;
      end
      visits++;
    end

    // spending and expiry
    for (int t = 0; t < 4; t++)
      spent[t] = 0;
    for (int l = 0; l < 4; l++)
      if (disp_valid[l])
        spent[disp_thread[2*l +: 2]]++;
    for (int t = 0; t < 4; t++) begin
      bit expire;
      expire = 0;
      if (shown[t] == 0 && spent[t] == 0) begin
        quiet[t]++;
        if (quiet[t] == EXPIRY) begin
          expire = 1;
          quiet[t] = 0;
        end
      end else begin
        quiet[t] = 0;
      end
      if (spent[t] > unspent[t] - shown[t]) begin
        $error("model: cycle %0d thread %0d spends %0d credits with %0d spendable", cycle, t, spent[t], unspent[t] - shown[t]);
        stimulus_errors++;
      end
      unspent[t] = expire ? 0 : unspent[t] - spent[t];
      unspent[t] += given[t];
      shown[t] = given[t];
    end
    for (int t = 0; t < 4; t++)
      credit_count[3*t +: 3] = 3'(given[t]);

    // issue register and issued tags
    issue_valid = read_valid;
    for (int p = 0; p < 4; p++) begin
      if (read_valid[p]) begin
        issue_payload[46*p +: 46] = read_uop[p].payload;
        issue_dest_tag[8*p +: 8] = read_uop[p].dest;
        issue_src1_tag[8*p +: 8] = read_uop[p].src1;
        issue_src2_tag[8*p +: 8] = read_uop[p].src2;
        issue_thread[2*p +: 2] = read_uop[p].thread;
      end
    end
    issued_tag_valid = bus_valid;
    for (int p = 0; p < 4; p++)
      if (bus_valid[p])
        issued_tag[8*p +: 8] = bus_tag[p];

    // read stage
    for (int p = 0; p < 4; p++) begin
      read_valid[p] = grant_valid[p] && !killed[p];
      if (read_valid[p])
        read_uop[p] = queue[grant_index[p]];
    end

    // port 1 reservation pipeline
    reserve_valid[1] = reserve_valid[0];
    reserve_tag[1] = reserve_tag[0];
    reserve_valid[0] = grant_valid[1] && !killed[1] && queue[grant_index[1]].payload[9:8] == 2'd1;
    reserve_tag[0] = grant_valid[1] ? queue[grant_index[1]].dest : 8'd0;

    // entries: free, flush, wake
    for (int i = 0; i < queue_count; i++)
      removed[i] = 0;
    for (int p = 0; p < 4; p++)
      if (grant_valid[p] && !killed[p])
        removed[grant_index[p]] = 1;
    kept_count = 0;
    for (int i = 0; i < queue_count; i++) begin
      uop_t u;
      u = queue[i];
      if (flush_held[u.thread] && younger(u.payload[7:0], flush_index[u.thread]))
        removed[i] = 1;
      if (!removed[i]) begin
        for (int s = 0; s < 2; s++) begin
          logic [7:0] tag;
          logic [1:0] speculative;
          tag = s == 0 ? u.src1 : u.src2;
          speculative = s == 0 ? u.speculative1 : u.speculative2;
          for (int p = 0; p < 4; p++)
            if (bus_valid[p] && bus_tag[p] == tag)
              u.ready[s] = 1'b1;
          if ((speculative & ~cancel) != 2'b00)
            u.ready[s] = 1'b1;
          for (int p = 0; p < 2; p++)
            speculative[p] = load_valid[p] && load_tag[p] == tag;
          if (s == 0)
            u.speculative1 = speculative;
          else
            u.speculative2 = speculative;
        end
        kept[kept_count] = u;
        kept_count++;
      end
    end

    // write stage, with the catch at dispatch
    for (int j = 0; j < dq_count; j++) begin
      lane = dq[j];
      if (flush_held[lane.thread] && younger(lane.payload[7:0], flush_index[lane.thread]))
        continue;
      for (int s = 0; s < 2; s++) begin
        logic [1:0] speculative;
        lane_tag = s == 0 ? lane.src1 : lane.src2;
        for (int p = 0; p < 4; p++) begin
          if (bus_valid_2[p] && bus_tag_2[p] == lane_tag)
            lane.ready[s] = 1'b1;
          if (bus_valid_1[p] && bus_tag_1[p] == lane_tag)
            lane.ready[s] = 1'b1;
          if (bus_valid[p] && bus_tag[p] == lane_tag)
            lane.ready[s] = 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
          if (load_valid_2[p] && load_tag_2[p] == lane_tag && !cancel_1[p])
            lane.ready[s] = 1'b1;
          if (load_valid_1[p] && load_tag_1[p] == lane_tag && !cancel[p])
            lane.ready[s] = 1'b1;
          speculative[p] = load_valid[p] && load_tag[p] == lane_tag;
        end
        if (s == 0)
          lane.speculative1 = speculative;
        else
          lane.speculative2 = speculative;
      end
      if (kept_count >= entries)
        $fatal(1, "model: cycle %0d writes a micro-op into a full queue", cycle);
      kept[kept_count] = lane;
      kept_count++;
    end
    for (int i = 0; i < kept_count; i++)
      queue[i] = kept[i];
    queue_count = kept_count;

    // dispatch register and bank order
    dq_count = 0;
    for (int l = 0; l < 4; l++) begin
      if (disp_valid[l]) begin
        lane.thread = disp_thread[2*l +: 2];
        lane.port = disp_port[2*l +: 2];
        lane.dest = disp_dest_tag[8*l +: 8];
        lane.src1 = disp_src1_tag[8*l +: 8];
        lane.src2 = disp_src2_tag[8*l +: 8];
        lane.ready = {disp_src2_ready[l], disp_src1_ready[l]};
        lane.speculative1 = '0;
        lane.speculative2 = '0;
        lane.payload = disp_payload[46*l +: 46];
        lane.bank = next_bank;
        dq[dq_count] = lane;
        dq_count++;
        next_bank = next_bank + 2'd1;
      end
    end

    // history
    bus_valid_2 = bus_valid_1;
    bus_valid_1 = bus_valid;
    for (int p = 0; p < 4; p++) begin
      bus_tag_2[p] = bus_tag_1[p];
      bus_tag_1[p] = bus_tag[p];
    end
    load_valid_2 = load_valid_1;
    load_valid_1 = load_valid;
    for (int p = 0; p < 2; p++) begin
      load_tag_2[p] = load_tag_1[p];
      load_tag_1[p] = load_tag[p];
    end
    cancel_1 = cancel;

    flush_held = flush_valid;
    for (int t = 0; t < 4; t++)
      flush_index[t] = flush_rob[8*t +: 8];

    // quota unit
    quota_written = access_valid && access_write && access_address <= 8'h03;
    if (move_pending && !quota_written)
      quota_move();
    move_pending = 1'b0;
    // a write of INTERVAL discards the interval in progress, even in its last cycle
    if (access_valid && access_write && access_address == 8'h04) begin
      interval_position = 0;
      for (int t = 0; t < 4; t++) begin
        stall_count[t] = 0;
        peak_count[t] = 0;
      end
    end else if (interval != 0) begin
      for (int t = 0; t < 4; t++) begin
        stall_count[t] += int'(stall[t]);
        if (occupancy[t] > peak_count[t])
          peak_count[t] = occupancy[t];
      end
      if (interval_position == int'(interval) - 1) begin
        for (int t = 0; t < 4; t++) begin
          stalls[t] = 16'(stall_count[t]);
          peak[t] = 7'(peak_count[t]);
          stall_count[t] = 0;
          peak_count[t] = 0;
        end
        interval_position = 0;
        move_pending = 1'b1;
      end else begin
        interval_position++;
      end
    end

    // throttle
    if (alarm_held && throttle_cycles != 16'hFFFF)
      throttle_cycles++;
    throttle_phase = alarm_held ? !throttle_phase : 1'b0;
    alarm_held = alarm;

    // ring writes
    if (access_valid && access_write) begin
      case (access_address) inside
        [8'h00:8'h03]: quota[access_address[1:0]] = access_data[6:0];
        8'h04:         interval = access_data[15:0];
        8'h05:         threshold_reg = access_data[5:0];
        8'h06:         throttle_cycles = access_data[15:0];
        default:       ;
      endcase
    end

    pointer = pointer + 2'd1;
  endtask

  task automatic quota_move();
    int receiver;
    int donor;
    int spare;
    int best;
    receiver = -1;
    best = 0;
    for (int t = 0; t < 4; t++) begin
      if (int'(stalls[t]) > best) begin
        best = int'(stalls[t]);
        receiver = t;
      end
    end
    if (receiver < 0)
      return;
    donor = -1;
    spare = 0;
    for (int t = 0; t < 4; t++) begin
      int candidate;
      if (t == receiver)
        continue;
      candidate = int'(quota[t]) - int'(peak[t]);
      if (donor < 0 || candidate > spare) begin
        donor = t;
        spare = candidate;
      end
    end
    if (spare >= 4 && quota[donor] >= 7'd8 && int'(quota[receiver]) <= entries - 4) begin
      quota[donor] = quota[donor] - 7'd4;
      quota[receiver] = quota[receiver] + 7'd4;
    end
  endtask

  function automatic void publish();
    for (int a = 0; a < 32; a++)
      register_file[a] = register_value(8'(a));
    in_reset = !reset_sync_2;
    threshold = threshold_reg;
    for (int t = 0; t < 4; t++)
      quota_now[7*t +: 7] = quota[t];
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!reset_sync_2)
      reset_state();
    else
      step();
    reset_sync_2 = reset_sync_1;
    reset_sync_1 = rst_n;
    publish();
  end

  assign access_read_data = access_address < 8'd32 ? register_file[access_address[4:0]] : 32'd0;

endmodule
