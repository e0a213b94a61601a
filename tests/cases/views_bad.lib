/* Timing view of tsp that lacks most ports and adds tp_spare. check_views.tcl must fail on it. */
library (views_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  cell ("tsp") {
    pin ("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin ("rst_core_n") {
      direction : input;
      capacitance : 0.002;
    }
    pin ("afe_ready") {
      direction : output;
    }
    pin ("tp_spare") {
      direction : output;
    }
  }
}
