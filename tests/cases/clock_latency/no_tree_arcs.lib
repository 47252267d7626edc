/* A timing view whose clock pin has a pulse-width check but no
   min_clock_tree_path or max_clock_tree_path arc: clock_latency.py must
   stop on it rather than print a latency. */
library (case) {
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,10,20,40");
  }
  cell (case) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
          values("100,101,102,104");
        }
      }
    }
  }
}
