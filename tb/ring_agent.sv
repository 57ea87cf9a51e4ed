`timescale 1ns/1ps

module ring_agent (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic [7:0]  ring_in_data,
  output logic        ring_in_frame,
  input  logic [7:0]  ring_out_data,
  input  logic        ring_out_frame,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] access_read_data
);

  localparam int LATENCY   = 12;
  localparam int FRAME_GAP = 7;
  localparam int SLOTS     = 8;
  localparam int DEPTH     = 32;

  int error_count = 0;
  int local_gap   = 8;

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  address;
    logic [7:0]  command;
  } packet_t;

  typedef struct {
    int      id;
    packet_t packet;
    bit      waited;
  } queued_t;

  function automatic bit allowed(logic write, logic [7:0] address);
    if (address <= 8'h06)
      return 1'b1;
    return !write && address >= 8'h08 && address <= 8'h13;
  endfunction

  // requests from the tasks
  queued_t     send_queue[$];
  int          next_id    = 0;
  int          sent_count = 0;
  bit          done[int];
  bit          done_ack[int];
  logic [31:0] done_data[int];

  // packets in flight, written on the ring side
  bit          slot_busy[SLOTS];
  bit          slot_waited[SLOTS];
  int          slot_id[SLOTS];
  packet_t     slot_packet[SLOTS];
  int          slot_start[SLOTS];
  bit          slot_seen[SLOTS];
  bit          slot_boundary[SLOTS];
  bit          slot_forwarded[SLOTS];
  bit          slot_ack[SLOTS];
  logic [31:0] slot_returned[SLOTS];
  int          in_flight = 0;

  // packets in flight, written on the core side
  int          performed_id[SLOTS];
  logic [31:0] read_value[SLOTS];

  // bytes sent, by ring cycle
  logic [7:0]  history_data[DEPTH];
  bit          history_frame[DEPTH];
  int          history_slot[DEPTH];
  int          history_index[DEPTH];
  bit          history_reset[DEPTH];

  // ring side of the node, as specified
  int          ring_cycle      = 0;
  bit [1:0]    ring_sync       = 2'b11;
  bit [1:0]    core_seen_sync  = 2'b00;
  bit [1:0]    ack_sync        = 2'b00;
  bit          request         = 1'b0;
  int          request_slot    = 0;
  int          request_id      = -1;
  bit          pending         = 1'b0;
  int          pending_slot;
  int          pending_from;
  int          pending_until;
  bit          checking        = 1'b0;
  bit          ring_reset_last = 1'b0;
  bit          core_seen_last  = 1'b0;
  int          core_moves_seen = 0;
  int          last_reset_move = -100;

  // core side of the node, as specified
  bit [1:0]    core_sync       = 2'b00;
  bit [1:0]    request_sync    = 2'b00;
  bit          acknowledge     = 1'b0;
  bit          armed           = 1'b0;
  int          core_moves      = 0;
  int          access_slot     = 0;

  // sender
  int          send_index      = 6;
  int          send_slot;
  int          last_frame      = -100;
  int          last_local      = -100;

  initial begin
    ring_in_data   = 8'h00;
    ring_in_frame  = 1'b0;
    access_valid   = 1'b0;
    access_write   = 1'b0;
    access_address = 8'h00;
    access_data    = 32'h0;
    for (int i = 0; i < DEPTH; i++) begin
      history_slot[i]  = -1;
      history_reset[i] = 1'b1;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_busy[i]    = 1'b0;
      slot_id[i]      = -1;
      performed_id[i] = -1;
    end
  end

  // tasks for the bench
  task automatic transfer(input packet_t packet, input bit waited, output bit acknowledged,
                          output logic [31:0] returned);
    int id = next_id++;
    send_queue.push_back('{id, packet, waited});
    if (!waited) begin
      while (sent_count <= id)
        @(posedge ring_clk);
      return;
    end
    while (!done.exists(id))
      @(posedge ring_clk);
    acknowledged = done_ack[id];
    returned     = done_data[id];
    done.delete(id);
    done_ack.delete(id);
    done_data.delete(id);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                output bit acknowledged);
    logic [31:0] returned;
    transfer('{data, address, 8'h80}, 1'b1, acknowledged, returned);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               output bit acknowledged);
    transfer('{$urandom, address, 8'h00}, 1'b1, acknowledged, data);
  endtask

  // returns once the packet is on the ring
  task automatic send_foreign(input logic [5:0] node, input bit write, input logic [7:0] address,
                              input logic [31:0] data);
    bit          acknowledged;
    logic [31:0] returned;
    transfer('{data, address, {write, 1'b0, node}}, 1'b0, acknowledged, returned);
  endtask

  task automatic wait_idle();
    do
      @(posedge ring_clk);
    while (send_queue.size() != 0 || send_index != 6 || in_flight != 0 || pending || request ||
           acknowledge || ack_sync != 2'b00);
  endtask

  // core side of the handshake
  // After a core reset the core side waits to see the request low, so that a request left high
  // across the reset is never carried out after its packet has left unacknowledged.
  always @(posedge clk) begin
    bit core_reset;
    bit perform;
    bit acknowledge_next;
    bit armed_next;

    core_reset = !core_sync[1];
    perform    = !core_reset && armed && request_sync[1] && !acknowledge;
    if (perform)
      performed_id[request_slot] = request_id;

    acknowledge_next = acknowledge;
    armed_next       = armed;
    if (core_reset) begin
      acknowledge_next = 1'b0;
      armed_next       = 1'b0;
    end else if (perform) begin
      acknowledge_next = 1'b1;
    end else if (!request_sync[1]) begin
      acknowledge_next = 1'b0;
      armed_next       = 1'b1;
    end

    // show the access due at the next edge
    access_valid <= 1'b0;
    if (core_sync[0] && armed_next && request_sync[0] && !acknowledge_next &&
        slot_id[request_slot] == request_id) begin
      access_valid   <= 1'b1;
      access_write   <= slot_packet[request_slot].command[7];
      access_address <= slot_packet[request_slot].address;
      access_data    <= slot_packet[request_slot].data;
      access_slot    = request_slot;
    end

    if (core_sync[1] != core_sync[0])
      core_moves++;
    acknowledge  <= acknowledge_next;
    armed        <= armed_next;
    core_sync    <= {core_sync[0], rst_n};
    request_sync <= {request_sync[0], request};
  end

  // the core model's value, mid-cycle to stay clear of its edge
  always @(negedge clk)
    if (access_valid && !access_write)
      read_value[access_slot] = access_read_data;

  // ring side
  always @(posedge ring_clk) begin
    bit ring_reset;
    bit core_seen;
    bit ack_seen;
    bit request_next;
    int now;
    int slot;

    ring_cycle++;
    now        = ring_cycle;
    ring_reset = !ring_sync[1];
    core_seen  = core_seen_sync[1];
    ack_seen   = ack_sync[1];
    history_reset[now % DEPTH] = ring_reset;

    // outputs are judged once the ring reset has acted
    if (ring_reset_last)
      checking = 1'b1;

    // reset boundaries
    if (ring_reset != ring_reset_last || core_seen != core_seen_last || core_moves != core_moves_seen)
      last_reset_move = now;
    ring_reset_last = ring_reset;
    core_seen_last  = core_seen;
    core_moves_seen = core_moves;

    // packet decode
    slot = history_slot[now % DEPTH];
    if (!ring_reset && history_frame[now % DEPTH] && slot >= 0 &&
        slot_packet[slot].command[5:0] == 6'd0 &&
        allowed(slot_packet[slot].command[7], slot_packet[slot].address)) begin
      pending       = 1'b1;
      pending_slot  = slot;
      pending_from  = now + (slot_packet[slot].command[7] ? 6 : 2);
      pending_until = now + 6;
    end

    // a core reset, once seen, also drops an acknowledge not yet sent
    if (core_seen)
      for (int i = 0; i < SLOTS; i++)
        if (now <= slot_start[i] + 11)
          slot_seen[i] = 1'b0;

    // request, held back up to ring cycle 6 while the handshake is busy or the core reset is seen
    request_next = request;
    if (ring_reset) begin
      request_next = 1'b0;
      pending      = 1'b0;
    end else if (request && (core_seen || ack_seen)) begin
      request_next = 1'b0;
      if (!core_seen && slot_id[request_slot] == request_id &&
          now <= slot_start[request_slot] + 11)
        slot_seen[request_slot] = 1'b1;
    end else if (!request && !ack_seen && pending && now >= pending_from && !core_seen) begin
      request_next = 1'b1;
      request_slot = pending_slot;
      request_id   = slot_id[pending_slot];
      pending      = 1'b0;
    end
    if (pending && now >= pending_until)
      pending = 1'b0;

    check_output(now);
    transmit(now + 1);

    // packets that have come back out
    for (int i = 0; i < SLOTS; i++)
      if (slot_busy[i] && now == slot_start[i] + LATENCY + 5) begin
        if (slot_waited[i]) begin
          done_ack[slot_id[i]]  = slot_ack[i];
          done_data[slot_id[i]] = slot_returned[i];
          done[slot_id[i]]      = 1'b1;
        end
        slot_busy[i] = 1'b0;
        in_flight--;
      end

    ring_sync      = {ring_sync[0], ring_rst_n};
    core_seen_sync = {core_seen_sync[0], !core_sync[1]};
    ack_sync       = {ack_sync[0], acknowledge};
    request       <= request_next;
  end

  // expected ring output
  task automatic check_output(int now);
    int          source = now - LATENCY;
    int          position;
    int          slot;
    int          index;
    bit          lost = 1'b0;
    bit          local_access;
    bit          acked;
    bit          skip = 1'b0;
    logic [7:0]  expected_data = 8'h00;
    logic        expected_frame = 1'b0;
    packet_t     packet;

    if (source < 0)
      return;
    position = source % DEPTH;
    slot     = history_slot[position];
    index    = history_index[position];
    for (int cycle = source; cycle < now; cycle++)
      lost |= history_reset[cycle % DEPTH];

    if (!lost) begin
      expected_data  = history_data[position];
      expected_frame = history_frame[position];
    end
    if (slot >= 0) begin
      packet       = slot_packet[slot];
      local_access = packet.command[5:0] == 6'd0 && allowed(packet.command[7], packet.address);
    end

    // command byte
    if (!lost && slot >= 0 && index == 0) begin
      expected_data[5:0]   = expected_data[5:0] - 6'd1;
      slot_forwarded[slot] = 1'b1;
      // an access that meets a reset change may go either way, so only the agreement of the
      // acknowledge and the read data is checked then
      slot_boundary[slot]  = local_access && last_reset_move >= source - 1;
      if (!slot_boundary[slot])
        expected_data[6] = expected_data[6] | slot_seen[slot];
      else begin
        if (ring_out_data[6] === 1'b1)
          expected_data[6] = 1'b1;
        if ((ring_out_data[6] === 1'b1) != slot_seen[slot])
          $display("ring agent: ring cycle %0d: %s of 0x%02h at a reset boundary came back with acknowledge %b, the core model was %sshown it",
                   now, packet.command[7] ? "write" : "read", packet.address, ring_out_data[6],
                   performed_id[slot] == slot_id[slot] ? "" : "not ");
      end
    end

    // read data
    if (!lost && slot >= 0 && index >= 2 && local_access && !packet.command[7] &&
        slot_forwarded[slot]) begin
      acked = slot_boundary[slot] ? slot_ack[slot] : slot_seen[slot];
      if (acked && performed_id[slot] == slot_id[slot])
        expected_data = read_value[slot][8*(index-2) +: 8];
      else if (acked)
        skip = 1'b1;
    end

    // what the design returned
    if (slot >= 0 && index == 0)
      slot_ack[slot] = ring_out_data[6] === 1'b1;
    if (slot >= 0 && index >= 2)
      slot_returned[slot][8*(index-2) +: 8] = ring_out_data;

    if (checking && !skip && (ring_out_frame !== expected_frame || ring_out_data !== expected_data)) begin
      // the first cycle in reset may still show the forwarded byte or already 0
      if (history_reset[now % DEPTH] && !history_reset[(now - 1) % DEPTH] &&
          ring_out_frame === 1'b0 && ring_out_data === 8'h00)
        return;
      error_count++;
      if (slot >= 0)
        $error("ring cycle %0d: ring_out frame %b data 0x%02h, expected %b 0x%02h (byte %0d of the packet sent in ring cycle %0d)",
               now, ring_out_frame, ring_out_data, expected_frame, expected_data, index, slot_start[slot]);
      else
        $error("ring cycle %0d: ring_out frame %b data 0x%02h, expected %b 0x%02h (filler sent in ring cycle %0d)",
               now, ring_out_frame, ring_out_data, expected_frame, expected_data, source);
    end
  endtask

  // byte for the next ring cycle
  task automatic transmit(int next);
    int         position = next % DEPTH;
    logic [7:0] data;
    bit         frame = 1'b0;

    if (send_index == 6 && send_queue.size() != 0 && next - last_frame >= FRAME_GAP &&
        (send_queue[0].packet.command[5:0] != 6'd0 || next - last_local >= local_gap)) begin
      send_slot = -1;
      for (int i = SLOTS - 1; i >= 0; i--)
        if (!slot_busy[i])
          send_slot = i;
      if (send_slot >= 0) begin
        slot_busy[send_slot]      = 1'b1;
        slot_waited[send_slot]    = send_queue[0].waited;
        slot_id[send_slot]        = send_queue[0].id;
        slot_packet[send_slot]    = send_queue[0].packet;
        slot_start[send_slot]     = next;
        slot_seen[send_slot]      = 1'b0;
        slot_boundary[send_slot]  = 1'b0;
        slot_forwarded[send_slot] = 1'b0;
        slot_ack[send_slot]       = 1'b0;
        slot_returned[send_slot]  = 32'h0;
        void'(send_queue.pop_front());
        in_flight++;
        send_index   = 0;
        last_frame = next;
        if (slot_packet[send_slot].command[5:0] == 6'd0)
          last_local = next;
      end
    end

    if (send_index < 6) begin
      data  = slot_packet[send_slot][8*send_index +: 8];
      frame = send_index == 0;
      history_slot[position]  = send_slot;
      history_index[position] = send_index;
      send_index++;
      if (send_index == 6)
        sent_count++;
    end else begin
      data = 8'($urandom);
      history_slot[position] = -1;
    end
    history_data[position]  = data;
    history_frame[position] = frame;
    ring_in_data  <= data;
    ring_in_frame <= frame;
  endtask

endmodule
