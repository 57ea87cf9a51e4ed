module payload_read_check
  import iq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,
  input  logic [BANKS-1:0][PORTS-1:0]                 copy_write,
  input  logic [BANKS-1:0][ROW_BITS-1:0]              bank_row,
  input  logic [BANKS-1:0][PAYLOAD_BITS-1:0]          bank_data,
  input  logic [PORTS-1:0]                            pick_valid,
  input  logic [PORTS-1:0][1:0]                       pick_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]              pick_row,
  input  logic [PORTS-1:0]                            kill,
  input  logic [PORTS-1:0][TAG_BITS-1:0]              pick_dest,
  input  logic [PORTS-1:0][SOURCES-1:0][TAG_BITS-1:0] pick_source_tag,
  input  logic [PORTS-1:0][1:0]                       pick_thread,
  input  logic [PORTS-1:0]                            pick_flush_match,
  input  logic [PORTS-1:0]                            issued_valid_next,
  input  logic [PORTS-1:0][TAG_BITS-1:0]              bus_tag,
  output logic [PORTS-1:0]                            read_valid,
  output logic [PORTS-1:0][1:0]                       read_thread,
  output logic [PORTS-1:0][1:0]                       read_bank,
  output logic [PORTS-1:0][ROW_BITS-1:0]              read_row,
  output logic [PORTS-1:0]                            read_flush_match,
  output logic [PORTS-1:0]                            issue_valid,
  output logic [PORTS-1:0][PAYLOAD_BITS-1:0]          issue_payload,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issue_dest_tag,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issue_src1_tag,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issue_src2_tag,
  output logic [PORTS-1:0][1:0]                       issue_thread,
  output logic [PORTS-1:0]                            issued_tag_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]              issued_tag
);

  logic [PORTS-1:0][PAYLOAD_BITS-1:0] read_payload;

  iq_payload u_payload (.*);

  iq_issue u_issue (.*);

endmodule
