module iq_entry_array
  import iq_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                               clk,
  input  logic                                               reset,
  input  logic                                               scan_en,

  // entry write from the WR stage
  input  logic [ENTRIES-1:0]                                 allocate,
  input  logic [ENTRIES-1:0]                                 write,
  input  logic [ENTRIES-1:0][1:0]                            write_lane,
  input  logic [LANES-1:0][1:0]                              lane_thread,
  input  logic [LANES-1:0][1:0]                              lane_port,
  input  logic [LANES-1:0][1:0]                              lane_class,
  input  logic [LANES-1:0][TAG_BITS-1:0]                     lane_dest,
  input  logic [LANES-1:0][SOURCES-1:0][TAG_BITS-1:0]        lane_source_tag,
  input  logic [LANES-1:0][SOURCES-1:0]                      lane_ready,
  input  logic [LANES-1:0][SOURCES-1:0][LOAD_BUSES-1:0]      lane_load_ready,
  input  logic [LANES-1:0][ROB_BITS-1:0]                     lane_rob,
  input  logic [LANES-1:0][1:0]                              lane_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0]                     lane_row,

  // issue buses of this cycle
  input  logic [PORTS-1:0][TAG_BITS-1:0]                     bus_tag,
  input  logic [PORTS-1:0]                                   bus_reserved_valid,
  input  logic [PORTS-1:0]                                   bus_pick_valid,
  input  logic [PORTS-1:0]                                   kill,

  // load buses, predecoded
  input  logic [LOAD_BUSES-1:0][15:0]                        load_high,
  input  logic [LOAD_BUSES-1:0][15:0]                        load_low,
  input  logic [LOAD_BUSES-1:0]                              load_cancel,

  // picks and flush
  input  logic [PORTS-1:0][ENTRIES-1:0]                      grant,
  input  logic [THREADS-1:0]                                 flush_valid,
  input  logic [THREADS-1:0][ROB_BITS-1:0]                   flush_rob,

  output logic [ENTRIES-1:0]                                 sources_ready,
  output logic [ENTRIES-1:0]                                 allocatable,
  output logic [ENTRIES-1:0]                                 remaining,
  output logic [ENTRIES-1:0]                                 flush_match,
  output logic [ENTRIES-1:0]                                 kill_on_cancel0,
  output logic [ENTRIES-1:0]                                 kill_on_cancel1,
  output logic [ENTRIES-1:0]                                 kill_on_both,
  output logic [ENTRIES-1:0][1:0]                            thread,
  output logic [ENTRIES-1:0][1:0]                            port,
  output logic [ENTRIES-1:0][1:0]                            result_class,
  output logic [ENTRIES-1:0][TAG_BITS-1:0]                   dest,
  output logic [ENTRIES-1:0][SOURCES-1:0][TAG_BITS-1:0]      source_tag,
  output logic [ENTRIES-1:0][1:0]                            bank,
  output logic [ENTRIES-1:0][ROW_BITS-1:0]                   row,
  output logic [BANKS-1:0][ROWS-1:0]                         released_rows
);

  localparam int SLOTS = (ENTRIES + 2) / 3;

  logic [ENTRIES-1:0]                          valid;
  logic [ENTRIES-1:0]                          zombie;
  logic [ENTRIES-1:0]                          picked;
  logic [ENTRIES-1:0][ROB_BITS-1:0]            rob;
  logic [ENTRIES-1:0][SOURCES-1:0]             ready;
  logic [ENTRIES-1:0][SOURCES-1:0][LOAD_BUSES-1:0] speculative;
  logic [ENTRIES-1:0][SOURCES-1:0][LOAD_BUSES-1:0] high_match;
  logic [ENTRIES-1:0][SOURCES-1:0][LOAD_BUSES-1:0] low_match;
  logic [1:0]                                  release_phase;
  logic [SLOTS-1:0]                            slot_zombie;
  logic [SLOTS-1:0][1:0]                       slot_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]              slot_row;
  logic [ENTRIES-1:0]                          release_now;

  // (index - flush index) mod 256 in 1 to 128, that is index - flush index - 1
  // below 128
  function automatic logic younger(input logic [ROB_BITS-1:0] index, input logic [ROB_BITS-1:0] boundary);
    logic [ROB_BITS-1:0] distance;
    distance = index + ~boundary;
    return !distance[ROB_BITS-1];
  endfunction

  // flush compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      flush_match[e] = valid[e] && flush_valid[thread[e]] && younger(rob[e], flush_rob[thread[e]]);
    end
  end

  // picks that leave
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      picked[e] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        picked[e] |= grant[p][e] & !kill[p];
      end
    end
  end

  // Flushed entries keep their payload row until a release slot frees it, a
  // third of the entries in each cycle. Credits counting them come back at
  // the dispatch ports three cycles later at the earliest, so they are free
  // in time.
  always_ff @(posedge clk) begin
    if (reset) release_phase <= 2'd0;
    else if (release_phase == 2'd2) release_phase <= 2'd0;
    else release_phase <= release_phase + 2'd1;
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_zombie[i] = 1'b0;
      slot_bank[i] = '0;
      slot_row[i] = '0;
      for (int k = 0; k < 3; k++) begin
        if (3 * i + k < ENTRIES && release_phase == 2'(k)) begin
          slot_zombie[i] = zombie[3*i+k];
          slot_bank[i] = bank[3*i+k];
          slot_row[i] = row[3*i+k];
        end
      end
    end
  end

  always_comb begin
    released_rows = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          released_rows[b][r] |= slot_zombie[i] && slot_bank[i] == 2'(b) && slot_row[i] == ROW_BITS'(r);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_now[e] = zombie[e] && release_phase == 2'(e % 3);
    end
  end

  // valid and zombie bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      zombie <= '0;
    end else begin
      valid <= write | (valid & ~flush_match & ~picked);
      zombie <= (zombie & ~release_now) | (flush_match & ~picked);
    end
  end

  written_free: assert property (@(posedge clk) disable iff (reset) (write & (valid | zombie)) == '0);

  // free at the end of this cycle, leaving out this cycle's picks and flushes
  assign allocatable = (~valid & ~zombie) | release_now;
  assign remaining = valid & ~flush_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                                    static_clk;
    logic [1:0]                              lane;
    logic [1:0]                              thread_q;
    logic [1:0]                              port_q;
    logic [1:0]                              class_q;
    logic [TAG_BITS-1:0]                     dest_q;
    logic [SOURCES-1:0][TAG_BITS-1:0]        source_tag_q;
    logic [ROB_BITS-1:0]                     rob_q;
    logic [1:0]                              bank_q;
    logic [ROW_BITS-1:0]                     row_q;
    logic [SOURCES-1:0][TAG_BITS-1:0]        compare_tag;
    logic [SOURCES-1:0]                      base_ready;
    logic [SOURCES-1:0][LOAD_BUSES-1:0]      pending_load;
    logic [SOURCES-1:0]                      settled_hit;
    logic [SOURCES-1:0][PORTS-1:0]           pick_hit;
    logic [SOURCES-1:0]                      ready_next;
    logic [SOURCES-1:0][LOAD_BUSES-1:0]      high_hit;
    logic [SOURCES-1:0][LOAD_BUSES-1:0]      low_hit;
    logic [SOURCES-1:0]                      usable;
    logic [SOURCES-1:0]                      waits_cancel0;
    logic [SOURCES-1:0]                      waits_cancel1;
    logic [SOURCES-1:0]                      waits_both;

    assign lane = write_lane[e];

    // static fields, clocked only when the entry is written
    clock_gate u_static_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (static_clk)
    );

    always_ff @(posedge static_clk) begin
      thread_q <= lane_thread[lane];
      port_q <= lane_port[lane];
      class_q <= lane_class[lane];
      dest_q <= lane_dest[lane];
      source_tag_q <= lane_source_tag[lane];
      rob_q <= lane_rob[lane];
      bank_q <= lane_bank[lane];
      row_q <= lane_row[lane];
    end

    assign thread[e] = thread_q;
    assign port[e] = port_q;
    assign result_class[e] = class_q;
    assign dest[e] = dest_q;
    assign source_tag[e] = source_tag_q;
    assign rob[e] = rob_q;
    assign bank[e] = bank_q;
    assign row[e] = row_q;

    // A micro-op being written compares its new tags with this cycle's buses,
    // so the tag select takes the write data; the late bus and load lines
    // only meet the compare. The select is the allocation, which is known
    // before the flush compare; a dropped lane leaves the entry invalid.
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        compare_tag[s] = allocate[e] ? lane_source_tag[lane][s] : source_tag_q[s];
        base_ready[s] = allocate[e] ? lane_ready[lane][s] : ready[e][s];
        pending_load[s] = allocate[e] ? lane_load_ready[lane][s] : speculative[e][s];
      end
    end

    // Wakeup compare. The kills and load cancels arrive last and meet only
    // the final gates before the ready register.
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        settled_hit[s] = base_ready[s];
        for (int p = 0; p < PORTS; p++) begin
          settled_hit[s] |= compare_tag[s] == bus_tag[p] && bus_reserved_valid[p];
          pick_hit[s][p] = compare_tag[s] == bus_tag[p] && bus_pick_valid[p];
        end
        for (int l = 0; l < LOAD_BUSES; l++) begin
          high_hit[s][l] = load_high[l][compare_tag[s][7:4]];
          low_hit[s][l] = load_low[l][compare_tag[s][3:0]];
        end
        ready_next[s] = settled_hit[s] | |(pick_hit[s] & ~kill) | |(pending_load[s] & ~load_cancel);
      end
    end

    always_ff @(posedge clk) begin
      ready[e] <= ready_next;
      high_match[e] <= high_hit;
      low_match[e] <= low_hit;
    end

    // The two nibble matches end in flops of their own, so the late load
    // lines pass only the select of one nibble. Their and is the speculative
    // bit.
    assign speculative[e] = high_match[e] & low_match[e];

    // request and kill conditions
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        usable[s] = ready[e][s] | speculative[e][s][0] | speculative[e][s][1];
        waits_cancel0[s] = !ready[e][s] & speculative[e][s][0] & !speculative[e][s][1];
        waits_cancel1[s] = !ready[e][s] & !speculative[e][s][0] & speculative[e][s][1];
        waits_both[s] = !ready[e][s] & speculative[e][s][0] & speculative[e][s][1];
      end
    end

    assign sources_ready[e] = valid[e] & (&usable);
    assign kill_on_cancel0[e] = |waits_cancel0;
    assign kill_on_cancel1[e] = |waits_cancel1;
    assign kill_on_both[e] = |waits_both;
  end

endmodule
