/* Flat model in which data_in has a setup and a hold arc */
library (case_flat) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.10000");
        }
        fall_constraint(scalar) {
          values("0.12000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.50000");
        }
        fall_constraint(scalar) {
          values("0.52000");
        }
      }
    }
  }
}
