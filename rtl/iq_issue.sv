module iq_issue
  import iq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  // picks of the select cycle
  input  logic [PORTS-1:0]                            pick_valid,
  input  logic [PORTS-1:0]                            kill,
  input  logic [PORTS-1:0][TAG_BITS-1:0]              pick_dest,
  input  logic [PORTS-1:0][SOURCES-1:0][TAG_BITS-1:0] pick_source_tag,
  input  logic [PORTS-1:0][1:0]                       pick_thread,
  input  logic [PORTS-1:0][1:0]                       pick_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]              pick_row,
  input  logic [PORTS-1:0]                            pick_flush_match,
  input  logic [PORTS-1:0]                            issued_valid_next,
  input  logic [PORTS-1:0][TAG_BITS-1:0]              bus_tag,

  // read stage
  input  logic [PORTS-1:0][PAYLOAD_BITS-1:0]          read_payload,
  output logic [PORTS-1:0]                            read_valid,
  output logic [PORTS-1:0][1:0]                       read_thread,
  output logic [PORTS-1:0][1:0]                       read_bank,
  output logic [PORTS-1:0][ROW_BITS-1:0]              read_row,
  output logic [PORTS-1:0]                            read_flush_match,

  // south pins
  output logic [PORTS-1:0]                            issue_valid,
  output logic [PORTS-1:0][PAYLOAD_BITS-1:0]          issue_payload,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issue_dest_tag,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issue_src1_tag,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issue_src2_tag,
  output logic [PORTS-1:0][1:0]                       issue_thread,
  output logic [PORTS-1:0]                            issued_tag_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issued_tag
);


  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      issue_valid <= '0;
      issued_tag_valid <= '0;
    end else begin
      read_valid <= pick_valid & ~kill;
      issue_valid <= read_valid;
      issued_tag_valid <= issued_valid_next;
    end
  end

  // the last broadcast tag stays on the pins
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset) issued_tag[p] <= '0;
      else if (issued_valid_next[p]) issued_tag[p] <= bus_tag[p];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                             read_clk;
    logic                             issue_clk;
    logic [TAG_BITS-1:0]              read_dest;
    logic [SOURCES-1:0][TAG_BITS-1:0] read_source_tag;
    logic [1:0]                       read_thread_q;
    logic [1:0]                       read_bank_q;
    logic [ROW_BITS-1:0]              read_row_q;
    logic                             read_flush_match_q;
    logic [PAYLOAD_BITS-1:0]          payload_q;
    logic [TAG_BITS-1:0]              dest_q;
    logic [TAG_BITS-1:0]              src1_q;
    logic [TAG_BITS-1:0]              src2_q;
    logic [1:0]                       thread_q;

    // read stage fields
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (pick_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_dest <= pick_dest[p];
      read_source_tag <= pick_source_tag[p];
      read_thread_q <= pick_thread[p];
      read_bank_q <= pick_bank[p];
      read_row_q <= pick_row[p];
      read_flush_match_q <= pick_flush_match[p];
    end

    assign read_thread[p] = read_thread_q;
    assign read_bank[p] = read_bank_q;
    assign read_row[p] = read_row_q;
    assign read_flush_match[p] = read_flush_match_q;

    // issue register, holding the last micro-op issued on the port
    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (read_valid[p] | reset),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      if (reset) begin
        payload_q <= '0;
        dest_q <= '0;
        src1_q <= '0;
        src2_q <= '0;
        thread_q <= '0;
      end else begin
        payload_q <= read_payload[p];
        dest_q <= read_dest;
        src1_q <= read_source_tag[0];
        src2_q <= read_source_tag[1];
        thread_q <= read_thread_q;
      end
    end

    assign issue_payload[p] = payload_q;
    assign issue_dest_tag[p] = dest_q;
    assign issue_src1_tag[p] = src1_q;
    assign issue_src2_tag[p] = src2_q;
    assign issue_thread[p] = thread_q;
  end

endmodule
