library (views_axes_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.63;
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01,0.08");
    index_2("0.5,10,40");
  }
  lu_table_template(slew_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,10,40");
  }
  lu_table_template(slew_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,5,10,40");
  }
  lu_table_template(data_out_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01,0.08");
    index_2("0.5,10,40");
  }
  lu_table_template(data_out_slew) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,10,40");
  }
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01,0.08");
    index_2("0.01,0.08");
  }
  cell ("views_axes") {
    area : 96.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.20;
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.80;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("0.031,0.0415",\
                 "0.0275,0.038");
        }
        fall_constraint(check_2x2) {
          values("0.035,0.0455",\
                 "0.0315,0.042");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.50;
      max_capacitance : 40;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(data_out_delay) {
          values("0.30655,0.336,0.429",\
                 "0.3419,0.378,0.492");
        }
        rise_transition(data_out_slew) {
          values("0.00965,0.041,0.140");
        }
        cell_fall(data_out_delay) {
          values("0.2953,0.320,0.398",\
                 "0.32365,0.355,0.454");
        }
        fall_transition(data_out_slew) {
          values("0.0085,0.037,0.127");
        }
      }
    }
    pin("valid") {
      direction : output;
      capacitance : 0.40;
      max_capacitance : 40;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("0.280,0.310,0.390",\
                 "0.290,0.320,0.400");
        }
        rise_transition(slew_3) {
          values("0.010,0.040,0.140");
        }
        cell_fall(delay_2x3) {
          values("0.270,0.300,0.380",\
                 "0.280,0.310,0.390");
        }
        fall_transition(slew_4) {
          values("0.0075,0.021,0.036,0.126");
        }
      }
    }
  }
}
