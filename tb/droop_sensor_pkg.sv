`timescale 1ns/1ps

package droop_sensor_pkg;

  // supply in threshold steps, 63 is nominal
  logic [5:0] supply_level = 6'd63;
  logic       force_alarm  = 1'b0;

endpackage
