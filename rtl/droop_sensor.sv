module droop_sensor (
  input  logic       clk,
  input  logic [5:0] threshold,
  output logic       alarm
);
endmodule
