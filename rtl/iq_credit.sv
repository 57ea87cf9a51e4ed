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
  logic [LANES-1:0]            written;
  logic [LANES-1:0][1:0]       written_thread;
  logic [LANES-1:0][1:0]       written_bank;
  logic [THREADS-1:0][6:0]     unspent;
  logic [THREADS-1:0][3:0]     quiet_cycles;
  logic [1:0]                  pointer;
  logic [THREADS-1:0][2:0]     spent;
  logic [THREADS-1:0]          expire;
  logic [THREADS-1:0][2:0]     dq_thread_count;
  logic [BANKS-1:0][2:0]       dq_bank_count;
  logic [2:0]                  dq_count;
  logic [W-1:0]                held_total;
  logic [THREADS-1:0][W-1:0]   held_thread;
  logic [BANKS-1:0][W-1:0]     held_bank;
  logic [W-1:0]                unspent_total;
  logic [BANKS-1:0][W-1:0]     reserved_rows;
  logic [3:0]                  available;
  logic [2:0]                  credits;
  logic signed [W:0]           headroom [THREADS];
  logic [THREADS-1:0][2:0]     headroom_clamped;
  logic [3:0][2:0]             visit_headroom;
  logic [3:0][2:0]             visit_given;
  logic [4:0]                  earlier_rounds;
  logic [2:0]                  earlier_visits;
  logic [THREADS-1:0][2:0]     given;
  logic [1:0]                  credit_bank;
  logic [1:0]                  bank_offset;
  logic [1:0]                  visit_thread;
  logic [1:0]                  visit_position;

  // Counts of the entries that stay at the end of this cycle are registered
  // here and corrected in the next cycle by this cycle's writes and picks,
  // which keeps the population counts off the credit path.
  always_comb begin
    count_thread = '0;
    count_bank = '0;
    count_total = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count_total = count_total + 7'(remaining[e]);
      for (int t = 0; t < THREADS; t++) begin
        count_thread[t] = count_thread[t] + 7'(remaining[e] && thread[e] == 2'(t));
        count_bank[t] = count_bank[t] + 7'(remaining[e] && bank[e] == 2'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_thread <= '0;
      remaining_bank <= '0;
      remaining_total <= '0;
      written <= '0;
    end else begin
      remaining_thread <= count_thread;
      remaining_bank <= count_bank;
      remaining_total <= count_total;
      written <= lane_write;
    end
  end

  always_ff @(posedge clk) begin
    written_thread <= dq_thread;
    written_bank <= dq_bank;
  end

  // occupancy and held rows at the start of this cycle
  always_comb begin
    held_total = W'(remaining_total);
    for (int t = 0; t < THREADS; t++) begin
      held_thread[t] = W'(remaining_thread[t]);
      held_bank[t] = W'(remaining_bank[t]);
    end
    for (int l = 0; l < LANES; l++) begin
      held_total = held_total + W'(written[l]);
      held_thread[written_thread[l]] = held_thread[written_thread[l]] + W'(written[l]);
      held_bank[written_bank[l]] = held_bank[written_bank[l]] + W'(written[l]);
    end
    for (int p = 0; p < PORTS; p++) begin
      held_total = held_total - W'(read_valid[p] && !read_flush_match[p]);
      held_thread[read_thread[p]] = held_thread[read_thread[p]] - W'(read_valid[p] && !read_flush_match[p]);
      held_bank[read_bank[p]] = held_bank[read_bank[p]] - W'(read_valid[p] && !read_flush_match[p]);
    end
    for (int t = 0; t < THREADS; t++) begin
      occupancy[t] = held_thread[t][6:0];
    end
  end

  // micro-ops in the dispatch register
  always_comb begin
    dq_count = '0;
    dq_thread_count = '0;
    dq_bank_count = '0;
    for (int l = 0; l < LANES; l++) begin
      dq_count = dq_count + 3'(dq_valid[l]);
      dq_thread_count[dq_thread[l]] = dq_thread_count[dq_thread[l]] + 3'(dq_valid[l]);
      dq_bank_count[dq_bank[l]] = dq_bank_count[dq_bank[l]] + 3'(dq_valid[l]);
    end
  end

  // reservations: the unspent credits take banks from next_bank on
  always_comb begin
    unspent_total = '0;
    for (int t = 0; t < THREADS; t++) begin
      unspent_total = unspent_total + W'(unspent[t]);
    end
    for (int b = 0; b < BANKS; b++) begin
      reserved_rows[b] = W'(unspent_total[W-1:2]) + W'(dq_bank_count[b]);
      bank_offset = 2'(b) - next_bank;
      if (bank_offset < unspent_total[1:0]) reserved_rows[b] = reserved_rows[b] + W'(1);
    end
  end

  // credits available this cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_bank = next_bank + unspent_total[1:0] + 2'(k);
      available[k] = held_total + unspent_total + W'(dq_count) + W'(k) < W'(ENTRIES) && held_bank[credit_bank] + reserved_rows[credit_bank] < W'(ROWS);
    end
    credits = 3'd0;
    if (available[0]) credits = 3'd1;
    if (available[0] && available[1]) credits = 3'd2;
    if (available[0] && available[1] && available[2]) credits = 3'd3;
    if (&available) credits = 3'd4;
  end

  // headroom under the quota
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      headroom[t] = $signed({3'b000, quota[t]}) - $signed({1'b0, held_thread[t]}) - $signed({3'b000, unspent[t]}) - $signed({7'd0, dq_thread_count[t]});
      if (headroom[t] <= 0) headroom_clamped[t] = 3'd0;
      else if (headroom[t] >= 4) headroom_clamped[t] = 3'd4;
      else headroom_clamped[t] = headroom[t][2:0];
      stall[t] = unspent[t] == 7'd0 && headroom[t] <= 0;
    end
  end

  // Threads are visited from the pointer on, one credit a visit while
  // headroom is left. Round j gives a credit to every thread with headroom of
  // at least j, after all the credits of the earlier rounds.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      visit_thread = pointer + 2'(i);
      visit_headroom[i] = headroom_clamped[visit_thread];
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

  // spending and expiry
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      spent[t] = '0;
      for (int l = 0; l < LANES; l++) begin
        spent[t] = spent[t] + 3'(disp_valid[l] && disp_thread[l] == 2'(t));
      end
      expire[t] = credit_count[t] == 3'd0 && spent[t] == 3'd0 && quiet_cycles[t] == 4'(EXPIRY - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unspent <= '0;
      quiet_cycles <= '0;
      credit_count <= '0;
      pointer <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (expire[t]) unspent[t] <= 7'(given[t]);
        else unspent[t] <= unspent[t] - 7'(spent[t]) + 7'(given[t]);
        if (credit_count[t] != 3'd0 || spent[t] != 3'd0 || expire[t]) quiet_cycles[t] <= '0;
        else quiet_cycles[t] <= quiet_cycles[t] + 4'd1;
      end
      credit_count <= given;
      pointer <= pointer + 2'd1;
    end
  end

endmodule
