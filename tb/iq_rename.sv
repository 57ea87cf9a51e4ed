`timescale 1ns/1ps

package iq_rename_pkg;

  import iq_tb_pkg::*;

  class iq_rename;
    iq_random  random;
    iq_records records;
    int        cycle;

    // traffic
    int thread_rate [4];
    int lane_rate;
    int lanes_max;
    bit rotate_ports;
    int port_weight [4];
    int class_weight [4][4];
    int depend_rate [4];
    int depend_window;
    int load_preference;
    logic [3:0] bank_mask [4];
    bit no_loads [4];
    int retire_delay;
    int in_flight_max;
    bit hold_random;

    // flushes
    int flush_rate [4];
    int full_flush_rate;
    int flush_with_lane_rate;
    int forced_thread;
    int full_thread;
    bit forced_full;
    logic [7:0] forced_index;

    // flushes that a test asks for: the whole thread, or at an index once the thread is empty
    bit         whole_asked [4];
    bit         index_asked [4];
    logic [7:0] asked_index [4];

    // credits as rename holds them
    int spendable [4];
    int quiet [4];
    int spent [4];

    // physical tags
    iq_uop tag_owner [256];
    int    tag_waiters [256];
    int    free_tags;

    // reorder buffers
    iq_uop      rob [4][$];
    logic [7:0] next_rob [4];
    iq_uop      producers [4][$];
    int         arrivals;
    int         port_cursor;

    // requests of the tests, one group at a time
    iq_request  requests [$];

    // this cycle
    lane_t      lanes [4];
    iq_uop      lane_uop [4];
    logic [3:0] flush_valid;
    logic [7:0] flush_rob [4];
    iq_uop      flushed_now [$];

    // totals
    int outstanding;
    int forced_removed;
    int forced_dropped;
    int expiries [4];
    int reuse_at_limit;
    int tag_flushed_at [256];
    int dispatched;
    int flushes;
    int full_flushes;
    int most_in_flight;

    function new(iq_random random, iq_records records);
      this.random = random;
      this.records = records;
      cycle = 0;
      lanes_max = 4;
      lane_rate = 1000;
      rotate_ports = 1;
      depend_window = 12;
      retire_delay = 2;
      in_flight_max = 128;
      load_preference = 0;
      hold_random = 0;
      full_flush_rate = 100;
      flush_with_lane_rate = 500;
      forced_thread = -1;
      full_thread = -1;
      forced_full = 0;
      forced_index = '0;
      reuse_at_limit = 0;
      forced_removed = 0;
      forced_dropped = 0;
      for (int g = 0; g < 256; g++)
        tag_flushed_at[g] = -100;
      for (int t = 0; t < 4; t++) begin
        thread_rate[t] = 1000;
        depend_rate[t] = 400;
        bank_mask[t] = 4'b1111;
        no_loads[t] = 0;
        flush_rate[t] = 0;
        expiries[t] = 0;
        whole_asked[t] = 0;
        index_asked[t] = 0;
        asked_index[t] = '0;
        next_rob[t] = 8'(random.range(0, 255));
      end
      for (int p = 0; p < 4; p++) begin
        port_weight[p] = 1;
        for (int c = 0; c < 4; c++)
          class_weight[p][c] = 0;
      end
      class_weight[0][0] = 1;
      class_weight[1][1] = 1;
      class_weight[2][0] = 1;
      class_weight[3][2] = 1;
      dispatched = 0;
      flushes = 0;
      full_flushes = 0;
      most_in_flight = 0;
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < 4; t++) begin
        spendable[t] = 0;
        quiet[t] = 0;
        spent[t] = 0;
        for (int i = 0; i < rob[t].size(); i++)
          rob[t][i].lost = 1;
        rob[t].delete();
        producers[t].delete();
      end
      for (int g = 0; g < 256; g++) begin
        if (tag_owner[g] != null)
          tag_owner[g].lost = 1;
        tag_owner[g] = null;
        tag_waiters[g] = 0;
      end
      free_tags = 256 - READY_TAGS;
      outstanding = 0;
      forced_thread = -1;
      arrivals = 0;
      port_cursor = 0;
      flush_valid = '0;
      for (int l = 0; l < 4; l++) begin
        lanes[l] = '0;
        lane_uop[l] = null;
      end
      foreach (requests[i])
        requests[i].uop = null;
    endfunction

    function int in_flight(int thread);
      return rob[thread].size();
    endfunction

    function int allocate_tag();
      int start;
      if (free_tags == 0)
        return -1;
      start = random.range(READY_TAGS, 255);
      for (int k = 0; k < 256 - READY_TAGS; k++) begin
        int tag;
        tag = READY_TAGS + (start - READY_TAGS + k) % (256 - READY_TAGS);
        if (tag_owner[tag] == null)
          return tag;
      end
      return -1;
    endfunction

    function bit source_ready(iq_uop producer);
      return producer.wake_cycle <= cycle - 2;
    endfunction

    function iq_uop pick_producer(int thread);
      iq_uop candidates [$];
      iq_uop loads [$];
      for (int i = producers[thread].size() - 1; i >= 0 && candidates.size() < 12; i--) begin
        iq_uop p;
        p = producers[thread][i];
        if (p.flushed || p.dispatch_cycle < cycle - depend_window || tag_owner[p.dest] != p)
          continue;
        candidates.push_back(p);
        if (p.result_class == 2 && p.wake_cycle == NEVER)
          loads.push_back(p);
      end
      if (loads.size() > 0 && random.chance(load_preference))
        return loads[random.range(0, loads.size() - 1)];
      if (candidates.size() == 0)
        return null;
      return candidates[random.range(0, candidates.size() - 1)];
    endfunction

    function void name_source(iq_uop u, int index, iq_uop producer);
      logic [7:0] tag;
      bit ready;
      int id;
      if (producer == null) begin
        tag = 8'(random.range(0, READY_TAGS - 1));
        ready = 1;
        id = -1;
      end else begin
        tag = producer.dest;
        ready = source_ready(producer);
        id = producer.id;
        if (!ready)
          tag_waiters[tag]++;
      end
      if (index == 1) begin
        u.src1 = tag;
        u.ready1 = ready;
        u.producer1 = id;
      end else begin
        u.src2 = tag;
        u.ready2 = ready;
        u.producer2 = id;
      end
    endfunction

    function iq_uop make_uop(int lane, int thread, int port, int result_class, int tag);
      iq_uop u;
      u = records.create();
      u.thread = thread;
      u.port = port;
      u.result_class = result_class;
      u.dest = 8'(tag);
      u.rob = next_rob[thread];
      next_rob[thread]++;
      u.dispatch_cycle = cycle;
      u.bank = arrivals % 4;
      u.lane = lane;
      u.payload = {20'(u.id), 16'(random.next()), 2'(result_class), u.rob};
      if (tag_flushed_at[tag] == cycle - 5)
        reuse_at_limit++;
      tag_owner[tag] = u;
      free_tags--;
      outstanding++;
      arrivals++;
      spendable[thread]--;
      spent[thread]++;
      rob[thread].push_back(u);
      if (rob[thread].size() > most_in_flight)
        most_in_flight = rob[thread].size();
      dispatched++;
      return u;
    endfunction

    function void place(int lane, iq_uop u);
      lanes[lane].valid = 1'b1;
      lanes[lane].thread = 2'(u.thread);
      lanes[lane].port = 2'(u.port);
      lanes[lane].src1 = u.src1;
      lanes[lane].ready1 = u.ready1;
      lanes[lane].src2 = u.src2;
      lanes[lane].ready2 = u.ready2;
      lanes[lane].dest = u.dest;
      lanes[lane].payload = u.payload;
      lane_uop[lane] = u;
      if (u.result_class != 3)
        producers[u.thread].push_back(u);
    endfunction

    function int weighted(int weights [4]);
      int total;
      int pick;
      total = 0;
      for (int i = 0; i < 4; i++)
        total += weights[i];
      if (total == 0)
        return -1;
      pick = random.range(0, total - 1);
      for (int i = 0; i < 4; i++) begin
        if (pick < weights[i])
          return i;
        pick -= weights[i];
      end
      return -1;
    endfunction

    // requests: the whole group goes out in one cycle, in order, from lane 0
    function bit dispatch_requests();
      int group;
      int count;
      int need [4];
      iq_request members [$];
      if (requests.size() == 0)
        return 0;
      group = requests[0].group;
      foreach (requests[i])
        if (requests[i].group == group)
          members.push_back(requests[i]);
      count = members.size();
      if (count > 4)
        $fatal(1, "a request group has more than four micro-ops");
      for (int t = 0; t < 4; t++)
        need[t] = 0;
      foreach (members[i])
        need[members[i].thread]++;
      for (int t = 0; t < 4; t++)
        if (need[t] > spendable[t] || rob[t].size() + need[t] > in_flight_max)
          return 1;
      if (free_tags < count)
        return 1;
      foreach (members[i]) begin
        iq_request r;
        iq_uop u;
        int tag;
        r = members[i];
        tag = allocate_tag();
        u = make_uop(i, r.thread, r.port, r.result_class, tag);
        u.group = group;
        for (int s = 1; s <= 2; s++) begin
          iq_request source;
          int producer_id;
          iq_uop producer;
          source = s == 1 ? r.source1 : r.source2;
          producer_id = s == 1 ? r.producer1 : r.producer2;
          producer = null;
          if (source != null) begin
            producer = source.uop;
            if (producer == null)
              $fatal(1, "a request names a source that has not been dispatched");
          end else if (producer_id >= 0) begin
            producer = records.find(producer_id);
          end
          if (producer != null && (producer.flushed || producer.lost || tag_owner[producer.dest] != producer))
            producer = null;
          name_source(u, s, producer);
        end
        r.uop = u;
        place(i, u);
      end
      repeat (count)
        void'(requests.pop_front());
      return 1;
    endfunction

    function void dispatch_random();
      for (int lane = 0; lane < lanes_max; lane++) begin
        int start;
        int thread;
        int port;
        int result_class;
        int tag;
        int bank;
        iq_uop u;
        if (!random.chance(lane_rate))
          continue;
        bank = (arrivals) % 4;
        thread = -1;
        start = random.range(0, 3);
        for (int k = 0; k < 4; k++) begin
          int t;
          t = (start + k) % 4;
          if (spendable[t] <= 0 || rob[t].size() >= in_flight_max)
            continue;
          if (!bank_mask[t][bank])
            continue;
          if (!random.chance(thread_rate[t]))
            continue;
          thread = t;
          break;
        end
        if (thread < 0)
          continue;
        if (rotate_ports) begin
          port = port_cursor;
        end else begin
          port = weighted(port_weight);
        end
        if (port < 0)
          continue;
        result_class = weighted(class_weight[port]);
        if (result_class < 0)
          continue;
        if (result_class == 2 && no_loads[thread])
          result_class = 0;
        if (result_class == 1 && port != 1)
          $fatal(1, "the traffic setting sends a three-cycle micro-op to port %0d", port);
        if (result_class == 2 && port != 3)
          $fatal(1, "the traffic setting sends a load to port %0d", port);
        tag = allocate_tag();
        if (tag < 0)
          continue;
        port_cursor = (port_cursor + 1) % 4;
        u = make_uop(lane, thread, port, result_class, tag);
        for (int s = 1; s <= 2; s++)
          name_source(u, s, random.chance(depend_rate[thread]) ? pick_producer(thread) : null);
        place(lane, u);
      end
    endfunction

    function void dispatch(int cycle);
      this.cycle = cycle;
      for (int t = 0; t < 4; t++)
        spent[t] = 0;
      for (int l = 0; l < 4; l++) begin
        lanes[l] = '0;
        lane_uop[l] = null;
      end
      if (!dispatch_requests() && !hold_random)
        dispatch_random();
    endfunction

    function void remove_younger(int thread, logic [7:0] index);
      while (rob[thread].size() > 0 && younger(rob[thread][$].rob, index)) begin
        iq_uop u;
        u = rob[thread].pop_back();
        u.flushed = 1;
        u.flush_cycle = cycle;
        if (u.dispatch_cycle == cycle)
          u.dropped = 1;
        if (u.issue_cycle == NEVER) begin
          outstanding--;
          if (u.producer1 >= 0 && !u.ready1)
            tag_waiters[u.src1]--;
          if (u.producer2 >= 0 && !u.ready2)
            tag_waiters[u.src2]--;
        end
        flushed_now.push_back(u);
      end
      next_rob[thread] = index + 8'd1;
    endfunction

    function void flush_thread(int thread, logic [7:0] index);
      flush_valid[thread] = 1'b1;
      flush_rob[thread] = index;
      flushes++;
      remove_younger(thread, index);
    endfunction

    // random flushes, after this cycle's lanes are placed
    function void flush_random();
      flush_valid = '0;
      flushed_now.delete();
      // a whole-thread flush in the cycle whose lanes bring the thread to its limit
      if (full_thread >= 0 && rob[full_thread].size() >= in_flight_max) begin
        forced_thread = full_thread;
        forced_full = 1;
        full_thread = -1;
      end
      if (forced_thread >= 0) begin
        int t;
        t = forced_thread;
        forced_thread = -1;
        if (forced_full)
          flush_thread(t, rob[t].size() > 0 ? rob[t][0].rob - 8'd1 : next_rob[t] - 8'd1);
        else
          flush_thread(t, forced_index);
        forced_removed = flushed_now.size();
        forced_dropped = 0;
        foreach (flushed_now[i])
          forced_dropped += int'(flushed_now[i].dropped);
      end
      for (int t = 0; t < 4; t++) begin
        if (flush_valid[t])
          continue;
        if (whole_asked[t] && rob[t].size() > 0) begin
          full_flushes++;
          flush_thread(t, rob[t][0].rob - 8'd1);
        end else if (index_asked[t] && rob[t].size() == 0) begin
          flush_thread(t, asked_index[t]);
          index_asked[t] = 0;
        end
        whole_asked[t] = 0;
      end
      for (int t = 0; t < 4; t++) begin
        bit lane_here;
        int rate;
        if (flush_valid[t])
          continue;
        lane_here = 0;
        for (int l = 0; l < 4; l++)
          if (lanes[l].valid && lanes[l].thread == t)
            lane_here = 1;
        rate = flush_rate[t];
        if (lane_here)
          rate = rate * flush_with_lane_rate / 100;
        flush_rob[t] = 8'(random.next());
        if (rob[t].size() == 0 || !random.chance(rate))
          continue;
        if (random.chance(full_flush_rate)) begin
          full_flushes++;
          flush_thread(t, rob[t][0].rob - 8'd1);
        end else begin
          flush_thread(t, rob[t][random.range(0, rob[t].size() - 1)].rob);
        end
      end
    endfunction

    function void credits_shown(logic [11:0] credit_count);
      for (int t = 0; t < 4; t++) begin
        int shown;
        shown = int'(credit_count[3*t +: 3]);
        if (shown == 0 && spent[t] == 0) begin
          quiet[t]++;
          if (quiet[t] == 16) begin
            if (spendable[t] > 0)
              expiries[t]++;
            spendable[t] = 0;
            quiet[t] = 0;
          end
        end else begin
          quiet[t] = 0;
        end
        spendable[t] += shown;
      end
    endfunction

    function void broadcast_seen(logic [3:0] valid, logic [31:0] tags);
      for (int p = 0; p < 4; p++) begin
        iq_uop owner;
        if (!valid[p])
          continue;
        owner = tag_owner[tags[8*p +: 8]];
        if (owner == null)
          continue;
        if (owner.wake_cycle == NEVER)
          owner.wake_cycle = cycle - 1;
      end
    endfunction

    function void load_woke(iq_uop load, int wake_cycle);
      if (load.wake_cycle == NEVER) begin
        load.wake_cycle = wake_cycle;
        load.complete_cycle = wake_cycle;
      end
    endfunction

    function void issued(iq_uop u);
      u.issue_cycle = cycle;
      if (u.flushed || u.lost)
        return;
      outstanding--;
      if (u.producer1 >= 0 && !u.ready1)
        tag_waiters[u.src1]--;
      if (u.producer2 >= 0 && !u.ready2)
        tag_waiters[u.src2]--;
      if (u.result_class != 2)
        u.complete_cycle = cycle;
    endfunction

    function void retire_and_release();
      for (int t = 0; t < 4; t++) begin
        int count;
        count = 0;
        while (rob[t].size() > 0 && count < 4
               && rob[t][0].complete_cycle != NEVER
               && cycle >= rob[t][0].complete_cycle + retire_delay) begin
          iq_uop u;
          u = rob[t].pop_front();
          u.retired = 1;
          count++;
        end
        while (producers[t].size() > 0
               && (producers[t][0].dispatch_cycle < cycle - depend_window || producers[t][0].flushed))
          void'(producers[t].pop_front());
      end
      for (int g = READY_TAGS; g < 256; g++) begin
        iq_uop u;
        u = tag_owner[g];
        if (u == null || tag_waiters[g] != 0)
          continue;
        if ((u.flushed && cycle >= u.flush_cycle + 4)
            || (u.retired && cycle >= u.complete_cycle + 4)) begin
          if (u.flushed)
            tag_flushed_at[g] = u.flush_cycle;
          tag_owner[g] = null;
          free_tags++;
        end
      end
    endfunction

  endclass

endpackage
