library (hpm_top_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("1,51");
  }
  cell (hpm_top) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("w_reg_req") {
      direction : input;
      capacitance : 10.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-300,-300",\
                 "-300,-300");
        }
        fall_constraint(constraint) {
          values("-300,-300",\
                 "-300,-300");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("500,500",\
                 "500,500");
        }
        fall_constraint(constraint) {
          values("500,500",\
                 "500,500");
        }
      }
    }
    pin("w_reg_ack") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("800,850",\
                 "800,850");
        }
        cell_fall(delay) {
          values("800,850",\
                 "800,850");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("840,890",\
                 "840,890");
        }
        cell_fall(delay) {
          values("840,890",\
                 "840,890");
        }
      }
    }
  }
}
