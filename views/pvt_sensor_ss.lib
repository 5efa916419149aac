library (pvt_sensor_ss) {
  comment : "Interface view of the thermal and voltage sensor. Times in ns, capacitance in pF.";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.32;

  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.02");
  }

  type (sel_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (pvt_sensor) {
    area : 900;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 1000;

    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }

    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* the 1 mW power budget of the analog team's sheet, drawn from VDD_SNS */
    leakage_power () {
      value : 1000;
      related_pg_pin : VDD_SNS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }

    bus (sel) {
      bus_type : sel_bus;
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.400");
        }
        fall_constraint (scalar) {
          values ("0.400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.100");
        }
        fall_constraint (scalar) {
          values ("0.100");
        }
      }
    }

    pin (start) {
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.400");
        }
        fall_constraint (scalar) {
          values ("0.400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.100");
        }
        fall_constraint (scalar) {
          values ("0.100");
        }
      }
    }

    /* outputs are valid 1.5 ns after the clock, and the sheet gives no output hold, so they may change at the edge (0 ns).
       Liberty has no min and max delay in one arc, so each output carries two arcs under complementary conditions on start:
       the timer then takes 1.5 ns for setup and 0 ns for hold whatever start is. */
    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 0.02;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "start";
        sdf_cond : "start";
        timing_sense : non_unate;
        cell_rise (load_template) {
          values ("1.500, 1.500");
        }
        cell_fall (load_template) {
          values ("1.500, 1.500");
        }
        rise_transition (load_template) {
          values ("0.020, 0.120");
        }
        fall_transition (load_template) {
          values ("0.020, 0.120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!start";
        sdf_cond : "!start";
        timing_sense : non_unate;
        cell_rise (load_template) {
          values ("0.000, 0.000");
        }
        cell_fall (load_template) {
          values ("0.000, 0.000");
        }
        rise_transition (load_template) {
          values ("0.020, 0.120");
        }
        fall_transition (load_template) {
          values ("0.020, 0.120");
        }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 0.02;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "start";
        sdf_cond : "start";
        timing_sense : non_unate;
        cell_rise (load_template) {
          values ("1.500, 1.500");
        }
        cell_fall (load_template) {
          values ("1.500, 1.500");
        }
        rise_transition (load_template) {
          values ("0.020, 0.120");
        }
        fall_transition (load_template) {
          values ("0.020, 0.120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        when : "!start";
        sdf_cond : "!start";
        timing_sense : non_unate;
        cell_rise (load_template) {
          values ("0.000, 0.000");
        }
        cell_fall (load_template) {
          values ("0.000, 0.000");
        }
        rise_transition (load_template) {
          values ("0.020, 0.120");
        }
        fall_transition (load_template) {
          values ("0.020, 0.120");
        }
      }
    }
  }
}
