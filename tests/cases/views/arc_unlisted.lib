library (channelizer_slow) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,9");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("channelizer") {
    area : 57147.1;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.37;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("474.08");
        }
        cell_fall(scalar) {
          values("501.99");
        }
      }
    }
    pin("in_valid") {
      direction : input;
      capacitance : 1.05;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("5.0,3.0", \
                 "6.0,4.0");
        }
        fall_constraint(constraint_2x2) {
          values("-3.0,-5.0", \
                 "-2.0,-4.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("20.0,24.0", \
                 "22.0,26.0");
        }
        fall_constraint(constraint_2x2) {
          values("25.0,29.0", \
                 "27.0,31.0");
        }
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      pin("in_data[0]") {
        direction : input;
        capacitance : 1.05;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("292.7,290.7", \
                   "293.7,291.7");
          }
          fall_constraint(constraint_2x2) {
            values("299.3,297.3", \
                   "300.3,298.3");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("-150.0,-146.0", \
                   "-151.0,-147.0");
          }
          fall_constraint(constraint_2x2) {
            values("-135.5,-131.5", \
                   "-136.5,-132.5");
          }
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("205.0,209.0", \
                 "207.0,211.0");
        }
        fall_constraint(constraint_2x2) {
          values("236.0,240.0", \
                 "238.0,242.0");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_fall(delay_2x2) {
          values("140.0,180.0", \
                 "144.0,184.0");
        }
        fall_transition(delay_2x2) {
          values("10.0,40.0", \
                 "11.0,41.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("560.0,600.0", \
                 "564.0,604.0");
        }
        rise_transition(delay_2x2) {
          values("10.0,40.0", \
                 "11.0,41.0");
        }
        cell_fall(delay_2x2) {
          values("570.0,610.0", \
                 "574.0,614.0");
        }
        fall_transition(delay_2x2) {
          values("10.0,40.0", \
                 "11.0,41.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("600.0,640.0", \
                 "604.0,644.0");
        }
        rise_transition(delay_2x2) {
          values("10.0,40.0", \
                 "11.0,41.0");
        }
        cell_fall(delay_2x2) {
          values("610.0,650.0", \
                 "614.0,654.0");
        }
        fall_transition(delay_2x2) {
          values("10.0,40.0", \
                 "11.0,41.0");
        }
      }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
      pin("out_data[0]") {
        direction : output;
        capacitance : 0.0;
        timing() {
          related_pin : "in_valid";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(delay_2x2) {
            values("90.0,130.0", \
                   "94.0,134.0");
          }
          cell_fall(delay_2x2) {
            values("95.0,135.0", \
                   "99.0,139.0");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) {
            values("280.0,320.0", \
                   "284.0,324.0");
          }
          cell_fall(delay_2x2) {
            values("290.0,330.0", \
                   "294.0,334.0");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
            values("300.0,340.0", \
                   "304.0,344.0");
          }
          cell_fall(delay_2x2) {
            values("310.0,350.0", \
                   "314.0,354.0");
          }
        }
      }
    }
  }
}
