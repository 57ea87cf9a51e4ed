`timescale 1ns/1ps

package iq_tb_pkg;

  localparam int NEVER = 32'h3fff_ffff;

  // tags 0 to 15 are never renamed and are always ready
  localparam int READY_TAGS = 16;

  // payload fields owned by the testbench
  localparam int ID_LSB = 26;
  localparam int ID_BITS = 20;

  typedef struct packed {
    logic        valid;
    logic [1:0]  thread;
    logic [1:0]  port;
    logic [7:0]  src1;
    logic        ready1;
    logic [7:0]  src2;
    logic        ready2;
    logic [7:0]  dest;
    logic [45:0] payload;
  } lane_t;

  typedef struct packed {
    logic [3:0]   issue_valid;
    logic [183:0] issue_payload;
    logic [31:0]  issue_dest_tag;
    logic [31:0]  issue_src1_tag;
    logic [31:0]  issue_src2_tag;
    logic [7:0]   issue_thread;
    logic [3:0]   issued_tag_valid;
    logic [31:0]  issued_tag;
    logic [11:0]  credit_count;
  } outputs_t;

  function automatic int payload_id(logic [45:0] payload);
    return int'(payload[ID_LSB +: ID_BITS]);
  endfunction

  function automatic bit younger(logic [7:0] index, logic [7:0] flush_at);
    logic [7:0] distance;
    distance = index - flush_at;
    return distance >= 8'd1 && distance <= 8'd128;
  endfunction

  class iq_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int per_mille);
      return int'(next() % 1000) < per_mille;
    endfunction
  endclass

  class iq_uop;
    int          id;
    int          thread;
    int          port;
    int          result_class;
    logic [7:0]  dest;
    logic [7:0]  src1;
    logic [7:0]  src2;
    bit          ready1;
    bit          ready2;
    int          producer1;
    int          producer2;
    logic [7:0]  rob;
    logic [45:0] payload;
    int          dispatch_cycle;
    int          bank;
    int          lane;
    bit          dropped;
    bit          flushed;
    bit          lost;
    int          flush_cycle;
    int          issue_cycle;
    int          wake_cycle;
    int          complete_cycle;
    bit          retired;
    int          group;
    int          cancels [$];

    function new(int id);
      this.id = id;
      producer1 = -1;
      producer2 = -1;
      dropped = 0;
      flushed = 0;
      lost = 0;
      flush_cycle = NEVER;
      issue_cycle = NEVER;
      wake_cycle = NEVER;
      complete_cycle = NEVER;
      retired = 0;
      group = -1;
    endfunction
  endclass

  class iq_records;
    iq_uop uops [int];
    int    next_id;

    function new();
      next_id = 1;
    endfunction

    function iq_uop create();
      iq_uop u;
      u = new(next_id);
      uops[next_id] = u;
      next_id++;
      if (next_id >= (1 << ID_BITS))
        $fatal(1, "more micro-ops than the payload's identifier field holds");
      return u;
    endfunction

    function iq_uop find(int id);
      if (!uops.exists(id))
        return null;
      return uops[id];
    endfunction
  endclass

  // a micro-op that a test asks for; a source names another request, a dispatched
  // micro-op by its identifier, or else a ready tag
  class iq_request;
    int        group;
    int        thread;
    int        port;
    int        result_class;
    iq_request source1;
    iq_request source2;
    int        producer1;
    int        producer2;
    iq_uop     uop;

    function new(int group, int thread, int port, int result_class);
      this.group = group;
      this.thread = thread;
      this.port = port;
      this.result_class = result_class;
      source1 = null;
      source2 = null;
      producer1 = -1;
      producer2 = -1;
      uop = null;
    endfunction
  endclass

endpackage
