/* Written with all three corners loaded in one session, so every corner
   carries the slow clock-to-output delay. */
library (forwarding_slow) {
  delay_model                    : table_lookup;
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  capacitive_load_unit (1,pF);
  nom_process                    : 1.0;
  nom_temperature                : 125.0;
  nom_voltage                    : 1.08;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340");
  }
  cell (forwarding) {
    pin(clk_core) {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    pin(rx_credit) {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340");
          values("1.90881,2.01179");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340");
          values("1.88112,1.99054");
        }
      }
    }
  }
}
