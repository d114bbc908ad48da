library (pads_fast) {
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
  cell (blk_early) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("88.00, 88.00, 88.00");
        }
        cell_fall (clock_slew) {
          values ("88.00, 88.00, 88.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("95.00, 95.00, 95.00");
        }
        cell_fall (clock_slew) {
          values ("95.00, 95.00, 95.00");
        }
      }
    }
  }
  cell (blk_late) {
    area : 400.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("121.00, 121.00, 121.00");
        }
        cell_fall (clock_slew) {
          values ("121.00, 121.00, 121.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {
          values ("130.00, 130.00, 130.00");
        }
        cell_fall (clock_slew) {
          values ("130.00, 130.00, 130.00");
        }
      }
    }
  }
}
