library (views_case_func_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("views_case") {
    area : 60.000
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5000;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("20.00000");
        }
        cell_fall(scalar) {
          values("22.00000");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.6000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("15.00000");
        }
        fall_constraint(scalar) {
          values("17.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("60.00000");
        }
        cell_fall(scalar) {
          values("58.00000");
        }
      }
    }
  }
}
