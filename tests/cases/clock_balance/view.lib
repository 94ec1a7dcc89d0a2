/* Clock pin of an engine view, reduced to its clock tree paths */
library (engine_clock_view) {
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,10,40,160");
  }
  cell (rve_engine) {
    pin (clk) {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("200,201,204,216");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("230,231,234,246");
        }
      }
    }
  }
}
