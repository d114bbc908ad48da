#!/usr/bin/env python3
# writes trim_blocks_slow.lib and trim_blocks_fast.lib beside this script
import pathlib

# master, max clock tree path slow and fast (ps); the min path is 8% shorter
MASTERS = [
    ("blk_mid", 150.0, 75.0),
    ("blk_short", 90.0, 45.0),
    ("blk_tiny", 30.0, 15.0),
    ("blk_base", 200.0, 108.0),
    ("blk_deep", 260.0, 154.0),
]

CORNERS = {"slow": (0.63, 100), "fast": (0.77, 0)}


def arc(kind, value):
    values = ", ".join(f"{value:.2f}" for _ in range(3))
    return f"""      timing () {{
        timing_type : {kind}_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (clock_slew) {{
          values ("{values}");
        }}
        cell_fall (clock_slew) {{
          values ("{values}");
        }}
      }}
"""


def library(corner):
    voltage, temperature = CORNERS[corner]
    text = f"""/* written by make_trim_blocks.py */
library (trim_blocks_{corner}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_voltage : {voltage};
  nom_temperature : {temperature};
  slew_lower_threshold_pct_rise : 10.0;
  slew_upper_threshold_pct_rise : 90.0;
  slew_lower_threshold_pct_fall : 10.0;
  slew_upper_threshold_pct_fall : 90.0;
  input_threshold_pct_rise : 50.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  lu_table_template (clock_slew) {{
    variable_1 : input_net_transition;
    index_1 ("10.0, 40.0, 80.0");
  }}
"""
    for name, slow, fast in MASTERS:
        latest = slow if corner == "slow" else fast
        text += f"""  cell ({name}) {{
    area : 400.0;
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : 1.8;
{arc("min", 0.92 * latest)}{arc("max", latest)}    }}
  }}
"""
    return text + "}\n"


folder = pathlib.Path(__file__).resolve().parent
for corner in CORNERS:
    (folder / f"trim_blocks_{corner}.lib").write_text(library(corner))
