/* wcs_vrf view written with an ideal clock: clk has no clock tree paths */
library (wcs_vrf_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("wcs_vrf") {
    interface_timing : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 25.9741;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
        fall_constraint(scalar) {
          values("12.00000");
        }
      }
    }
  }
}
