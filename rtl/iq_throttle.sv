module iq_throttle
  import iq_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             alarm,
  output logic [PORTS-1:0] allow,
  output logic             throttled
);

  logic upper_pair;

  // the sensor is on clk, so one register is enough
  always_ff @(posedge clk) begin
    if (reset) begin
      throttled <= 1'b0;
      upper_pair <= 1'b0;
    end else begin
      throttled <= alarm;
      upper_pair <= throttled && !upper_pair;
    end
  end

  always_comb begin
    if (!throttled) allow = 4'b1111;
    else if (upper_pair) allow = 4'b1100;
    else allow = 4'b0011;
  end

endmodule
