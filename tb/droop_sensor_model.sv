`timescale 1ns/1ps

module droop_sensor (
  input  logic       clk,
  input  logic [5:0] threshold,
  output logic       alarm
);

  import droop_sensor_pkg::*;

  initial alarm = 1'b0;

  always @(posedge clk)
    alarm <= #0.25 force_alarm || (supply_level < threshold);

endmodule
