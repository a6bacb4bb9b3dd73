library (droop_sensor_ff) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.77;
  nom_temperature : 0;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    voltage : 0.77;
    temperature : 0;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD_SNS, 0.77);
  voltage_map (VSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.320;
  default_fanout_load : 1;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.080");
    index_2 ("0.0005, 0.0050, 0.0200");
  }
  lu_table_template (sensor_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.005, 0.080");
    index_2 ("0.005, 0.080");
  }

  type (sensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 400;
    is_macro_cell : true;
    interface_timing : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      capacitance : 0.0009;
      max_transition : 0.320;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      capacitance : 0.0009;
      max_transition : 0.320;
    }

      pin (enable) {
        direction : input;
        related_power_pin : VDD_SNS;
        related_ground_pin : VSS;
        capacitance : 0.0006;
        max_transition : 0.320;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.090, 0.090", "0.090, 0.090");
          }
          fall_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.090, 0.090", "0.090, 0.090");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.025, 0.025", "0.025, 0.025");
          }
          fall_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.025, 0.025", "0.025, 0.025");
          }
        }
      }
    bus (trim) {
      bus_type : sensor_trim;
      pin (trim[5:0]) {
        direction : input;
        related_power_pin : VDD_SNS;
        related_ground_pin : VSS;
        capacitance : 0.0006;
        max_transition : 0.320;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.090, 0.090", "0.090, 0.090");
          }
          fall_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.090, 0.090", "0.090, 0.090");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.025, 0.025", "0.025, 0.025");
          }
          fall_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.025, 0.025", "0.025, 0.025");
          }
        }
      }
    }
      pin (read_strobe) {
        direction : input;
        related_power_pin : VDD_SNS;
        related_ground_pin : VSS;
        capacitance : 0.0006;
        max_transition : 0.320;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.090, 0.090", "0.090, 0.090");
          }
          fall_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.090, 0.090", "0.090, 0.090");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.025, 0.025", "0.025, 0.025");
          }
          fall_constraint (sensor_constraint) {
            index_1 ("0.005, 0.080");
            index_2 ("0.005, 0.080");
            values ("0.025, 0.025", "0.025, 0.025");
          }
        }
      }

    bus (code) {
      bus_type : sensor_code;
      direction : output;
      pin (code[11:0]) {
        direction : output;
        related_power_pin : VDD_SNS;
        related_ground_pin : VSS;
        max_capacitance : 0.030;
        timing () {
          related_pin : "ref_clk";
          timing_type : rising_edge;
          timing_sense : non_unate;
          cell_rise (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.094, 0.103, 0.135", "0.094, 0.103, 0.135");
          }
          cell_fall (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.094, 0.103, 0.135", "0.094, 0.103, 0.135");
          }
          rise_transition (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.012, 0.025, 0.066", "0.012, 0.025, 0.066");
          }
          fall_transition (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.012, 0.025, 0.066", "0.012, 0.025, 0.066");
          }
        }
      }
    }
    pin (code_toggle) {
      direction : output;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      max_capacitance : 0.030;
        timing () {
          related_pin : "ref_clk";
          timing_type : rising_edge;
          timing_sense : non_unate;
          cell_rise (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.094, 0.103, 0.135", "0.094, 0.103, 0.135");
          }
          cell_fall (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.094, 0.103, 0.135", "0.094, 0.103, 0.135");
          }
          rise_transition (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.012, 0.025, 0.066", "0.012, 0.025, 0.066");
          }
          fall_transition (sensor_delay) {
            index_1 ("0.005, 0.080");
            index_2 ("0.0005, 0.0050, 0.0200");
            values ("0.012, 0.025, 0.066", "0.012, 0.025, 0.066");
          }
        }
    }
  }
}
