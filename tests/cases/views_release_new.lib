library (views_case_slow) {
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
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01,0.08");
    index_2("0.01,0.08");
  }
  lu_table_template(pulse_2) {
    variable_1 : related_pin_transition;
    index_1("0.01,0.08");
  }
  type ("count") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 0;
    bit_to : 1;
  }
  cell ("views_case") {
    area : 120.5;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.20;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(pulse_2) {
          values("0.110,0.112");
        }
        fall_constraint(pulse_2) {
          values("0.095,0.097");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("0.8900");
        }
        fall_constraint(scalar) {
          values("0.8900");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.80;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("0.030,0.041",\
                 "0.025,0.036");
        }
        fall_constraint(check_2x2) {
          values("0.034,0.045",\
                 "0.029,0.040");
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
        sdf_cond : "1'b1";
        cell_rise(delay_2x3) {
          values("0.300,0.330,0.410",\
                 "0.310,0.340,0.420");
        }
        rise_transition(slew_3) {
          values("0.010,0.040,0.140");
        }
        cell_fall(delay_2x3) {
          values("0.290,0.320,0.400",\
                 "0.300,0.330,0.410");
        }
        fall_transition(slew_3) {
          values("0.009,0.036,0.130");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("0.380,0.410,0.490",\
                 "0.390,0.420,0.500");
        }
        rise_transition(slew_3) {
          values("0.0154,0.0574,0.1974");
        }
        cell_fall(delay_2x3) {
          values("0.310,0.340,0.420",\
                 "0.320,0.350,0.430");
        }
        fall_transition(slew_3) {
          values("0.010,0.037,0.131");
        }
      }
    }
    bus("count") {
      bus_type : count;
      direction : output;
      pin("count[0]") {
        direction : output;
        capacitance : 0.40;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x3) {
            values("0.300,0.330,0.410",\
                   "0.310,0.340,0.420");
          }
          cell_fall(delay_2x3) {
            values("0.290,0.320,0.400",\
                   "0.300,0.330,0.410");
          }
        }
      }
      pin("count[1]") {
        direction : output;
        capacitance : 0.40;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x3) {
            values("0.280,0.310,0.390",\
                   "0.290,0.320,0.400");
          }
          cell_fall(delay_2x3) {
            values("0.270,0.300,0.380",\
                   "0.280,0.310,0.390");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x3) {
            values("0.300,0.330,0.410",\
                   "0.310,0.340,0.420");
          }
          cell_fall(delay_2x3) {
            values("0.290,0.320,0.400",\
                   "0.300,0.330,0.410");
          }
        }
      }
    }
  }
}
