`timescale 1ns/1ps

package iq_load_pipe_pkg;

  import iq_tb_pkg::*;

  class iq_load_pipe;
    iq_random random;

    // cycles from issue to the first wakeup, and from a cancel to the next wakeup
    int hit_min;
    int hit_max;
    int cancel_rate;
    int miss_min;
    int miss_max;
    int long_miss_rate [4];
    int long_min;
    int long_max;
    int spurious_cancel_rate;
    bit stopped;

    // the same tag on both buses in one cycle, and a cancel of only one of them
    int double_rate;
    int split_cancel_rate;
    bit split_bus;

    iq_uop      waiting [$];
    int         due [$];

    // wakeups of the cycle before, and whether they are cancelled now
    logic [1:0] woke_before;
    iq_uop      woke_load [2];
    bit         cancel_next [2];

    // this cycle
    logic [1:0] wake_valid;
    logic [7:0] wake_tag [2];
    logic [1:0] cancel;
    iq_uop      effective [$];
    iq_uop      woke_now [2];

    // totals
    int wakeups;
    int cancels;
    int spurious_cancels;
    int long_misses;
    int doubles;
    int split_cancels;

    function new(iq_random random);
      this.random = random;
      hit_min = 1;
      hit_max = 3;
      cancel_rate = 0;
      miss_min = 1;
      miss_max = 12;
      long_min = 200;
      long_max = 400;
      spurious_cancel_rate = 0;
      stopped = 0;
      double_rate = 0;
      split_cancel_rate = 0;
      split_bus = 0;
      for (int t = 0; t < 4; t++)
        long_miss_rate[t] = 0;
      wakeups = 0;
      cancels = 0;
      spurious_cancels = 0;
      long_misses = 0;
      doubles = 0;
      split_cancels = 0;
      reset();
    endfunction

    function void reset();
      waiting.delete();
      due.delete();
      woke_before = '0;
      wake_valid = '0;
      cancel = '0;
      for (int p = 0; p < 2; p++) begin
        woke_load[p] = null;
        woke_now[p] = null;
        cancel_next[p] = 0;
        wake_tag[p] = '0;
      end
      effective.delete();
    endfunction

    function void issued(iq_uop load, int cycle);
      if (load.result_class != 2 || load.flushed || load.lost)
        return;
      waiting.push_back(load);
      if (random.chance(long_miss_rate[load.thread])) begin
        long_misses++;
        due.push_back(cycle + random.range(long_min, long_max));
      end else begin
        due.push_back(cycle + random.range(hit_min, hit_max));
      end
    endfunction

    function void drive(int cycle);
      int bus;
      effective.delete();

      // cancels of the wakeups of the cycle before; a load woken on both buses
      // returns again only if both wakeups are cancelled
      for (int p = 0; p < 2; p++) begin
        cancel[p] = 1'b0;
        if (woke_before[p]) begin
          if (cancel_next[p]) begin
            bit twice;
            cancel[p] = 1'b1;
            cancels++;
            woke_load[p].cancels.push_back(cycle);
            twice = woke_before[1 - p] && woke_load[1 - p] == woke_load[p];
            if (!woke_load[p].flushed && !(twice && (!cancel_next[1 - p] || p == 1))) begin
              waiting.push_back(woke_load[p]);
              due.push_back(cycle - 1 + random.range(miss_min, miss_max));
            end
          end else begin
            effective.push_back(woke_load[p]);
          end
        end else if (random.chance(spurious_cancel_rate)) begin
          cancel[p] = 1'b1;
          spurious_cancels++;
        end
      end

      // wakeups that are due, oldest first, two buses
      wake_valid = '0;
      bus = random.range(0, 1);
      for (int p = 0; p < 2; p++)
        woke_now[p] = null;
      for (int i = 0; i < waiting.size() && !stopped; i++) begin
        if (waiting[i].flushed || waiting[i].lost) begin
          waiting.delete(i);
          due.delete(i);
          i--;
          continue;
        end
        if (due[i] > cycle || wake_valid == 2'b11)
          continue;
        if (wake_valid[bus])
          bus = 1 - bus;
        wake_valid[bus] = 1'b1;
        wake_tag[bus] = waiting[i].dest;
        woke_now[bus] = waiting[i];
        cancel_next[bus] = random.chance(cancel_rate);
        wakeups++;
        if (double_rate > 0 && !wake_valid[1 - bus] && random.chance(double_rate)) begin
          wake_valid[1 - bus] = 1'b1;
          wake_tag[1 - bus] = waiting[i].dest;
          woke_now[1 - bus] = waiting[i];
          cancel_next[1 - bus] = random.chance(cancel_rate);
          doubles++;
          if (random.chance(split_cancel_rate)) begin
            cancel_next[split_bus] = 1'b1;
            cancel_next[!split_bus] = 1'b0;
            split_bus = !split_bus;
            split_cancels++;
          end
        end
        waiting.delete(i);
        due.delete(i);
        i--;
        bus = 1 - bus;
      end
      for (int p = 0; p < 2; p++) begin
        if (!wake_valid[p])
          wake_tag[p] = 8'(random.next());
        woke_before[p] = wake_valid[p];
        woke_load[p] = woke_now[p];
      end
    endfunction

    // the loads that wait come back within a few cycles
    function void expedite(int cycle);
      foreach (due[i])
        if (due[i] > cycle + 8)
          due[i] = cycle + random.range(1, 8);
    endfunction

    function int pending();
      return waiting.size();
    endfunction

  endclass

endpackage
