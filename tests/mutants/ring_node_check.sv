module ring_node_check #(
  parameter int PACKET_SPACING = 8
) (
  input logic        ring_clk,
  input logic        reset,
  input logic        core_reset,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame,
  input logic        acknowledge,
  input logic [31:0] read_data
);

  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  wire        request;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] request_data;

  ring_node u_ring_node (.*);

  // the node's view of the core side, through synchronizers of its own kind
  wire acknowledge_sync;
  wire core_reset_sync;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  // Frames are at least six ring cycles apart, and packets to this node at
  // least eight, as the specification requires of the ring.
  reg [3:0] frame_age = 4'd15;
  reg [3:0] packet_age = 4'd15;

  always @(posedge ring_clk) begin
    if (ring_in_frame) frame_age <= 4'd1;
    else if (frame_age != 4'd15) frame_age <= frame_age + 4'd1;
    if (ring_in_frame && ring_in_data[5:0] == 6'd0) packet_age <= 4'd1;
    else if (packet_age != 4'd15) packet_age <= packet_age + 4'd1;
  end

  always @* begin
    if (ring_in_frame) assume (frame_age >= 4'd6);
    if (ring_in_frame && ring_in_data[5:0] == 6'd0) assume (packet_age >= 4'(PACKET_SPACING));
  end

  // the last cycle, and the cycles since the request last rose
  reg        checking = 1'b0;
  reg        past_reset;
  reg        past_request;
  reg        past_free;
  reg        past_withdraw;
  reg        past_request_write;
  reg [7:0]  past_request_address;
  reg [31:0] past_request_data;
  reg [2:0]  rise_age = 3'd7;

  wire rise = checking && !past_request && request;

  always @(posedge ring_clk) begin
    checking <= 1'b1;
    past_reset <= reset;
    past_request <= request;
    past_free <= !request && !acknowledge_sync && !core_reset_sync;
    past_withdraw <= request && acknowledge_sync || core_reset_sync;
    past_request_write <= request_write;
    past_request_address <= request_address;
    past_request_data <= request_data;
    if (rise) rise_age <= 3'd1;
    else if (rise_age != 3'd7) rise_age <= rise_age + 3'd1;
  end

  // The requester of ring_environment is built on these rules. The request
  // rises only while free, out of reset and four cycles or more after it last
  // rose. It falls on the ring reset, the acknowledge or the core reset and on
  // nothing else, and holds its kind, address and data while high.
  always @* begin
    if (checking) begin
      if (past_reset) assert (!request);
      if (!past_reset && past_request) assert (request == !past_withdraw);
      if (rise) assert (past_free && !past_reset && rise_age >= 3'd4);
      if (past_request) assert (request_write == past_request_write);
      if (past_request) assert (request_address == past_request_address);
      if (past_request) assert (request_data == past_request_data);
    end
  end

endmodule
