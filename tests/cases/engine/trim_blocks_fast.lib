/* written by make_trim_blocks.py */
library (trim_blocks_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_voltage : 0.77;
  nom_temperature : 0;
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
          values ("69.00, 69.00, 69.00");
        }
        cell_fall (clock_slew) {
          values ("69.00, 69.00, 69.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("75.00, 75.00, 75.00");
        }
        cell_fall (clock_slew) {
          values ("75.00, 75.00, 75.00");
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
          values ("41.40, 41.40, 41.40");
        }
        cell_fall (clock_slew) {
          values ("41.40, 41.40, 41.40");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("45.00, 45.00, 45.00");
        }
        cell_fall (clock_slew) {
          values ("45.00, 45.00, 45.00");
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
          values ("13.80, 13.80, 13.80");
        }
        cell_fall (clock_slew) {
          values ("13.80, 13.80, 13.80");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("15.00, 15.00, 15.00");
        }
        cell_fall (clock_slew) {
          values ("15.00, 15.00, 15.00");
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
          values ("99.36, 99.36, 99.36");
        }
        cell_fall (clock_slew) {
          values ("99.36, 99.36, 99.36");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("108.00, 108.00, 108.00");
        }
        cell_fall (clock_slew) {
          values ("108.00, 108.00, 108.00");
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
          values ("141.68, 141.68, 141.68");
        }
        cell_fall (clock_slew) {
          values ("141.68, 141.68, 141.68");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("154.00, 154.00, 154.00");
        }
        cell_fall (clock_slew) {
          values ("154.00, 154.00, 154.00");
        }
      }
    }
  }
}
