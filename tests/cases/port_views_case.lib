/* A timing view of one input and one output, in the form write_timing_model gives */
library (port_pair_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 2.00000, 4.00000, 8.00000");
  }
  cell ("port_pair") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("250.00000");
        }
        cell_fall(scalar) {
          values("255.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("340.00000");
        }
        cell_fall(scalar) {
          values("345.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 0.8000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("150.00000");
        }
        fall_constraint(scalar) {
          values("140.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.00000");
        }
        fall_constraint(scalar) {
          values("-90.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 2.00000, 4.00000, 8.00000");
          values("400.00000,402.00000,406.00000,414.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000, 2.00000, 4.00000, 8.00000");
          values("10.00000,12.00000,16.00000,24.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 2.00000, 4.00000, 8.00000");
          values("390.00000,391.00000,393.00000,397.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000, 2.00000, 4.00000, 8.00000");
          values("9.00000,10.00000,12.00000,16.00000");
        }
      }
    }
  }
}
