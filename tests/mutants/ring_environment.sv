module ring_environment #(
  parameter int RISE_SPACING = 4
) (
  input logic        ring_long_half,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        raise_wanted,
  input logic        raise_write,
  input logic [7:0]  raise_address,
  input logic [31:0] raise_data,
  input logic [27:0] quota,
  input logic        throttled,
  input logic [63:0] stalls,
  input logic [27:0] peak,
  input logic [27:0] occupancy
);

  // A step is half a core cycle. The ring half cycle is three or four steps,
  // which covers the 3.4 ratio of the specified rates at every phase.
  reg       clk = 1'b0;
  reg       ring_clk = 1'b0;
  reg [2:0] ring_steps = 3'd1;
  reg       past_ring_clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    past_ring_clk <= ring_clk;
    if (ring_steps == 3'd4 || ring_steps == 3'd3 && !ring_long_half) begin
      ring_clk <= !ring_clk;
      ring_steps <= 3'd1;
    end else begin
      ring_steps <= ring_steps + 3'd1;
    end
  end

  wire ring_rise = ring_clk && !past_ring_clk;

  // Both resets are applied at power-up. rst_n stays low for eight core
  // cycles or more, and ring_rst_n for four ring cycles or more.
  reg       past_rst_n = 1'b0;
  reg       past_ring_rst_n = 1'b0;
  reg [4:0] core_low_steps = 5'd0;
  reg [2:0] ring_low_edges = 3'd0;

  always @($global_clock) begin
    past_rst_n <= rst_n;
    past_ring_rst_n <= ring_rst_n;
    if (rst_n) core_low_steps <= 5'd0;
    else if (core_low_steps != 5'd16) core_low_steps <= core_low_steps + 5'd1;
    if (ring_rst_n) ring_low_edges <= 3'd0;
    else if (ring_rise && ring_low_edges != 3'd4) ring_low_edges <= ring_low_edges + 3'd1;
  end

  always @* begin
    if (rst_n && !past_rst_n) assume (core_low_steps == 5'd16);
    if (ring_rst_n && !past_ring_rst_n) assume (ring_low_edges == 3'd4);
  end

  wire core_reset;
  wire ring_reset;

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

  // Ring side of the handshake, by the rules that ring_node_check proves of
  // ring_node. The request rises only while free, out of reset and four ring
  // cycles or more after it last rose. It falls on the ring reset, the
  // acknowledge or the core reset, and holds its kind, address and data while
  // high. Which access is asked for, and when, is left free.
  wire acknowledge;
  wire acknowledge_sync;
  wire core_reset_sync;
  reg        request = 1'b0;
  reg        request_write = 1'b0;
  reg [7:0]  request_address = 8'd0;
  reg [31:0] request_data = 32'd0;
  reg [2:0]  rise_age = 3'd7;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_core_reset_sync_ring (
    .clk      (ring_clk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  wire free = !request && !acknowledge_sync && !core_reset_sync;
  wire rise = raise_wanted && free && !ring_reset && rise_age >= 3'(RISE_SPACING);
  wire acknowledge_seen = request && acknowledge_sync;

  always @(posedge ring_clk) begin
    if (rise) rise_age <= 3'd1;
    else if (rise_age != 3'd7) rise_age <= rise_age + 3'd1;
    if (ring_reset) request <= 1'b0;
    else if (rise) request <= 1'b1;
    else if (acknowledge_seen || core_reset_sync) request <= 1'b0;
    if (!request) begin
      request_write <= raise_write;
      request_address <= raise_address;
      request_data <= raise_data;
    end
  end

  // the register file and its mutant, on the same inputs
  wire [31:0] gold_read_data;
  wire [31:0] gate_read_data;
  wire        gate_acknowledge;
  wire [3:0]  gold_quota_write;
  wire [3:0]  gate_quota_write;
  wire [6:0]  gold_quota_write_value;
  wire [6:0]  gate_quota_write_value;
  wire [15:0] gold_interval;
  wire [15:0] gate_interval;
  wire        gold_interval_write;
  wire        gate_interval_write;
  wire [5:0]  gold_threshold;
  wire [5:0]  gate_threshold;
  wire        gold_quota_hold;
  wire        gate_quota_hold;

  miter u_miter (
    .in_clk                  (clk),
    .in_reset                (core_reset),
    .in_request              (request),
    .in_request_write        (request_write),
    .in_request_address      (request_address),
    .in_request_data         (request_data),
    .in_quota                (quota),
    .in_throttled            (throttled),
    .in_stalls               (stalls),
    .in_peak                 (peak),
    .in_occupancy            (occupancy),
    .gold_acknowledge        (acknowledge),
    .gate_acknowledge        (gate_acknowledge),
    .gold_read_data          (gold_read_data),
    .gate_read_data          (gate_read_data),
    .gold_quota_write        (gold_quota_write),
    .gate_quota_write        (gate_quota_write),
    .gold_quota_write_value  (gold_quota_write_value),
    .gate_quota_write_value  (gate_quota_write_value),
    .gold_interval           (gold_interval),
    .gate_interval           (gate_interval),
    .gold_interval_write     (gold_interval_write),
    .gate_interval_write     (gate_interval_write),
    .gold_threshold          (gold_threshold),
    .gate_threshold          (gate_threshold),
    .gold_quota_hold         (gold_quota_hold),
    .gate_quota_hold         (gate_quota_hold)
  );

  // Every output but the read data agrees in every step. The ring side takes
  // the read data only while it sees the acknowledge of a read, so the read
  // data has to agree only then.
  always @* begin
    assert (gate_acknowledge == acknowledge);
    assert (gate_quota_write == gold_quota_write);
    assert (gate_quota_write_value == gold_quota_write_value);
    assert (gate_interval == gold_interval);
    assert (gate_interval_write == gold_interval_write);
    assert (gate_threshold == gold_threshold);
    assert (gate_quota_hold == gold_quota_hold);
    if (acknowledge_seen && !request_write) assert (gate_read_data == gold_read_data);
  end

endmodule
