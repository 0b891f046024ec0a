/* Small fast model written beside the slow corner, with its clock-to-output */
library (rop_ff) {
  time_unit : "1ps";
  nom_voltage : 0.77;
  cell (rop) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("quad_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("488.4,548.4",\
 "500.4,560.4");
        }
        cell_fall(template_1) {
          values("485.4,508.4",\
 "497.4,519.4");
        }
      }
    }
    pin("fill_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("549.1,609.1",\
 "561.1,621.1");
        }
        cell_fall(template_1) {
          values("546.1,569.1",\
 "558.1,580.1");
        }
      }
    }
    pin("drain_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("469.0,529.0",\
 "481.0,541.0");
        }
        cell_fall(template_1) {
          values("466.0,489.0",\
 "478.0,500.0");
        }
      }
    }
  }
}
