`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_WATCH_CYCLES = 48;
  localparam int RING_WATCH_CYCLES = 16;

  // outputs are at their reset values from the cycle after the first edge of the internal
  // reset, which follows its pin by two edges
  localparam int RESET_LATENCY = 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // idle inputs
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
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
  wire [8:0] scan_out;

  torun_iq dut (.*);

  // output groups
  typedef enum int {
    CREDIT_COUNT, ISSUE_VALID, ISSUE_PAYLOAD, ISSUE_DEST_TAG, ISSUE_SRC1_TAG, ISSUE_SRC2_TAG,
    ISSUE_THREAD, ISSUED_TAG_VALID, ISSUED_TAG, RING_OUT_FRAME, RING_OUT_DATA, GROUPS
  } group_t;

  function automatic logic [255:0] value_of(group_t group);
    case (group)
      CREDIT_COUNT:     return 256'(credit_count);
      ISSUE_VALID:      return 256'(issue_valid);
      ISSUE_PAYLOAD:    return 256'(issue_payload);
      ISSUE_DEST_TAG:   return 256'(issue_dest_tag);
      ISSUE_SRC1_TAG:   return 256'(issue_src1_tag);
      ISSUE_SRC2_TAG:   return 256'(issue_src2_tag);
      ISSUE_THREAD:     return 256'(issue_thread);
      ISSUED_TAG_VALID: return 256'(issued_tag_valid);
      ISSUED_TAG:       return 256'(issued_tag);
      RING_OUT_FRAME:   return 256'(ring_out_frame);
      default:          return 256'(ring_out_data);
    endcase
  endfunction

  function automatic string name_of(group_t group);
    string name = group.name();
    return name.tolower();
  endfunction

  int failures = 0;
  int unknown [GROUPS];
  int nonzero [GROUPS];

  function automatic void clear_counts();
    for (int group = 0; group < GROUPS; group++) begin
      unknown[group] = 0;
      nonzero[group] = 0;
    end
  endfunction

  // samples in reset must be zero, samples after it known
  function automatic void sample(group_t first, group_t last, bit in_reset);
    for (int group = first; group <= last; group++) begin
      logic [255:0] value = value_of(group_t'(group));
      if ($isunknown(value))
        unknown[group]++;
      else if (in_reset && value != '0)
        nonzero[group]++;
    end
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic void report(string phase, group_t first, group_t last);
    for (int group = first; group <= last; group++) begin
      bit good = unknown[group] == 0 && nonzero[group] == 0;
      $display("%s %s %s (%0d samples with X or Z, %0d not zero in reset)", padded(phase, 10),
               padded(name_of(group_t'(group)), 16), good ? "PASS" : "FAIL", unknown[group], nonzero[group]);
      if (!good)
        failures++;
    end
  endfunction

  task automatic core_reset();
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > RESET_LATENCY)
        sample(CREDIT_COUNT, ISSUED_TAG, 1'b1);
    end
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    for (int cycle = 1; cycle <= RING_RESET_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if (cycle > RESET_LATENCY)
        sample(RING_OUT_FRAME, RING_OUT_DATA, 1'b1);
    end
    ring_rst_n = 1'b1;
  endtask

  // every output of both domains after the reset
  task automatic watch();
    fork
      repeat (CORE_WATCH_CYCLES) begin
        @(negedge clk);
        sample(CREDIT_COUNT, ISSUED_TAG, 1'b0);
      end
      repeat (RING_WATCH_CYCLES) begin
        @(negedge ring_clk);
        sample(RING_OUT_FRAME, RING_OUT_DATA, 1'b0);
      end
    join
  endtask

  // First credits show in the second cycle after the pin is released: the internal reset
  // follows the pin by two edges, and credits are granted in the first cycle out of reset.
  task automatic first_credits();
    bit good = 1'b1;
    for (int cycle = 1; cycle <= 3; cycle++) begin
      @(negedge clk);
      if (cycle < 3 ? credit_count !== '0 : (credit_count === '0 || $isunknown(credit_count))) begin
        $display("first cycle credit_count is %h in cycle %0d after the core reset", credit_count, cycle);
        good = 1'b0;
      end
    end
    $display("first cycle credit_count %s", good ? "PASS" : "FAIL");
    if (!good)
      failures++;
  endtask

  // The byte at the ring pins in the last cycle of the ring reset is discarded, and the one in
  // the first cycle out of it leaves twelve ring cycles later.
  localparam logic [7:0] DISCARDED_BYTE = 8'h5A;
  localparam logic [7:0] FIRST_BYTE = 8'hA5;

  task automatic first_ring_byte();
    logic [8:0] discarded;
    logic [8:0] first;
    bit good;
    @(negedge ring_clk);
    ring_in_data = DISCARDED_BYTE;
    @(negedge ring_clk);
    ring_in_data = FIRST_BYTE;
    @(negedge ring_clk);
    ring_in_data = '0;
    repeat (10) @(negedge ring_clk);
    discarded = {ring_out_frame, ring_out_data};
    @(negedge ring_clk);
    first = {ring_out_frame, ring_out_data};
    good = discarded === 9'h000 && first === {1'b0, FIRST_BYTE};
    $display("first cycle ring_out_data %s (%h where the discarded byte would leave, then %h)", good ? "PASS" : "FAIL",
             discarded, first);
    if (!good)
      failures++;
  endtask

  initial begin
    // both resets from an all-X start, as at power-up
    clear_counts();
    fork
      core_reset();
      ring_reset();
    join
    watch();
    report("power-up", CREDIT_COUNT, RING_OUT_DATA);

    clear_counts();
    core_reset();
    fork
      watch();
      first_credits();
    join
    report("core reset", CREDIT_COUNT, RING_OUT_DATA);

    clear_counts();
    ring_reset();
    fork
      watch();
      first_ring_byte();
    join
    report("ring reset", CREDIT_COUNT, RING_OUT_DATA);

    if (failures != 0)
      $fatal(1, "%0d output groups unknown or not zero", failures);
    $finish;
  end

endmodule
