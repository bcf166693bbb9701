/* core_clk has a min_clock_tree_path but no max_clock_tree_path */
library (xru_top_SS) {
  time_unit : "1ps";
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,40,80");
  }
  cell ("xru_top") {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("382.08,392.85,399.42");
        }
      }
    }
  }
}
