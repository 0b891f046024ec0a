/* Small fast model, 0.77 V */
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
          values("270.9,330.9",\
 "282.9,342.9");
        }
        cell_fall(template_1) {
          values("267.9,290.9",\
 "279.9,301.9");
        }
      }
    }
    pin("fill_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("288.0,348.0",\
 "300.0,360.0");
        }
        cell_fall(template_1) {
          values("285.0,308.0",\
 "297.0,319.0");
        }
      }
    }
    pin("drain_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("253.9,313.9",\
 "265.9,325.9");
        }
        cell_fall(template_1) {
          values("250.9,273.9",\
 "262.9,284.9");
        }
      }
    }
  }
}
