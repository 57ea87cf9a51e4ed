`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 64;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // clocks and scan
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // functional inputs held still
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [3:0] disp_valid = '0;
  logic [7:0] disp_thread = '0;
  logic [7:0] disp_port = '0;
  logic [31:0] disp_src1_tag = '0;
  logic [3:0] disp_src1_ready = '0;
  logic [31:0] disp_src2_tag = '0;
  logic [3:0] disp_src2_ready = '0;
  logic [31:0] disp_dest_tag = '0;
  logic [183:0] disp_payload = '0;
  logic [3:0] flush_valid = '0;
  logic [31:0] flush_rob = '0;
  logic [1:0] load_wake_valid = '0;
  logic [15:0] load_wake_tag = '0;
  logic [1:0] load_cancel = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;

  wire [11:0] credit_count;
  wire [3:0] issue_valid;
  wire [183:0] issue_payload;
  wire [31:0] issue_dest_tag;
  wire [31:0] issue_src1_tag;
  wire [31:0] issue_src2_tag;
  wire [7:0] issue_thread;
  wire [3:0] issued_tag_valid;
  wire [31:0] issued_tag;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  torun_iq dut (.*);

  // chain lengths and polarity from the netlist trace, a random stream into every chain
  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    int longest = 0;
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", k), invert[k]))
        $fatal(1, "no length or polarity given for chain %0d", k);
      if (length[k] > longest)
        longest = length[k];
    end

    // scan_in changes at the falling edge, scan_out is compared there too
    process::self().srandom(32'h5ca9);
    for (int k = 0; k < CHAINS; k++) begin
      stream[k].push_back($urandom_range(1));
      scan_in[k] = stream[k][0];
    end

    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && edges >= length[k] && edges < length[k] + PATTERN_BITS) begin
          compared[k]++;
          if (scan_out[k] !== (stream[k][edges - length[k]] ^ invert[k]))
            mismatches[k]++;
        end
        stream[k].push_back($urandom_range(1));
        scan_in[k] = stream[k][edges];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("chain %0d length - FAIL (no path from scan_in to scan_out)", k);
        failures++;
      end else if (mismatches[k] == 0 && compared[k] == PATTERN_BITS) begin
        $display("chain %0d length %0d PASS", k, length[k]);
      end else begin
        $display("chain %0d length %0d FAIL (%0d of %0d bits wrong)", k, length[k], mismatches[k], compared[k]);
        failures++;
      end
    end
    if (failures != 0)
      $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
