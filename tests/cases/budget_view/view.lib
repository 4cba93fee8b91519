/* A small timing view in the layout of the slice's views, for the budget view's self-test */
library (case_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,20");
    index_2("1,4");
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("data") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("5,6",\
 "7,8");
        }
      }
    }
    pin("result") {
      direction : output;
      capacitance : 0.3;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("100,110",\
 "120,130");
        }
        rise_transition(template_1) {
 values("10,11",\
 "12,13");
        }
        cell_fall(template_1) {
 values("101,111",\
 "121,131");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("200,210",\
 "220,230");
        }
        cell_fall(template_1) {
 values("201,211",\
 "221,231");
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
    pin("q[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("100,110",\
 "120,130");
        }
        cell_fall(template_1) {
 values("100,110",\
 "120,130");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("200,210",\
 "220,230");
        }
        cell_fall(template_1) {
 values("200,210",\
 "220,230");
        }
      }
    }
    pin("q[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("100,110",\
 "120,130");
        }
        cell_fall(template_1) {
 values("100,110",\
 "120,130");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("200,210",\
 "220,230");
        }
        cell_fall(template_1) {
 values("200,210",\
 "220,230");
        }
      }
    }
    }
  }
}
