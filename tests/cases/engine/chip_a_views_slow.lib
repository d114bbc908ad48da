/* written by make_chip_a_views.py */
library (chip_a_views_slow) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (link_ctrl) {
    area : 691.524;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 7.3123;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("106.66455");
        }
        cell_fall (scalar) {
          values ("118.06331");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("120.83531");
        }
        cell_fall (scalar) {
          values ("132.01093");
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
      capacitance : 7.6271;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("111.89474");
        }
        cell_fall (scalar) {
          values ("122.85656");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("127.72115");
        }
        cell_fall (scalar) {
          values ("138.16798");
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
      capacitance : 7.2278;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("107.99636");
        }
        cell_fall (scalar) {
          values ("119.32336");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("120.90307");
        }
        cell_fall (scalar) {
          values ("131.95737");
        }
      }
    }
  }
}
