module iq_payload
  import iq_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  // write, one lane per bank and one copy per write
  input  logic [BANKS-1:0][PORTS-1:0]         copy_write,
  input  logic [BANKS-1:0][ROW_BITS-1:0]      bank_row,
  input  logic [BANKS-1:0][PAYLOAD_BITS-1:0]  bank_data,

  // read address in the select cycle, bank select in the read cycle
  input  logic [PORTS-1:0]                    pick_valid,
  input  logic [PORTS-1:0][1:0]               pick_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]      pick_row,
  input  logic [PORTS-1:0][1:0]               read_bank,
  output logic [PORTS-1:0][PAYLOAD_BITS-1:0]  read_payload
);

  logic [BANKS-1:0][PORTS-1:0][PAYLOAD_BITS-1:0] copy_data;

  // copy (b, p) is written by bank b and read by port p
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      payload_ram u_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (pick_valid[p] && pick_bank[p] == 2'(b)),
        .read_address  (pick_row[p]),
        .read_data     (copy_data[b][p]),
        .write_enable  (copy_write[b][p]),
        .write_address (bank_row[b]),
        .write_data    (bank_data[b])
      );
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_payload[p] = copy_data[read_bank[p]][p];
    end
  end

endmodule
