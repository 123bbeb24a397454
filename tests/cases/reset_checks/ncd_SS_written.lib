/* timing model in the form the layout tool writes it, cut down to one clock, one data input and one reset */
library (ncd_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,10,69.333");
  }
  cell ("ncd") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("s_axis_tvalid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-12.5,-11,-9",\
 "-14.5,-13,-11");
        }
        fall_constraint(template_1) {
 values("-10.5,-9,-7",\
 "-12.5,-11,-9");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-84.1,-81.34,-71.96",\
 "-93.77,-91.01,300");
        }
      }
    }
  }
}
