library (handoff_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;

  cell (handoff_bad) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (d) {
      direction : input;
      capacitance : 0.002;
    }
    pin (q) {
      direction : input;
      capacitance : 0.002;
    }
  }
}
