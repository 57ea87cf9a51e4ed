package iq_pkg;

  // widths and counts fixed by the interface
  localparam int THREADS = 4;
  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int ROWS = 32;
  localparam int LOAD_BUSES = 2;
  localparam int SOURCES = 2;
  localparam int TAG_BITS = 8;
  localparam int ROB_BITS = 8;
  localparam int PAYLOAD_BITS = 46;
  localparam int ROW_BITS = 5;
  localparam int EXPIRY = 16;

  // result classes that broadcast, payload bits [9:8]
  localparam logic [1:0] CLASS_SINGLE = 2'd0;
  localparam logic [1:0] CLASS_THREE = 2'd1;

endpackage
