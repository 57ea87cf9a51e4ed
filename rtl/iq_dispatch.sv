module iq_dispatch
  import iq_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,

  // north pins
  input  logic [LANES-1:0]                              disp_valid,
  input  logic [LANES-1:0][1:0]                         disp_thread,
  input  logic [LANES-1:0][1:0]                         disp_port,
  input  logic [LANES-1:0][TAG_BITS-1:0]                disp_src1_tag,
  input  logic [LANES-1:0]                              disp_src1_ready,
  input  logic [LANES-1:0][TAG_BITS-1:0]                disp_src2_tag,
  input  logic [LANES-1:0]                              disp_src2_ready,
  input  logic [LANES-1:0][TAG_BITS-1:0]                disp_dest_tag,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]            disp_payload,
  input  logic [THREADS-1:0]                            flush_valid,
  input  logic [THREADS-1:0][ROB_BITS-1:0]              flush_rob,

  // tag history sources
  input  logic [LOAD_BUSES-1:0]                         load_wake_valid,
  input  logic [LOAD_BUSES-1:0][TAG_BITS-1:0]           load_wake_tag,
  input  logic [LOAD_BUSES-1:0]                         load_cancel,
  input  logic [PORTS-1:0]                              issued_valid,
  input  logic [PORTS-1:0][TAG_BITS-1:0]                issued_tag,

  // free entries and rows
  input  logic [ENTRIES-1:0]                            allocatable,
  input  logic [BANKS-1:0][ROWS-1:0]                    released_rows,
  input  logic [PORTS-1:0]                              read_valid,
  input  logic [PORTS-1:0][1:0]                         read_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]                read_row,

  // entry write
  output logic [ENTRIES-1:0]                            allocate,
  output logic [ENTRIES-1:0]                            write,
  output logic [ENTRIES-1:0][1:0]                       write_lane,
  output logic [LANES-1:0][1:0]                         lane_thread,
  output logic [LANES-1:0][1:0]                         lane_port,
  output logic [LANES-1:0][1:0]                         lane_class,
  output logic [LANES-1:0][TAG_BITS-1:0]                lane_dest,
  output logic [LANES-1:0][SOURCES-1:0][TAG_BITS-1:0]   lane_source_tag,
  output logic [LANES-1:0][SOURCES-1:0]                 lane_ready,
  output logic [LANES-1:0][SOURCES-1:0][LOAD_BUSES-1:0] lane_load_ready,
  output logic [LANES-1:0][ROB_BITS-1:0]                lane_rob,
  output logic [LANES-1:0][1:0]                         lane_bank,
  output logic [LANES-1:0][ROW_BITS-1:0]                lane_row,
  output logic [THREADS-1:0]                            flush_active,
  output logic [THREADS-1:0][ROB_BITS-1:0]              flush_index,

  // payload write, one lane per bank and one copy per write
  output logic [BANKS-1:0][PORTS-1:0]                   copy_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]                bank_row,
  output logic [BANKS-1:0][PAYLOAD_BITS-1:0]            bank_data,

  // to the credit unit
  output logic [LANES-1:0]                              dq_valid,
  output logic [1:0]                                    next_bank,
  output logic [LANES-1:0]                              lane_write
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [LANES-1:0][1:0]                   arrival_bank;
  logic [BANKS-1:0]                        bank_write;
  logic [LANES-1:0][BANKS-1:0][PORTS-1:0]  arrival_copy;
  logic [LANES-1:0][BANKS-1:0][PORTS-1:0]  lane_copy;
  logic [2:0]                              arrivals;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]      dq_payload;
  logic [LANES-1:0][SOURCES-1:0]           dq_ready;
  logic [PORTS-1:0]                        history_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]          history_tag;
  logic [LOAD_BUSES-1:0]                   load1_valid;
  logic [LOAD_BUSES-1:0][TAG_BITS-1:0]     load1_tag;
  logic [LOAD_BUSES-1:0]                   load2_valid;
  logic [LOAD_BUSES-1:0][TAG_BITS-1:0]     load2_tag;
  logic [BANKS-1:0][ROWS-1:0]              busy;
  logic [BANKS-1:0][ROW_BITS-1:0]          free_row;
  logic [BANKS-1:0][ROWS-1:0]              row_taken;
  logic [BANKS-1:0][ROWS-1:0]              row_freed;
  logic [ENTRIES-1:0]                      pool;
  logic [ENTRIES-1:0][2:0]                 position;
  logic [ENTRIES-1:0][2:0]                 position_step;
  logic [3:0]                              position_sum;
  logic [3:0][INDEX_BITS-1:0]              lowest_index;
  logic [3:0]                              lowest_found;
  logic [3:0]                              candidate_valid;
  logic [3:0][INDEX_BITS-1:0]              candidate_index;
  logic [3:0]                              rank_used;
  logic [3:0][1:0]                         rank_lane;
  logic [2:0]                              arrivals_in;
  logic [ENTRIES-1:0]                      dropped;

  // (index - flush index) mod 256 in 1 to 128, that is index - flush index - 1
  // below 128
  function automatic logic younger(input logic [ROB_BITS-1:0] index, input logic [ROB_BITS-1:0] boundary);
    logic [ROB_BITS-1:0] distance;
    distance = index + ~boundary;
    return !distance[ROB_BITS-1];
  endfunction

  // bank of each arrival, in lane order
  always_comb begin
    arrivals = '0;
    for (int l = 0; l < LANES; l++) begin
      arrival_bank[l] = next_bank + arrivals[1:0];
      arrivals = arrivals + 3'(disp_valid[l]);
    end
  end

  // Only the copy of the micro-op's port class is ever read, so only that copy
  // is written. Its select is decoded here, ahead of the dispatch register,
  // to keep the write enable as short as the bank's.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arrival_copy[l] = '0;
      arrival_copy[l][arrival_bank[l]][disp_port[l]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dq_valid <= '0;
      next_bank <= '0;
      flush_active <= '0;
    end else begin
      dq_valid <= disp_valid;
      next_bank <= next_bank + arrivals[1:0];
      flush_active <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_index <= flush_rob;
  end

  // dispatch register, each lane clocked only when it carries a micro-op
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                             lane_clk;
    logic [1:0]                       thread_q;
    logic [1:0]                       port_q;
    logic [SOURCES-1:0][TAG_BITS-1:0] source_tag_q;
    logic [SOURCES-1:0]               ready_q;
    logic [TAG_BITS-1:0]              dest_q;
    logic [1:0]                       bank_q;
    logic [BANKS-1:0][PORTS-1:0]      copy_q;
    logic [PAYLOAD_BITS-1:0]          payload_q;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (disp_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      thread_q <= disp_thread[l];
      port_q <= disp_port[l];
      source_tag_q[0] <= disp_src1_tag[l];
      source_tag_q[1] <= disp_src2_tag[l];
      ready_q[0] <= disp_src1_ready[l];
      ready_q[1] <= disp_src2_ready[l];
      dest_q <= disp_dest_tag[l];
      bank_q <= arrival_bank[l];
      copy_q <= arrival_copy[l];
      payload_q <= disp_payload[l];
    end

    assign lane_thread[l] = thread_q;
    assign lane_port[l] = port_q;
    assign lane_source_tag[l] = source_tag_q;
    assign dq_ready[l] = ready_q;
    assign lane_dest[l] = dest_q;
    assign lane_bank[l] = bank_q;
    assign lane_copy[l] = copy_q;
    assign dq_payload[l] = payload_q;

    assign lane_rob[l] = dq_payload[l][7:0];
    assign lane_class[l] = dq_payload[l][9:8];
  end

  // tag history: issue buses of two cycles ago, load buses of one and two
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
      load1_valid <= '0;
      load2_valid <= '0;
    end else begin
      history_valid <= issued_valid;
      load1_valid <= load_wake_valid;
      load2_valid <= load1_valid & ~load_cancel;
    end
  end

  always_ff @(posedge clk) begin
    history_tag <= issued_tag;
    load1_tag <= load_wake_tag;
    load2_tag <= load1_tag;
  end

  // Catch in WR. The issued tags show the buses of DQ's cycle and the history
  // those of the cycle before. A load of DQ's cycle waits for the cancel of
  // this cycle, which the entry applies.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SOURCES; s++) begin
        lane_ready[l][s] = dq_ready[l][s];
        for (int p = 0; p < PORTS; p++) begin
          lane_ready[l][s] |= issued_valid[p] && issued_tag[p] == lane_source_tag[l][s];
          lane_ready[l][s] |= history_valid[p] && history_tag[p] == lane_source_tag[l][s];
        end
        for (int b = 0; b < LOAD_BUSES; b++) begin
          lane_ready[l][s] |= load2_valid[b] && load2_tag[b] == lane_source_tag[l][s];
          lane_load_ready[l][s][b] = load1_valid[b] && load1_tag[b] == lane_source_tag[l][s];
        end
      end
    end
  end

  // flush of the lanes in WR
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_write[l] = dq_valid[l] && !(flush_active[lane_thread[l]] && younger(lane_rob[l], flush_index[lane_thread[l]]));
    end
  end

  // lowest free row of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      free_row[b] = '0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (!busy[b][r]) free_row[b] = ROW_BITS'(r);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_row[l] = free_row[lane_bank[l]];
    end
  end

  // payload write
  always_comb begin
    bank_write = '0;
    copy_write = '0;
    bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b] = free_row[b];
      for (int l = 0; l < LANES; l++) begin
        if (lane_bank[l] == 2'(b)) begin
          bank_write[b] |= lane_write[l];
          bank_data[b] |= {PAYLOAD_BITS{dq_valid[l]}} & dq_payload[l];
        end
        copy_write[b] |= {PORTS{lane_write[l]}} & lane_copy[l][b];
      end
    end
  end

  // Rows are taken in WR and given back by the read stage of a pick, one cycle
  // after its read, or by the release of a flushed entry.
  always_comb begin
    row_taken = '0;
    row_freed = released_rows;
    for (int b = 0; b < BANKS; b++) begin
      row_taken[b][free_row[b]] = bank_write[b];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (read_valid[p]) row_freed[read_bank[p]][read_row[p]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) busy <= '0;
    else busy <= (busy | row_taken) & ~row_freed;
  end

  // The k-th lane in the register takes the k-th candidate entry. A lane
  // dropped by the flush leaves its entry unwritten, so the allocation does
  // not wait for the flush compare.
  always_comb begin
    arrivals_in = '0;
    rank_used = '0;
    rank_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (dq_valid[l]) begin
        rank_used[arrivals_in[1:0]] = 1'b1;
        rank_lane[arrivals_in[1:0]] = 2'(l);
      end
      arrivals_in = arrivals_in + 3'(dq_valid[l]);
    end
  end

  always_comb begin
    allocate = '0;
    write_lane = '0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (candidate_valid[k] && rank_used[k] && candidate_index[k] == INDEX_BITS'(e)) begin
          allocate[e] = 1'b1;
          write_lane[e] = rank_lane[k];
        end
      end
    end
  end

  // The candidates of the next cycle are the four lowest entries that stay
  // free, picked a cycle ahead so that the allocation is known early in WR.
  // Entries freed by this cycle's picks and flushes join a cycle later, which
  // the credits allow: a credit counting them is spent in WR three cycles
  // later at the earliest.
  assign pool = allocatable & ~allocate;

  // position of each free entry among the free ones, by a prefix count that
  // stops at five
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      position[e] = 3'(pool[e]);
    end
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      position_step = position;
      for (int e = d; e < ENTRIES; e++) begin
        position_sum = 4'(position_step[e]) + 4'(position_step[e-d]);
        position[e] = position_sum > 4'd5 ? 3'd5 : position_sum[2:0];
      end
    end
    for (int k = 0; k < 4; k++) begin
      lowest_index[k] = '0;
      lowest_found[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (pool[e] && position[e] == 3'(k + 1)) begin
          lowest_index[k] |= INDEX_BITS'(e);
          lowest_found[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) candidate_valid <= '0;
    else candidate_valid <= lowest_found;
  end

  always_ff @(posedge clk) begin
    candidate_index <= lowest_index;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      dropped[e] = !lane_write[write_lane[e]];
    end
  end

  assign write = allocate & ~dropped;

  // credits promise every arrival an entry and a row of its bank
  entry_found: assert property (@(posedge clk) disable iff (reset) (rank_used & ~candidate_valid) == '0);

  for (genvar b = 0; b < BANKS; b++) begin : g_row_check
    row_found: assert property (@(posedge clk) disable iff (reset) !(bank_write[b] && &busy[b]));
  end

endmodule
