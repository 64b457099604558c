/* ========================================================================== */
/* scan_flops.lib  Scan flop view for flop mapping in Yosys                   */
/* ========================================================================== */

/* The scan pins SCD and SCE are left out, so dfflibmap maps every register  */
/* to the scan flop with both open. scan_connect.tcl ties them after reading. */
/* Timing and power come from the kit's Liberty in every later stage.        */

library (wtm_scan_flops) {
  delay_model            : table_lookup;
  time_unit              : "1ns";
  voltage_unit           : "1V";
  current_unit           : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit     : "1nW";
  capacitive_load_unit (1, pf);

  cell (sg13g2_sdfrbpq_1) {
    area : 63.504;
    ff (IQ, IQN) {
      next_state : "D";
      clocked_on : "CLK";
      clear      : "RESET_B'";
    }
    pin (CLK) {
      direction : input;
      clock     : true;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function  : "IQ";
    }
  }
}
