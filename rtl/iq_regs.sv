module iq_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [3:0]  quota_write,
  output logic [6:0]  quota_write_value,
  input  logic [27:0] quota,
  output logic [15:0] interval,
  output logic        interval_write,
  output logic [5:0]  threshold,
  input  logic        throttled,
  input  logic [63:0] stalls,
  input  logic [27:0] peak,
  input  logic [27:0] occupancy
);

  logic        request_sync;
  logic        accepting;
  logic        perform;
  logic        write_access;
  logic        read_access;
  logic        threshold_write;
  logic        throttle_write;
  logic [15:0] throttle_cycles;
  logic [15:0] control_value;
  logic [15:0] register_value;
  logic [15:0] read_value;
  logic        unused_data;

  // handshake
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request still high when the core leaves reset is not performed, because
  // the ring side withdraws it unacknowledged once it sees the reset.
  always_ff @(posedge clk) begin
    if (reset) accepting <= 1'b0;
    else if (!request_sync) accepting <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) acknowledge <= 1'b0;
    else acknowledge <= request_sync && accepting;
  end

  assign perform = request_sync && !acknowledge && accepting;
  assign write_access = perform && request_write;
  assign read_access = perform && !request_write;

  // write decode
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      quota_write[t] = write_access && request_address == 8'(t);
    end
  end

  assign quota_write_value = request_data[6:0];
  assign interval_write = write_access && request_address == 8'h04;
  assign threshold_write = write_access && request_address == 8'h05;
  assign throttle_write = write_access && request_address == 8'h06;

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      interval <= 16'd512;
      threshold <= 6'h20;
    end else begin
      if (interval_write) interval <= request_data[15:0];
      if (threshold_write) threshold <= request_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) throttle_cycles <= 16'd0;
    else if (throttle_write) throttle_cycles <= request_data[15:0];
    else if (throttled && throttle_cycles != 16'hffff) throttle_cycles <= throttle_cycles + 16'd1;
  end

  // read mux over the mapped addresses
  always_comb begin
    case (request_address[1:0])
      2'd0: control_value = interval;
      2'd1: control_value = {10'd0, threshold};
      default: control_value = throttle_cycles;
    endcase
  end

  always_comb begin
    case (request_address[7:2])
      6'h00: register_value = {9'd0, quota[7*request_address[1:0] +: 7]};
      6'h01: register_value = control_value;
      6'h02: register_value = stalls[16*request_address[1:0] +: 16];
      6'h03: register_value = {9'd0, peak[7*request_address[1:0] +: 7]};
      default: register_value = {9'd0, occupancy[7*request_address[1:0] +: 7]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_access) read_value <= register_value;
  end

  // no register is wider than 16 bits, and writes keep the low bits
  assign read_data = {16'd0, read_value};
  assign unused_data = ^request_data[31:16];

endmodule
