module iq_select
  import iq_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                                          clk,
  input  logic                                          reset,

  // entries
  input  logic [ENTRIES-1:0]                            sources_ready,
  input  logic [ENTRIES-1:0][1:0]                       port,
  input  logic [ENTRIES-1:0][1:0]                       result_class,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]              dest,
  input  logic [ENTRIES-1:0][SOURCES-1:0][TAG_BITS-1:0] source_tag,
  input  logic [ENTRIES-1:0][1:0]                       thread,
  input  logic [ENTRIES-1:0][1:0]                       bank,
  input  logic [ENTRIES-1:0][ROW_BITS-1:0]              row,
  input  logic [ENTRIES-1:0]                            flush_match,
  input  logic [ENTRIES-1:0]                            kill_on_cancel0,
  input  logic [ENTRIES-1:0]                            kill_on_cancel1,
  input  logic [ENTRIES-1:0]                            kill_on_both,

  // throttle and load buses
  input  logic [PORTS-1:0]                              allow,
  input  logic [LOAD_BUSES-1:0]                         load_wake_valid,
  input  logic [LOAD_BUSES-1:0][TAG_BITS-1:0]           load_wake_tag,
  input  logic [LOAD_BUSES-1:0]                         load_cancel,

  // age matrix
  output logic [PORTS-1:0][ENTRIES-1:0]                 request,
  input  logic [PORTS-1:0][ENTRIES-1:0]                 grant,

  output logic [PORTS-1:0][ENTRIES-1:0]                 grant_final,
  output logic [PORTS-1:0]                              kill,
  output logic [PORTS-1:0][TAG_BITS-1:0]                bus_tag,
  output logic [PORTS-1:0]                              bus_reserved_valid,
  output logic [PORTS-1:0]                              bus_pick_valid,
  output logic [LOAD_BUSES-1:0][15:0]                   load_high,
  output logic [LOAD_BUSES-1:0][15:0]                   load_low,

  // picks, to the payload read and the issue pipeline
  output logic [PORTS-1:0]                              pick_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]                pick_dest,
  output logic [PORTS-1:0][SOURCES-1:0][TAG_BITS-1:0]   pick_source_tag,
  output logic [PORTS-1:0][1:0]                         pick_thread,
  output logic [PORTS-1:0][1:0]                         pick_bank,
  output logic [PORTS-1:0][ROW_BITS-1:0]                pick_row,
  output logic [PORTS-1:0]                              pick_flush_match,
  output logic [PORTS-1:0]                              issued_valid_next
);

  logic [PORTS-1:0][1:0]      pick_class;
  logic [PORTS-1:0]           pick_kill_on_cancel0;
  logic [PORTS-1:0]           pick_kill_on_cancel1;
  logic [PORTS-1:0]           pick_kill_on_both;
  logic                       reserve_valid;
  logic [TAG_BITS-1:0]        reserve_tag;
  logic                       reserved;
  logic [TAG_BITS-1:0]        reserved_tag;
  logic                       single_blocked;

  // load tag predecode, beside the load pins
  always_comb begin
    for (int l = 0; l < LOAD_BUSES; l++) begin
      for (int n = 0; n < 16; n++) begin
        load_high[l][n] = load_wake_valid[l] && load_wake_tag[l][7:4] == 4'(n);
        load_low[l][n] = load_wake_tag[l][3:0] == 4'(n);
      end
    end
  end

  // requests
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        request[p][e] = sources_ready[e] && port[e] == 2'(p) && allow[p];
      end
    end
  end

  // The port 1 bus is reserved for a three-cycle pick of two cycles ago, and a
  // single-cycle micro-op that is the oldest port 1 requester then waits.
  always_comb begin
    grant_final = grant;
    for (int e = 0; e < ENTRIES; e++) begin
      single_blocked = reserved && result_class[e] == CLASS_SINGLE;
      grant_final[1][e] = grant[1][e] && !single_blocked;
    end
  end

  // fields of each pick
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pick_dest[p] = '0;
      pick_source_tag[p] = '0;
      pick_thread[p] = '0;
      pick_bank[p] = '0;
      pick_row[p] = '0;
      pick_class[p] = '0;
      pick_flush_match[p] = 1'b0;
      pick_kill_on_cancel0[p] = 1'b0;
      pick_kill_on_cancel1[p] = 1'b0;
      pick_kill_on_both[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        pick_dest[p] |= {TAG_BITS{grant[p][e]}} & dest[e];
        pick_source_tag[p] |= {SOURCES*TAG_BITS{grant[p][e]}} & source_tag[e];
        pick_thread[p] |= {2{grant[p][e]}} & thread[e];
        pick_bank[p] |= {2{grant[p][e]}} & bank[e];
        pick_row[p] |= {ROW_BITS{grant[p][e]}} & row[e];
        pick_class[p] |= {2{grant[p][e]}} & result_class[e];
        pick_flush_match[p] |= grant[p][e] & flush_match[e];
        pick_kill_on_cancel0[p] |= grant[p][e] & kill_on_cancel0[e];
        pick_kill_on_cancel1[p] |= grant[p][e] & kill_on_cancel1[e];
        pick_kill_on_both[p] |= grant[p][e] & kill_on_both[e];
      end
      pick_valid[p] = |grant_final[p];
    end
  end

  // load cancel, last gate before the registers
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      kill[p] = pick_valid[p] && ((pick_kill_on_cancel0[p] && load_cancel[0]) || (pick_kill_on_cancel1[p] && load_cancel[1]) || (pick_kill_on_both[p] && load_cancel[0] && load_cancel[1]));
    end
  end

  // port 1 bus reservation, two stages
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_valid <= 1'b0;
      reserved <= 1'b0;
    end else begin
      reserve_valid <= pick_valid[1] && pick_class[1] == CLASS_THREE && !kill[1];
      reserved <= reserve_valid;
    end
  end

  always_ff @(posedge clk) begin
    reserve_tag <= pick_dest[1];
    reserved_tag <= reserve_tag;
  end

  // issue buses
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bus_tag[p] = pick_dest[p];
      bus_reserved_valid[p] = 1'b0;
      bus_pick_valid[p] = pick_valid[p] && pick_class[p] == CLASS_SINGLE;
    end
    if (reserved) begin
      bus_tag[1] = reserved_tag;
      bus_reserved_valid[1] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      issued_valid_next[p] = bus_reserved_valid[p] || (bus_pick_valid[p] && !kill[p]);
    end
  end

endmodule
