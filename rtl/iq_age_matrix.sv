module iq_age_matrix
  import iq_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [ENTRIES-1:0]              write,
  input  logic [PORTS-1:0][ENTRIES-1:0]   request,
  output logic [PORTS-1:0][ENTRIES-1:0]   grant
);

  // older[i][j] is set when entry j is older than entry i
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] later_write;

  // writes to entries above each row
  always_comb begin
    later_write[ENTRIES-1] = 1'b0;
    for (int r = ENTRIES - 2; r >= 0; r--) begin
      later_write[r] = later_write[r+1] | write[r+1];
    end
  end

  // One bit per pair, kept in the row of the lower entry: set when the lower
  // entry is older. Lanes of one cycle take entries in increasing order, so of
  // two entries written together the lower one is older.
  for (genvar r = 0; r < ENTRIES - 1; r++) begin : g_row
    logic              row_clk;
    logic [ENTRIES-1:r+1] lower_older;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write[r] | later_write[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int c = r + 1; c < ENTRIES; c++) begin
        lower_older[c] <= write[c] | (!write[r] & lower_older[c]);
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_older
    for (genvar j = 0; j < ENTRIES; j++) begin : g_pair
      if (j < i) begin : g_below
        assign older[i][j] = g_row[j].lower_older[i];
      end else if (j > i) begin : g_above
        assign older[i][j] = !g_row[i].lower_older[j];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // oldest request of each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        grant[p][i] = request[p][i] && (request[p] & older[i]) == '0;
      end
    end
  end

endmodule
