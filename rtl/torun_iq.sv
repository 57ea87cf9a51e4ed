module torun_iq
  import iq_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  // north edge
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
  output logic [11:0]  credit_count,
  input  logic [3:0]   flush_valid,
  input  logic [31:0]  flush_rob,

  // south edge
  output logic [3:0]   issue_valid,
  output logic [183:0] issue_payload,
  output logic [31:0]  issue_dest_tag,
  output logic [31:0]  issue_src1_tag,
  output logic [31:0]  issue_src2_tag,
  output logic [7:0]   issue_thread,
  input  logic [1:0]   load_wake_valid,
  input  logic [15:0]  load_wake_tag,
  input  logic [1:0]   load_cancel,
  output logic [3:0]   issued_tag_valid,
  output logic [31:0]  issued_tag,

  // west edge
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched to scan_in in layout
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // resets
  logic                                          core_reset;
  logic                                          ring_reset;

  // ring and registers
  logic                                          request;
  logic                                          request_write;
  logic [7:0]                                    request_address;
  logic [31:0]                                   request_data;
  logic                                          acknowledge;
  logic [31:0]                                   read_data;
  logic [3:0]                                    quota_write;
  logic [6:0]                                    quota_write_value;
  logic [THREADS-1:0][6:0]                       quota;
  logic [15:0]                                   interval;
  logic                                          interval_write;
  logic [5:0]                                    threshold;
  logic [63:0]                                   stalls;
  logic [27:0]                                   peak;
  logic [THREADS-1:0][6:0]                       occupancy;
  logic [THREADS-1:0]                            stall;

  // throttle
  logic                                          alarm;
  logic                                          throttled;
  logic [PORTS-1:0]                              allow;

  // dispatch to entries
  logic [ENTRIES-1:0]                            allocate;
  logic [ENTRIES-1:0]                            write;
  logic [ENTRIES-1:0][1:0]                       write_lane;
  logic [LANES-1:0][1:0]                         lane_thread;
  logic [LANES-1:0][1:0]                         lane_port;
  logic [LANES-1:0][1:0]                         lane_class;
  logic [LANES-1:0][TAG_BITS-1:0]                lane_dest;
  logic [LANES-1:0][SOURCES-1:0][TAG_BITS-1:0]   lane_source_tag;
  logic [LANES-1:0][SOURCES-1:0]                 lane_ready;
  logic [LANES-1:0][SOURCES-1:0][LOAD_BUSES-1:0] lane_load_ready;
  logic [LANES-1:0][ROB_BITS-1:0]                lane_rob;
  logic [LANES-1:0][1:0]                         lane_bank;
  logic [LANES-1:0][ROW_BITS-1:0]                lane_row;
  logic [THREADS-1:0]                            flush_active;
  logic [THREADS-1:0][ROB_BITS-1:0]              flush_index;
  logic [BANKS-1:0][PORTS-1:0]                   copy_write;
  logic [BANKS-1:0][ROW_BITS-1:0]                bank_row;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]            bank_data;
  logic [LANES-1:0]                              dq_valid;
  logic [1:0]                                    next_bank;
  logic [LANES-1:0]                              lane_write;

  // entries
  logic [ENTRIES-1:0]                            sources_ready;
  logic [ENTRIES-1:0]                            allocatable;
  logic [ENTRIES-1:0]                            remaining;
  logic [ENTRIES-1:0]                            flush_match;
  logic [ENTRIES-1:0]                            kill_on_cancel0;
  logic [ENTRIES-1:0]                            kill_on_cancel1;
  logic [ENTRIES-1:0]                            kill_on_both;
  logic [ENTRIES-1:0][1:0]                       thread;
  logic [ENTRIES-1:0][1:0]                       port;
  logic [ENTRIES-1:0][1:0]                       result_class;
  logic [ENTRIES-1:0][TAG_BITS-1:0]              dest;
  logic [ENTRIES-1:0][SOURCES-1:0][TAG_BITS-1:0] source_tag;
  logic [ENTRIES-1:0][1:0]                       bank;
  logic [ENTRIES-1:0][ROW_BITS-1:0]              row;
  logic [BANKS-1:0][ROWS-1:0]                    released_rows;

  // select
  logic [PORTS-1:0][ENTRIES-1:0]                 request_vector;
  logic [PORTS-1:0][ENTRIES-1:0]                 grant;
  logic [PORTS-1:0][ENTRIES-1:0]                 grant_final;
  logic [PORTS-1:0]                              kill;
  logic [PORTS-1:0][TAG_BITS-1:0]                bus_tag;
  logic [PORTS-1:0]                              bus_reserved_valid;
  logic [PORTS-1:0]                              bus_pick_valid;
  logic [LOAD_BUSES-1:0][15:0]                   load_high;
  logic [LOAD_BUSES-1:0][15:0]                   load_low;
  logic [PORTS-1:0]                              pick_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]                pick_dest;
  logic [PORTS-1:0][SOURCES-1:0][TAG_BITS-1:0]   pick_source_tag;
  logic [PORTS-1:0][1:0]                         pick_thread;
  logic [PORTS-1:0][1:0]                         pick_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]                pick_row;
  logic [PORTS-1:0]                              pick_flush_match;
  logic [PORTS-1:0]                              issued_valid_next;

  // read stage
  logic [PORTS-1:0][PAYLOAD_BITS-1:0]            read_payload;
  logic [PORTS-1:0]                              read_valid;
  logic [PORTS-1:0][1:0]                         read_thread;
  logic [PORTS-1:0][1:0]                         read_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]                read_row;
  logic [PORTS-1:0]                              read_flush_match;

  // scan chains are stitched in layout
  assign scan_out = '0;

  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .reset           (ring_reset),
    .core_reset      (core_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  iq_regs u_regs (
    .clk               (clk),
    .reset             (core_reset),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .quota_write       (quota_write),
    .quota_write_value (quota_write_value),
    .quota             (quota),
    .interval          (interval),
    .interval_write    (interval_write),
    .threshold         (threshold),
    .throttled         (throttled),
    .stalls            (stalls),
    .peak              (peak),
    .occupancy         (occupancy)
  );

  iq_quota #(
    .ENTRIES (ENTRIES)
  ) u_quota (
    .clk               (clk),
    .reset             (core_reset),
    .occupancy         (occupancy),
    .stall             (stall),
    .interval          (interval),
    .interval_write    (interval_write),
    .quota_write       (quota_write),
    .quota_write_value (quota_write_value),
    .quota             (quota),
    .stalls            (stalls),
    .peak              (peak)
  );

  droop_sensor u_droop_sensor (
    .clk       (clk),
    .threshold (threshold),
    .alarm     (alarm)
  );

  iq_throttle u_throttle (
    .clk       (clk),
    .reset     (core_reset),
    .alarm     (alarm),
    .allow     (allow),
    .throttled (throttled)
  );

  iq_dispatch #(
    .ENTRIES (ENTRIES)
  ) u_dispatch (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid),
    .disp_thread     (disp_thread),
    .disp_port       (disp_port),
    .disp_src1_tag   (disp_src1_tag),
    .disp_src1_ready (disp_src1_ready),
    .disp_src2_tag   (disp_src2_tag),
    .disp_src2_ready (disp_src2_ready),
    .disp_dest_tag   (disp_dest_tag),
    .disp_payload    (disp_payload),
    .flush_valid     (flush_valid),
    .flush_rob       (flush_rob),
    .load_wake_valid (load_wake_valid),
    .load_wake_tag   (load_wake_tag),
    .load_cancel     (load_cancel),
    .issued_valid    (issued_tag_valid),
    .issued_tag      (issued_tag),
    .allocatable     (allocatable),
    .released_rows   (released_rows),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .allocate        (allocate),
    .write           (write),
    .write_lane      (write_lane),
    .lane_thread     (lane_thread),
    .lane_port       (lane_port),
    .lane_class      (lane_class),
    .lane_dest       (lane_dest),
    .lane_source_tag (lane_source_tag),
    .lane_ready      (lane_ready),
    .lane_load_ready (lane_load_ready),
    .lane_rob        (lane_rob),
    .lane_bank       (lane_bank),
    .lane_row        (lane_row),
    .flush_active    (flush_active),
    .flush_index     (flush_index),
    .copy_write      (copy_write),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .dq_valid        (dq_valid),
    .next_bank       (next_bank),
    .lane_write      (lane_write)
  );

  iq_entry_array #(
    .ENTRIES (ENTRIES)
  ) u_entry_array (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .allocate           (allocate),
    .write              (write),
    .write_lane         (write_lane),
    .lane_thread        (lane_thread),
    .lane_port          (lane_port),
    .lane_class         (lane_class),
    .lane_dest          (lane_dest),
    .lane_source_tag    (lane_source_tag),
    .lane_ready         (lane_ready),
    .lane_load_ready    (lane_load_ready),
    .lane_rob           (lane_rob),
    .lane_bank          (lane_bank),
    .lane_row           (lane_row),
    .bus_tag            (bus_tag),
    .bus_reserved_valid (bus_reserved_valid),
    .bus_pick_valid     (bus_pick_valid),
    .kill               (kill),
    .load_high          (load_high),
    .load_low           (load_low),
    .load_cancel        (load_cancel),
    .grant              (grant_final),
    .flush_valid        (flush_active),
    .flush_rob          (flush_index),
    .sources_ready      (sources_ready),
    .allocatable        (allocatable),
    .remaining          (remaining),
    .flush_match        (flush_match),
    .kill_on_cancel0    (kill_on_cancel0),
    .kill_on_cancel1    (kill_on_cancel1),
    .kill_on_both       (kill_on_both),
    .thread             (thread),
    .port               (port),
    .result_class       (result_class),
    .dest               (dest),
    .source_tag         (source_tag),
    .bank               (bank),
    .row                (row),
    .released_rows      (released_rows)
  );

  iq_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (write),
    .request (request_vector),
    .grant   (grant)
  );

  iq_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clk                (clk),
    .reset              (core_reset),
    .sources_ready      (sources_ready),
    .port               (port),
    .result_class       (result_class),
    .dest               (dest),
    .source_tag         (source_tag),
    .thread             (thread),
    .bank               (bank),
    .row                (row),
    .flush_match        (flush_match),
    .kill_on_cancel0    (kill_on_cancel0),
    .kill_on_cancel1    (kill_on_cancel1),
    .kill_on_both       (kill_on_both),
    .allow              (allow),
    .load_wake_valid    (load_wake_valid),
    .load_wake_tag      (load_wake_tag),
    .load_cancel        (load_cancel),
    .request            (request_vector),
    .grant              (grant),
    .grant_final        (grant_final),
    .kill               (kill),
    .bus_tag            (bus_tag),
    .bus_reserved_valid (bus_reserved_valid),
    .bus_pick_valid     (bus_pick_valid),
    .load_high          (load_high),
    .load_low           (load_low),
    .pick_valid         (pick_valid),
    .pick_dest          (pick_dest),
    .pick_source_tag    (pick_source_tag),
    .pick_thread        (pick_thread),
    .pick_bank          (pick_bank),
    .pick_row           (pick_row),
    .pick_flush_match   (pick_flush_match),
    .issued_valid_next  (issued_valid_next)
  );

  iq_credit #(
    .ENTRIES (ENTRIES)
  ) u_credit (
    .clk              (clk),
    .reset            (core_reset),
    .disp_valid       (disp_valid),
    .disp_thread      (disp_thread),
    .credit_count     (credit_count),
    .dq_valid         (dq_valid),
    .dq_thread        (lane_thread),
    .dq_bank          (lane_bank),
    .next_bank        (next_bank),
    .lane_write       (lane_write),
    .remaining        (remaining),
    .thread           (thread),
    .bank             (bank),
    .read_valid       (read_valid),
    .read_flush_match (read_flush_match),
    .read_thread      (read_thread),
    .read_bank        (read_bank),
    .quota            (quota),
    .occupancy        (occupancy),
    .stall            (stall)
  );

  iq_payload u_payload (
    .clk          (clk),
    .scan_en      (scan_en),
    .copy_write   (copy_write),
    .bank_row     (bank_row),
    .bank_data    (bank_data),
    .pick_valid   (pick_valid),
    .pick_bank    (pick_bank),
    .pick_row     (pick_row),
    .read_bank    (read_bank),
    .read_payload (read_payload)
  );

  iq_issue u_issue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .pick_valid        (pick_valid),
    .kill              (kill),
    .pick_dest         (pick_dest),
    .pick_source_tag   (pick_source_tag),
    .pick_thread       (pick_thread),
    .pick_bank         (pick_bank),
    .pick_row          (pick_row),
    .pick_flush_match  (pick_flush_match),
    .issued_valid_next (issued_valid_next),
    .bus_tag           (bus_tag),
    .read_payload      (read_payload),
    .read_valid        (read_valid),
    .read_thread       (read_thread),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_flush_match  (read_flush_match),
    .issue_valid       (issue_valid),
    .issue_payload     (issue_payload),
    .issue_dest_tag    (issue_dest_tag),
    .issue_src1_tag    (issue_src1_tag),
    .issue_src2_tag    (issue_src2_tag),
    .issue_thread      (issue_thread),
    .issued_tag_valid  (issued_tag_valid),
    .issued_tag        (issued_tag)
  );

endmodule
