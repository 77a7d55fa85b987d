/* ----------------------------------------------------------------------------
 * core_insertion_long.lib  core clock insertion beyond the top's figure
 * ----------------------------------------------------------------------------
 * expect: fail
 * fails: core_rst_n allowed less
 */
library ("mtu_slice_case") {
  cell ("mtu_slice") {
    pin ("core_clk") {
      direction : input;
      clock : true;
      timing () {
        related_pin : "core_clk";
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("315.0"); }
        cell_fall (scalar) { values ("315.0"); }
      }
    }
    pin ("ring_clk") {
      direction : input;
      clock : true;
      timing () {
        related_pin : "ring_clk";
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("160.0"); }
        cell_fall (scalar) { values ("160.0"); }
      }
    }
    pin ("core_rst_n") {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-200.0"); }
        fall_constraint (scalar) { values ("-200.0"); }
      }
    }
    pin ("ring_rst_n") {
      direction : input;
      timing () {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-80.0"); }
        fall_constraint (scalar) { values ("-80.0"); }
      }
    }
  }
}
