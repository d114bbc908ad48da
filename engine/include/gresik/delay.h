#pragma once

#include <string>
#include <vector>

#include "gresik/liberty.h"

namespace gresik {

// driver output pin to a set of loads over a wire tree, seen as a star: each
// load hangs behind wire_r with wire_c at its end (half of a lone wire's
// capacitance), so its Elmore delay is wire_r * (wire_c + pin_cap)
struct StageLoad {
  double wire_r = 0;     // kohm from the driver to this load
  double wire_c = 0;     // fF of wire charged through wire_r
  double pin_cap = 0;    // fF
};

struct StageTiming {
  double cell_delay = 0, out_slew = 0;
  std::vector<double> load_delay, load_slew;  // per load, wire included
};

// rise arc of a buffer, delay cell or inverter at the given input slew;
// total_wire_cap is all wire of the net, and the cell sees an effective
// capacitance below it when the wire is resistive; out_slew is the slew at
// the driver pin
StageTiming stage_timing(const LibrarySet& libraries, const std::string& cell, const std::string& input_pin,
                         const std::string& output_pin, double in_slew, double total_wire_cap,
                         const std::vector<StageLoad>& loads);

// the net as its driver sees it, reduced from the admittance moments of the
// whole RC tree: y1 is the total capacitance, y2 and y3 are the magnitudes of
// the next two moments
struct PiModel {
  double near = 0, resistance = 0, far = 0;
};
PiModel pi_from_moments(double y1, double y2, double y3);

// as above, with the driver's load given as a pi model; each load's wire
// delay and slew still come from its own Elmore delay, wire_r * (wire_c + pin_cap)
StageTiming stage_timing(const LibrarySet& libraries, const std::string& cell, const std::string& input_pin,
                         const std::string& output_pin, double in_slew, const PiModel& pi,
                         const std::vector<StageLoad>& loads);

// A stage of a chain: the cell driving length_um of wire of the given
// resistance (kohm/um) and capacitance (fF/um) into load_cap, with its input
// transition settled over four such stages from start_slew. This is the
// figure the balance program uses for a pad (length one cell width) and for
// a wire trim (the trim's length added).
struct ChainStage {
  double delay = 0, slew = 0;
};
ChainStage chain_stage(const LibrarySet& libraries, const std::string& cell, const std::string& input_pin,
                       const std::string& output_pin, double load_cap, double resistance_per_um,
                       double capacitance_per_um, double length_um, double start_slew);

// slew at the end of a wire for a ramp of driver_slew through one pole of
// elmore_delay, the timer's default model without its driver waveform
double wire_slew(double driver_slew, double elmore_delay);

}  // namespace gresik
