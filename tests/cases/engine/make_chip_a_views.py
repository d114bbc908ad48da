#!/usr/bin/env python3
# writes chip_a_views_slow.lib and chip_a_views_fast.lib beside this script
import pathlib

# The clock pin of each partition of the reduced configuration as its own
# views give it (make partitions CONFIG=reduced, write_timing_model at
# 40 ps slow and 25 ps fast): area (um2), then per corner the pin
# capacitance (fF) and the min and max clock tree paths, rise and fall (ps).
MASTERS = {
    "link_ctrl": (691.524, {
        "slow": (7.3123, (106.66455, 118.06331), (120.83531, 132.01093)),
        "fast": (8.2264, (65.69030, 68.64517), (77.50473, 80.99510)),
    }),
    "crypto_engine": (1276.781, {
        "slow": (7.6271, (111.89474, 122.85656), (127.72115, 138.16798)),
        "fast": (8.5412, (69.26801, 72.46115), (81.38269, 85.15361)),
    }),
    "hub": (663.302, {
        "slow": (7.2278, (107.99636, 119.32336), (120.90307, 131.95737)),
        "fast": (8.1419, (66.76163, 69.73264), (77.05971, 80.54496)),
    }),
}

CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}


def arc(kind, rise, fall):
    return f"""      timing () {{
        timing_sense : positive_unate;
        timing_type : {kind}_clock_tree_path;
        cell_rise (scalar) {{
          values ("{rise:.5f}");
        }}
        cell_fall (scalar) {{
          values ("{fall:.5f}");
        }}
      }}
"""


def library(corner):
    voltage, temperature = CORNERS[corner]
    text = f"""/* written by make_chip_a_views.py */
library (chip_a_views_{corner}) {{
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
  nom_temperature : {temperature};
  nom_voltage : {voltage};
"""
    for name, (area, corners) in MASTERS.items():
        capacitance, shortest, longest = corners[corner]
        text += f"""  cell ({name}) {{
    area : {area};
    is_macro_cell : true;
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : {capacitance};
{arc("min", *shortest)}{arc("max", *longest)}    }}
  }}
"""
    return text + "}\n"


folder = pathlib.Path(__file__).resolve().parent
for corner in CORNERS:
    (folder / f"chip_a_views_{corner}.lib").write_text(library(corner))
