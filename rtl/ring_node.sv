module ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic [10:0][7:0] line_data;
  logic [10:0]      line_frame;
  logic [7:0]       outgoing;
  logic             acknowledge_sync;
  logic             core_reset_sync;
  logic             command_here;
  logic [2:0]       decode_age;
  logic             decode_write;
  logic [7:0]       decode_address;
  logic             readable;
  logic             read_first;
  logic             read_pending;
  logic             read_wanted;
  logic             write_wanted;
  logic             free;
  logic             raise;
  logic             acknowledge_seen;
  logic [3:0]       owner_age;
  logic [3:0]       owner_next;
  logic [3:0]       served_age;
  logic [3:0]       served_next;
  logic             acknowledged;
  logic             reply;
  logic [15:0]      read_value;
  logic [15:0]      write_data;
  logic             unused_read_data;

  // crossings from the core domain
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

  // input register and delay line
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      line_data <= '0;
      line_frame <= '0;
    end else begin
      line_data <= {line_data[9:0], ring_in_data};
      line_frame <= {line_frame[9:0], ring_in_frame};
      // data bytes of an acknowledged read
      if (reply) begin
        line_data[10] <= read_value[7:0];
        line_data[9] <= read_value[15:8];
        line_data[8] <= 8'd0;
        line_data[7] <= 8'd0;
      end
    end
  end

  // output register
  always_comb begin
    outgoing = line_data[10];
    if (line_frame[10]) begin
      outgoing[6] = line_data[10][6] | acknowledged;
      outgoing[5:0] = line_data[10][5:0] - 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= outgoing;
      ring_out_frame <= line_frame[10];
    end
  end

  // packet decode, cycles 1 to 6 after the command byte
  assign command_here = line_frame[0] && line_data[0][5:0] == 6'd0;

  always_ff @(posedge ring_clk) begin
    if (reset) decode_age <= 3'd0;
    else if (command_here) decode_age <= 3'd2;
    else if (decode_age == 3'd0 || decode_age == 3'd6) decode_age <= 3'd0;
    else decode_age <= decode_age + 3'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (command_here) decode_write <= line_data[0][7];
    if (decode_age == 3'd2) decode_address <= line_data[0];
  end

  // address map
  assign readable = line_data[0] <= 8'h06 || (line_data[0] >= 8'h08 && line_data[0] <= 8'h13);
  assign read_first = decode_age == 3'd2 && !decode_write && readable;
  assign read_wanted = read_first || read_pending;
  assign write_wanted = decode_age == 3'd6 && decode_write && decode_address <= 8'h06;

  // a busy handshake delays a read up to cycle 6 and drops a write
  assign free = !request && !acknowledge_sync && !core_reset_sync;
  assign raise = (read_wanted || write_wanted) && free;

  always_ff @(posedge ring_clk) begin
    if (reset) read_pending <= 1'b0;
    else read_pending <= read_wanted && !free && decode_age != 3'd6;
  end

  // four-phase request
  assign acknowledge_seen = request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (reset) request <= 1'b0;
    else if (raise) request <= 1'b1;
    else if (acknowledge_seen || core_reset_sync) request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (raise) begin
      request_write <= decode_write;
      request_address <= read_first ? line_data[0] : decode_address;
    end
    if (raise && decode_write) write_data <= {line_data[2], line_data[3]};
    if (acknowledge_seen && !request_write) read_value <= read_data[15:0];
  end

  // no register is wider than 16 bits, so the upper data bytes are not held
  assign request_data = {16'd0, write_data};
  assign unused_read_data = ^read_data[31:16];

  // The owner and served ages count ring cycles from the command byte of their
  // packet. Two records are kept because the next packet can raise its request
  // in cycle 10, before the command byte of the served packet leaves.
  assign owner_next = owner_age == 4'd0 || owner_age == 4'd11 ? 4'd0 : owner_age + 4'd1;
  assign served_next = served_age == 4'd0 || served_age == 4'd11 ? 4'd0 : served_age + 4'd1;

  always_ff @(posedge ring_clk) begin
    if (reset || core_reset_sync) begin
      owner_age <= 4'd0;
      served_age <= 4'd0;
    end else begin
      if (raise) owner_age <= {1'b0, decode_age} + 4'd1;
      else if (acknowledge_seen) owner_age <= 4'd0;
      else owner_age <= owner_next;
      if (acknowledge_seen) served_age <= owner_next;
      else served_age <= served_next;
    end
  end

  // acknowledge and read data of the packet in cycle 11
  assign acknowledged = !core_reset_sync && (served_age == 4'd11 || (acknowledge_seen && owner_age == 4'd11));

  always_ff @(posedge ring_clk) begin
    if (reset) reply <= 1'b0;
    else reply <= acknowledged && !line_data[10][7];
  end

endmodule
