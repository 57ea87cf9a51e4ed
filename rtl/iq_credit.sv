module iq_credit
  import iq_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                             clk,
  input  logic                             reset,

  // rename's side of the credits
  input  logic [LANES-1:0]                 disp_valid,
  input  logic [LANES-1:0][1:0]            disp_thread,
  output logic [THREADS-1:0][2:0]          credit_count,

  // dispatch register and WR stage
  input  logic [LANES-1:0]                 dq_valid,
  input  logic [LANES-1:0][1:0]            dq_thread,
  input  logic [LANES-1:0][1:0]            dq_bank,
  input  logic [1:0]                       next_bank,
  input  logic [LANES-1:0]                 lane_write,

  // entries that stay, and the picks of the cycle before
  input  logic [ENTRIES-1:0]               remaining,
  input  logic [ENTRIES-1:0][1:0]          thread,
  input  logic [ENTRIES-1:0][1:0]          bank,
  input  logic [PORTS-1:0]                 read_valid,
  input  logic [PORTS-1:0]                 read_flush_match,
  input  logic [PORTS-1:0][1:0]            read_thread,
  input  logic [PORTS-1:0][1:0]            read_bank,

  input  logic [THREADS-1:0][6:0]          quota,
  output logic [THREADS-1:0][6:0]          occupancy,
  output logic [THREADS-1:0]               stall
);

  localparam int W = 9;

  logic [THREADS-1:0][6:0]     remaining_thread;
  logic [BANKS-1:0][6:0]       remaining_bank;
  logic [6:0]                  remaining_total;
  logic [THREADS-1:0][6:0]     count_thread;
  logic [BANKS-1:0][6:0]       count_bank;
  logic [6:0]                  count_total;
  logic [THREADS-1:0][ENTRIES-1:0] remaining_of_thread;
  logic [BANKS-1:0][ENTRIES-1:0]   remaining_in_bank;
  logic [THREADS-1:0][PORTS-1:0]   left_of_thread;
  logic [BANKS-1:0][PORTS-1:0]     left_in_bank;
  logic [2:0]                  written_total;
  logic [THREADS-1:0][2:0]     written_thread;
  logic [BANKS-1:0][2:0]       written_bank;
  logic [THREADS-1:0][LANES-1:0] writing_thread;
  logic [BANKS-1:0][LANES-1:0]   writing_bank;
  logic [2:0]                  left_total;
  logic [THREADS-1:0][2:0]     left_thread;
  logic [BANKS-1:0][2:0]       left_bank;
  logic [PORTS-1:0]            left;
  logic signed [W-1:0]         entry_room;
  logic signed [W-1:0]         bank_room [BANKS];
  logic signed [W-1:0]         headroom_base [THREADS];
  logic                        bank_carry;
  logic [THREADS-1:0][W-1:0]   reserved;
  logic [W-1:0]                reserved_total;
  logic [1:0]                  first_bank;
  logic [THREADS-1:0][3:0]     quiet_cycles;
  logic [1:0]                  pointer;
  logic [THREADS-1:0][2:0]     spent;
  logic [THREADS-1:0][2:0]     dq_thread_count;
  logic [2:0]                  dq_count;
  logic [THREADS-1:0]          expire;
  logic [W-1:0]                expired_total;
  logic [3:0]                  available;
  logic [1:0]                  credit_bank;
  logic [2:0]                  credits;
  logic signed [W-1:0]         headroom [THREADS];
  logic [THREADS-1:0][2:0]     clamped;
  logic [4:0]                  clamped_total;
  logic [2:0]                  given_total;
  logic [3:0][2:0]             visit_headroom;
  logic [3:0][2:0]             visit_given;
  logic [4:0]                  earlier_rounds;
  logic [2:0]                  earlier_visits;
  logic [1:0]                  visit_thread;
  logic [1:0]                  visit_position;
  logic [THREADS-1:0][2:0]     given;

  // Counts of the entries that stay at the end of this cycle are registered
  // and corrected in the next cycle by this cycle's writes and picks, which
  // keeps the population counts off the credit path.
  always_comb begin
    count_total = 7'($countones(remaining));
    for (int t = 0; t < THREADS; t++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        remaining_of_thread[t][e] = remaining[e] && thread[e] == 2'(t);
        remaining_in_bank[t][e] = remaining[e] && bank[e] == 2'(t);
      end
      count_thread[t] = 7'($countones(remaining_of_thread[t]));
      count_bank[t] = 7'($countones(remaining_in_bank[t]));
    end
  end

  // writes of this cycle, counted now and applied in the next cycle
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int l = 0; l < LANES; l++) begin
        writing_thread[t][l] = lane_write[l] && dq_thread[l] == 2'(t);
        writing_bank[t][l] = lane_write[l] && dq_bank[l] == 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_thread <= '0;
      remaining_bank <= '0;
      remaining_total <= '0;
      written_total <= '0;
      written_thread <= '0;
      written_bank <= '0;
    end else begin
      remaining_thread <= count_thread;
      remaining_bank <= count_bank;
      remaining_total <= count_total;
      written_total <= 3'($countones(lane_write));
      for (int t = 0; t < THREADS; t++) begin
        written_thread[t] <= 3'($countones(writing_thread[t]));
        written_bank[t] <= 3'($countones(writing_bank[t]));
      end
    end
  end

  // Occupancy and held rows at the start of this cycle are the registered
  // counts, plus the writes and less the picks of the cycle before.
  assign left = read_valid & ~read_flush_match;

  always_comb begin
    left_total = 3'($countones(left));
    for (int t = 0; t < THREADS; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        left_of_thread[t][p] = left[p] && read_thread[p] == 2'(t);
        left_in_bank[t][p] = left[p] && read_bank[p] == 2'(t);
      end
      left_thread[t] = 3'($countones(left_of_thread[t]));
      left_bank[t] = 3'($countones(left_in_bank[t]));
      occupancy[t] = remaining_thread[t] + 7'(written_thread[t]) - 7'(left_thread[t]);
    end
  end

  // micro-ops in the dispatch register, and this cycle's spends
  always_comb begin
    dq_count = 3'($countones(dq_valid));
    for (int t = 0; t < THREADS; t++) begin
      dq_thread_count[t] = '0;
      spent[t] = '0;
      for (int l = 0; l < LANES; l++) begin
        dq_thread_count[t] = dq_thread_count[t] + 3'(dq_valid[l] && dq_thread[l] == 2'(t));
        spent[t] = spent[t] + 3'(disp_valid[l] && disp_thread[l] == 2'(t));
      end
    end
  end

  // Reservations of each thread are its unspent credits and its micro-ops in
  // the dispatch register. Together they take consecutive banks from the bank
  // of the oldest micro-op in the register, which is next_bank of the cycle
  // before.
  always_ff @(posedge clk) begin
    if (reset) first_bank <= '0;
    else first_bank <= next_bank;
  end

  // Credit k is available if an entry and a row of its bank are left over.
  // The rooms are taken from registers alone, and only the small changes of
  // the cycle before are compared late.
  always_comb begin
    entry_room = $signed(W'(ENTRIES)) - $signed(W'(remaining_total)) - $signed(W'(written_total)) - $signed(reserved_total);
    for (int b = 0; b < BANKS; b++) begin
      bank_room[b] = $signed(W'(ROWS)) - $signed(W'(remaining_bank[b])) - $signed(W'(written_bank[b])) - $signed(W'(reserved_total[W-1:2]));
    end
    for (int k = 0; k < 4; k++) begin
      credit_bank = first_bank + reserved_total[1:0] + 2'(k);
      bank_carry = 3'(reserved_total[1:0]) + 3'(k) > 3'd3;
      available[k] = entry_room + $signed(W'(left_total)) > $signed(W'(k)) && bank_room[credit_bank] + $signed(W'(left_bank[credit_bank])) > $signed(W'(bank_carry));
    end
    credits = 3'd0;
    if (available[0]) credits = 3'd1;
    if (available[0] && available[1]) credits = 3'd2;
    if (available[0] && available[1] && available[2]) credits = 3'd3;
    if (&available) credits = 3'd4;
  end

  // headroom under the quota
  always_comb begin
    clamped_total = '0;
    for (int t = 0; t < THREADS; t++) begin
      headroom_base[t] = $signed(W'(quota[t])) - $signed(W'(remaining_thread[t])) - $signed(W'(written_thread[t])) - $signed(reserved[t]);
      headroom[t] = headroom_base[t] + $signed(W'(left_thread[t]));
      if (headroom[t] <= 0) clamped[t] = 3'd0;
      else if (headroom[t] >= 4) clamped[t] = 3'd4;
      else clamped[t] = headroom[t][2:0];
      clamped_total = clamped_total + 5'(clamped[t]);
      stall[t] = reserved[t] == W'(dq_thread_count[t]) && headroom[t] <= 0;
    end
    given_total = clamped_total < 5'(credits) ? clamped_total[2:0] : credits;
  end

  // Threads are visited from the pointer on, one credit a visit while
  // headroom is left. Round j gives a credit to every thread with headroom of
  // at least j, after all the credits of the earlier rounds.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      visit_thread = pointer + 2'(i);
      visit_headroom[i] = clamped[visit_thread];
    end
    for (int i = 0; i < 4; i++) begin
      visit_given[i] = '0;
      for (int j = 1; j <= 4; j++) begin
        earlier_rounds = '0;
        earlier_visits = '0;
        for (int v = 0; v < 4; v++) begin
          earlier_rounds = earlier_rounds + 5'(visit_headroom[v] < 3'(j - 1) ? visit_headroom[v] : 3'(j - 1));
          if (v < i) earlier_visits = earlier_visits + 3'(visit_headroom[v] >= 3'(j));
        end
        if (visit_headroom[i] >= 3'(j) && earlier_rounds + 5'(earlier_visits) < 5'(credits)) visit_given[i] = visit_given[i] + 3'd1;
      end
    end
    for (int t = 0; t < THREADS; t++) begin
      visit_position = 2'(t) - pointer;
      given[t] = visit_given[visit_position];
    end
  end

  // spending and expiry; an expiring thread is quiet, so its reservations are
  // its unspent credits and its micro-ops in the dispatch register
  always_comb begin
    expired_total = '0;
    for (int t = 0; t < THREADS; t++) begin
      expire[t] = credit_count[t] == 3'd0 && spent[t] == 3'd0 && quiet_cycles[t] == 4'(EXPIRY - 1);
      if (expire[t]) expired_total = expired_total + reserved[t] - W'(dq_thread_count[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      reserved_total <= '0;
      quiet_cycles <= '0;
      credit_count <= '0;
      pointer <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (expire[t]) reserved[t] <= W'(given[t]);
        else reserved[t] <= reserved[t] - W'(dq_thread_count[t]) + W'(given[t]);
        if (credit_count[t] != 3'd0 || spent[t] != 3'd0 || expire[t]) quiet_cycles[t] <= '0;
        else quiet_cycles[t] <= quiet_cycles[t] + 4'd1;
      end
      reserved_total <= reserved_total - W'(dq_count) - expired_total + W'(given_total);
      credit_count <= given;
      pointer <= pointer + 2'd1;
    end
  end

endmodule
