library (power_breakdown_case) {
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);
  power_lut_template (passive_power_template_2x1) {
    variable_1 : input_transition_time;
    index_1 ("5, 80");
  }
  cell (SDFHx1_ASAP7_75t_R) {
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "D";
        fall_power (passive_power_template_2x1) {
          index_1 ("5, 80");
          values ("0.50, 0.60");
        }
      }
      internal_power () {
        when : "!D";
        rise_power (scalar) {
          values ("0.20");
        }
        fall_power (passive_power_template_2x1) {
          index_1 ("5, 80");
          values ("0.40, 0.50");
        }
      }
    }
  }
}
