`timescale 1ns/1ps

package iq_port_checks_pkg;

  import iq_tb_pkg::*;

  // what the ports showed at the start of one cycle
  typedef struct {
    int unspent [4];
    int dq [4];
    int dq_bank [4];
    int next_bank;
    int quota [4];
  } snapshot_t;

  class iq_port_checks;
    iq_records records;
    int        entries;
    int        cycle;
    int        failures;

    // credits as seen at the ports
    int        unspent [4];
    int        quiet [4];
    int        arrivals;
    iq_uop     dq_now [$];
    iq_uop     held [$];
    snapshot_t previous;
    bit        previous_valid;

    // issue history for the broadcast check
    int         issued_at [int];
    logic [3:0] tag_valid_before;
    logic [31:0] tag_before;
    iq_uop      issued_two_before [4];
    iq_uop      issued_one_before [4];
    int         settled_from;

    // coverage
    int last_held [4];
    int queue_full_cycles;
    int bank_full_cycles [4];
    int checked_consumers;

    function new(iq_records records, int entries);
      this.records = records;
      this.entries = entries;
      failures = 0;
      queue_full_cycles = 0;
      checked_consumers = 0;
      for (int b = 0; b < 4; b++)
        bank_full_cycles[b] = 0;
      for (int t = 0; t < 4; t++)
        last_held[t] = 0;
      reset(0);
    endfunction

    function void fail(string text);
      failures++;
      $error("cycle %0d: %s", cycle, text);
    endfunction

    function void reset(int cycle);
      for (int t = 0; t < 4; t++) begin
        unspent[t] = 0;
        quiet[t] = 0;
      end
      arrivals = 0;
      dq_now.delete();
      held.delete();
      previous_valid = 0;
      tag_valid_before = '0;
      tag_before = '0;
      for (int p = 0; p < 4; p++) begin
        issued_two_before[p] = null;
        issued_one_before[p] = null;
      end
      settled_from = cycle + 4;
    endfunction

    function bit is_held(iq_uop u, int at);
      if (u.dropped || u.dispatch_cycle + 2 > at)
        return 0;
      if (issued_at.exists(u.id) && issued_at[u.id] - 1 <= at)
        return 0;
      if (u.flushed && u.flush_cycle + 2 <= at)
        return 0;
      return 1;
    endfunction

    // the invariants of the cycle before, now that its frees are known
    function void check_credits(logic [11:0] credit_count);
      int at;
      int held_total;
      int held_thread [4];
      int held_bank [4];
      int reserved [4];
      int unspent_total;
      int dq_total;
      int given [4];
      int given_total;
      at = cycle - 1;
      if (!previous_valid)
        return;
      held_total = 0;
      for (int i = 0; i < 4; i++) begin
        held_thread[i] = 0;
        held_bank[i] = 0;
        reserved[i] = previous.dq_bank[i];
        given[i] = int'(credit_count[3*i +: 3]);
      end
      for (int i = 0; i < held.size(); i++) begin
        if (is_held(held[i], at)) begin
          held_total++;
          held_thread[held[i].thread]++;
          held_bank[held[i].bank]++;
        end else if (held[i].dispatch_cycle + 2 <= at) begin
          held.delete(i);
          i--;
        end
      end
      unspent_total = 0;
      dq_total = 0;
      given_total = 0;
      for (int t = 0; t < 4; t++) begin
        unspent_total += previous.unspent[t];
        dq_total += previous.dq[t];
        given_total += given[t];
      end
      for (int j = 0; j < unspent_total; j++)
        reserved[(previous.next_bank + j) % 4]++;

      if (held_total + dq_total + unspent_total > entries)
        fail($sformatf("entries held %0d, micro-ops in DQ and WR %0d and unspent credits %0d exceed the %0d entries",
                       held_total, dq_total, unspent_total, entries));
      if (held_total + dq_total + unspent_total + given_total == entries)
        queue_full_cycles++;
      for (int b = 0; b < 4; b++) begin
        int bank_given;
        bank_given = 0;
        for (int k = 0; k < given_total; k++)
          if ((previous.next_bank + unspent_total + k) % 4 == b)
            bank_given++;
        if (held_bank[b] + reserved[b] > 32)
          fail($sformatf("bank %0d: rows held %0d and reserved %0d exceed 32", b, held_bank[b], reserved[b]));
        if (held_bank[b] + reserved[b] + bank_given == 32)
          bank_full_cycles[b]++;
      end
      for (int t = 0; t < 4; t++)
        last_held[t] = held_thread[t];
      for (int t = 0; t < 4; t++) begin
        if (given[t] > 0 && held_thread[t] + previous.unspent[t] + previous.dq[t] + given[t] > previous.quota[t])
          fail($sformatf("thread %0d granted %0d credits with %0d held, %0d unspent and %0d in DQ against a quota of %0d",
                         t, given[t], held_thread[t], previous.unspent[t], previous.dq[t], previous.quota[t]));
      end
    endfunction

    function void check_issue(int port, logic [45:0] payload, logic [7:0] dest, logic [7:0] src1,
                              logic [7:0] src2, logic [1:0] thread);
      iq_uop u;
      u = records.find(payload_id(payload));
      if (u == null) begin
        fail($sformatf("port %0d issues a payload that was never dispatched (%h)", port, payload));
        return;
      end
      if (u.payload != payload || u.dest != dest || u.src1 != src1 || u.src2 != src2 || u.thread != int'(thread))
        fail($sformatf("port %0d issues micro-op %0d with fields that differ from its dispatch", port, u.id));
      if (u.port != port)
        fail($sformatf("micro-op %0d of port %0d issues on port %0d", u.id, u.port, port));
      if (issued_at.exists(u.id))
        fail($sformatf("micro-op %0d issues a second time", u.id));
      issued_at[u.id] = cycle;
      if (cycle < u.dispatch_cycle + 4)
        fail($sformatf("micro-op %0d issues %0d cycles after its dispatch", u.id, cycle - u.dispatch_cycle));
      if (u.dropped || u.lost || (u.flushed && cycle > u.flush_cycle + 3))
        fail($sformatf("micro-op %0d issues after a flush or reset removed it", u.id));
      check_producer(u, u.producer1, u.ready1);
      check_producer(u, u.producer2, u.ready2);
    endfunction

    // no consumer issues before its producer's latency allows
    function void check_producer(iq_uop u, int producer_id, bit ready);
      iq_uop producer;
      int earliest;
      if (producer_id < 0 || ready)
        return;
      producer = records.find(producer_id);
      checked_consumers++;
      case (producer.result_class)
        0, 1: begin
          if (!issued_at.exists(producer_id)) begin
            fail($sformatf("micro-op %0d issues before its producer %0d", u.id, producer_id));
            return;
          end
          earliest = issued_at[producer_id] + (producer.result_class == 0 ? 1 : 3);
        end
        2: begin
          if (producer.wake_cycle == NEVER) begin
            fail($sformatf("micro-op %0d issues before the load %0d returned", u.id, producer_id));
            return;
          end
          earliest = producer.wake_cycle + 3;
        end
        default: begin
          fail($sformatf("micro-op %0d waits on micro-op %0d, which has no destination", u.id, producer_id));
          return;
        end
      endcase
      if (cycle < earliest)
        fail($sformatf("micro-op %0d issues in cycle %0d, before its producer %0d of class %0d allows (%0d)",
                       u.id, cycle, producer_id, producer.result_class, earliest));
    endfunction

    // each broadcast belongs to a single-cycle micro-op issued a cycle later or a three-cycle one issued a cycle earlier
    function void check_broadcasts(outputs_t pins, iq_uop issued_now [4]);
      for (int p = 0; p < 4; p++) begin
        bit expected;
        logic [7:0] tag;
        expected = 0;
        tag = '0;
        if (issued_now[p] != null && issued_now[p].result_class == 0) begin
          expected = 1;
          tag = issued_now[p].dest;
        end
        if (p == 1 && issued_two_before[1] != null && issued_two_before[1].result_class == 1) begin
          if (expected)
            fail("port 1 issue bus carries two tags in one cycle");
          expected = 1;
          tag = issued_two_before[1].dest;
        end
        if (cycle >= settled_from
            && (tag_valid_before[p] != expected || (expected && tag_before[8*p +: 8] != tag)))
          fail($sformatf("issued_tag of port %0d in cycle %0d shows %b/%h where the issues imply %b/%h",
                         p, cycle - 1, tag_valid_before[p], tag_before[8*p +: 8], expected, tag));
      end
      for (int p = 0; p < 4; p++) begin
        issued_two_before[p] = issued_one_before[p];
        issued_one_before[p] = issued_now[p];
      end
      tag_valid_before = pins.issued_tag_valid;
      tag_before = pins.issued_tag;
    endfunction

    function void observe(int cycle, outputs_t pins, iq_uop lanes [4], int quota [4]);
      iq_uop issued_now [4];
      this.cycle = cycle;

      for (int p = 0; p < 4; p++) begin
        issued_now[p] = null;
        if (pins.issue_valid[p]) begin
          check_issue(p, pins.issue_payload[46*p +: 46], pins.issue_dest_tag[8*p +: 8], pins.issue_src1_tag[8*p +: 8],
                      pins.issue_src2_tag[8*p +: 8], pins.issue_thread[2*p +: 2]);
          issued_now[p] = records.find(payload_id(pins.issue_payload[46*p +: 46]));
        end
      end
      check_broadcasts(pins, issued_now);
      check_credits(pins.credit_count);

      // the start of this cycle, for the check in the next
      for (int t = 0; t < 4; t++) begin
        unspent[t] += int'(pins.credit_count[3*t +: 3]);
        previous.unspent[t] = unspent[t];
        previous.dq[t] = 0;
        previous.dq_bank[t] = 0;
        previous.quota[t] = quota[t];
      end
      foreach (dq_now[i]) begin
        previous.dq[dq_now[i].thread]++;
        previous.dq_bank[dq_now[i].bank]++;
      end
      previous.next_bank = arrivals % 4;
      previous_valid = 1;

      // lanes of this cycle spend credits and take banks
      dq_now.delete();
      for (int l = 0; l < 4; l++) begin
        if (lanes[l] != null) begin
          if (lanes[l].bank != arrivals % 4)
            fail($sformatf("micro-op %0d expected in bank %0d", lanes[l].id, arrivals % 4));
          arrivals++;
          dq_now.push_back(lanes[l]);
          held.push_back(lanes[l]);
        end
      end
      for (int t = 0; t < 4; t++) begin
        int spent;
        int shown;
        spent = 0;
        foreach (dq_now[i])
          if (dq_now[i].thread == t)
            spent++;
        shown = int'(pins.credit_count[3*t +: 3]);
        if (spent > unspent[t] - shown)
          fail($sformatf("thread %0d spends %0d credits with %0d shown before this cycle", t, spent, unspent[t] - shown));
        unspent[t] -= spent;
        if (shown == 0 && spent == 0) begin
          quiet[t]++;
          if (quiet[t] == 16) begin
            unspent[t] = 0;
            quiet[t] = 0;
          end
        end else begin
          quiet[t] = 0;
        end
      end
    endfunction

  endclass

endpackage
