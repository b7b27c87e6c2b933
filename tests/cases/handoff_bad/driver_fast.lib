library (driver_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("0,10");
  }
  cell (BUFT) {
    pin(A) {
      direction : input;
      capacitance : 1.0
    }
    pin(Y) {
      direction : output;
      function : "A";
      timing() {
        related_pin : "A";
        cell_rise(delay) {
          values("10,12",\
                 "10,12");
        }
        cell_fall(delay) {
          values("10,12",\
                 "10,12");
        }
      }
    }
  }
}
