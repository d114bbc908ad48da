/* written by make_trim_blocks.py */
library (trim_blocks_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100;
  slew_lower_threshold_pct_rise : 10.0;
  slew_upper_threshold_pct_rise : 90.0;
  slew_lower_threshold_pct_fall : 10.0;
  slew_upper_threshold_pct_fall : 90.0;
  input_threshold_pct_rise : 50.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  lu_table_template (clock_slew) {
    variable_1 : input_net_transition;
    index_1 ("10.0, 40.0, 80.0");
  }
  cell (blk_mid) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("138.00, 138.00, 138.00");
        }
        cell_fall (clock_slew) {
          values ("138.00, 138.00, 138.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("150.00, 150.00, 150.00");
        }
        cell_fall (clock_slew) {
          values ("150.00, 150.00, 150.00");
        }
      }
    }
  }
  cell (blk_short) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("82.80, 82.80, 82.80");
        }
        cell_fall (clock_slew) {
          values ("82.80, 82.80, 82.80");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("90.00, 90.00, 90.00");
        }
        cell_fall (clock_slew) {
          values ("90.00, 90.00, 90.00");
        }
      }
    }
  }
  cell (blk_tiny) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("27.60, 27.60, 27.60");
        }
        cell_fall (clock_slew) {
          values ("27.60, 27.60, 27.60");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("30.00, 30.00, 30.00");
        }
        cell_fall (clock_slew) {
          values ("30.00, 30.00, 30.00");
        }
      }
    }
  }
  cell (blk_base) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("184.00, 184.00, 184.00");
        }
        cell_fall (clock_slew) {
          values ("184.00, 184.00, 184.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("200.00, 200.00, 200.00");
        }
        cell_fall (clock_slew) {
          values ("200.00, 200.00, 200.00");
        }
      }
    }
  }
  cell (blk_deep) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("239.20, 239.20, 239.20");
        }
        cell_fall (clock_slew) {
          values ("239.20, 239.20, 239.20");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("260.00, 260.00, 260.00");
        }
        cell_fall (clock_slew) {
          values ("260.00, 260.00, 260.00");
        }
      }
    }
  }
}
