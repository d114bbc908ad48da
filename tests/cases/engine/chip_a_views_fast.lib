/* written by make_chip_a_views.py */
library (chip_a_views_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell (link_ctrl) {
    area : 691.524;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 8.2264;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("65.69030");
        }
        cell_fall (scalar) {
          values ("68.64517");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("77.50473");
        }
        cell_fall (scalar) {
          values ("80.99510");
        }
      }
    }
  }
  cell (crypto_engine) {
    area : 1276.781;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 8.5412;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("69.26801");
        }
        cell_fall (scalar) {
          values ("72.46115");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("81.38269");
        }
        cell_fall (scalar) {
          values ("85.15361");
        }
      }
    }
  }
  cell (hub) {
    area : 663.302;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 8.1419;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("66.76163");
        }
        cell_fall (scalar) {
          values ("69.73264");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("77.05971");
        }
        cell_fall (scalar) {
          values ("80.54496");
        }
      }
    }
  }
}
