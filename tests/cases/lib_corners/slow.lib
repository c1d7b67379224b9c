/* A two-pin block view at the slow corner, written for the corner order
   check (scripts/lib_corners.py); the numbers are made up. */
library (case_slow) {
  cell (case) {
    pin ("clk") {
      direction : input;
      clock : true;
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("2.5");
        }
      }
    }
    pin ("q") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          values ("2.5, 3.0", \
                  "3.0, 3.0");
        }
        cell_fall (template_1) {
          values ("2.5, 3.0");
        }
      }
    }
    pin ("d") {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (template_2) {
          values ("-3.0");
        }
      }
    }
  }
}
