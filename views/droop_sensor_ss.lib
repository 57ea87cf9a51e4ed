library (droop_sensor_SS_nldm) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  type (threshold_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  cell (droop_sensor) {
    area : 80.919;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      related_ground_pin : VSS;
      related_power_pin : VDD;
      max_transition : 320;
      capacitance : 0.45;
      rise_capacitance : 0.45;
      fall_capacitance : 0.45;
    }
    /* threshold setup 40 ps and hold 25 ps, above a kit flop's at this corner */
    bus (threshold) {
      bus_type : threshold_6;
      direction : input;
      related_ground_pin : VSS;
      related_power_pin : VDD;
      max_transition : 320;
      capacitance : 0.52;
      rise_capacitance : 0.52;
      fall_capacitance : 0.52;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("25");
        }
        fall_constraint (scalar) {
          values ("25");
        }
      }
    }
    pin (alarm) {
      direction : output;
      related_ground_pin : VSS;
      related_power_pin : VDD;
      /* the flat 50 ps slew holds up to this load */
      max_capacitance : 11.52;
      timing () {
        related_pin : "clk";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("250");
        }
        cell_fall (scalar) {
          values ("250");
        }
        rise_transition (scalar) {
          values ("50");
        }
        fall_transition (scalar) {
          values ("50");
        }
      }
    }
  }
}
