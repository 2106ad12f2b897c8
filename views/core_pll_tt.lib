library (core_pll_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("1, 20");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 80");
    index_2 ("5, 80");
  }
  type (div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (core_pll) {
    area : 1008;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* The PLL's draw on VDDA (2.8 mW typical) is given to sign-off as the
       macro's power, which adds to the Liberty's own, so none is counted here. */
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (bypass_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (bypass) {
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
        timing () {
          related_pin : "ref_clk";
          timing_type : setup_rising;
          rise_constraint (check_2x2) {
            values ( "150.0, 150.0", "150.0, 150.0" );
          }
          fall_constraint (check_2x2) {
            values ( "150.0, 150.0", "150.0, 150.0" );
          }
        }
        timing () {
          related_pin : "ref_clk";
          timing_type : hold_rising;
          rise_constraint (check_2x2) {
            values ( "50.0, 50.0", "50.0, 50.0" );
          }
          fall_constraint (check_2x2) {
            values ( "50.0, 50.0", "50.0, 50.0" );
          }
        }
    }
    bus (div) {
      bus_type : div_bus;
      direction : input;
      capacitance : 0.8;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
        timing () {
          related_pin : "ref_clk";
          timing_type : setup_rising;
          rise_constraint (check_2x2) {
            values ( "150.0, 150.0", "150.0, 150.0" );
          }
          fall_constraint (check_2x2) {
            values ( "150.0, 150.0", "150.0, 150.0" );
          }
        }
        timing () {
          related_pin : "ref_clk";
          timing_type : hold_rising;
          rise_constraint (check_2x2) {
            values ( "50.0, 50.0", "50.0, 50.0" );
          }
          fall_constraint (check_2x2) {
            values ( "50.0, 50.0", "50.0, 50.0" );
          }
        }
    }
    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
        timing () {
          related_pin : "bypass_clk";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise (delay_2x2) {
            values ( \
            "56.0, 86.4", \
            "65.0, 95.4" \
          );
          }
          cell_fall (delay_2x2) {
            values ( \
            "53.0, 79.6", \
            "62.0, 88.6" \
          );
          }
          rise_transition (delay_2x2) {
            values ( \
            "17.0, 58.8", \
            "20.8, 62.6" \
          );
          }
          fall_transition (delay_2x2) {
            values ( \
            "15.0, 53.0", \
            "18.8, 56.8" \
          );
          }
        }
        timing () {
          related_pin : "bypass";
          timing_sense : non_unate;
          timing_type : combinational;
          cell_rise (delay_2x2) {
            values ( \
            "66.0, 96.4", \
            "75.0, 105.4" \
          );
          }
          cell_fall (delay_2x2) {
            values ( \
            "63.0, 89.6", \
            "72.0, 98.6" \
          );
          }
          rise_transition (delay_2x2) {
            values ( \
            "17.0, 58.8", \
            "20.8, 62.6" \
          );
          }
          fall_transition (delay_2x2) {
            values ( \
            "15.0, 53.0", \
            "18.8, 56.8" \
          );
          }
        }
    }
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
