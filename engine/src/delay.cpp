#include "gresik/delay.h"

#include <algorithm>
#include <cmath>

#include "gresik/error.h"

namespace gresik {

namespace {

// slew thresholds of the asap7 libraries (10 and 90 percent, no slew derate)
constexpr double slew_low = 0.1, slew_high = 0.9, delay_threshold = 0.5;

struct WireResponse {
  double delay = 0, slew = 0;
};

// response of one pole to a unit ramp of the given full duration, started at 0
double pole_ramp_response(double duration, double tau, double t) {
  if (t <= 0) return 0;
  if (duration <= 0) return 1 - std::exp(-t / tau);
  auto integral = [&](double u) { return u <= 0 ? 0.0 : u - tau * (1 - std::exp(-u / tau)); };
  return (integral(t) - integral(t - duration)) / duration;
}

double pole_ramp_crossing(double duration, double tau, double level) {
  double low = 0, high = duration + 40 * tau;
  for (int i = 0; i < 60 && high - low > 1e-6; ++i) {
    double middle = 0.5 * (low + high);
    (pole_ramp_response(duration, tau, middle) < level ? low : high) = middle;
  }
  return 0.5 * (low + high);
}

// a saturated ramp through one pole; delay is from the ramp's 50% point
WireResponse ramp_through_pole(double driver_slew, double tau) {
  if (tau <= 0) return {0, driver_slew};
  if (tau < driver_slew * 1e-3) return {tau, driver_slew};
  double duration = driver_slew / (slew_high - slew_low);
  return {pole_ramp_crossing(duration, tau, delay_threshold) - delay_threshold * duration,
          pole_ramp_crossing(duration, tau, slew_high) - pole_ramp_crossing(duration, tau, slew_low)};
}

double crossing_time(const std::vector<double>& wave, double step, double level) {
  for (size_t i = 1; i < wave.size(); ++i)
    if (wave[i] >= level) {
      double f = (level - wave[i - 1]) / (wave[i] - wave[i - 1]);
      return (static_cast<double>(i - 1) + f) * step;
    }
  return static_cast<double>(wave.size() - 1) * step;
}

const TimingArc& rise_arc(const LibrarySet& libraries, const std::string& cell_name, const std::string& input_pin,
                          const std::string& output_pin) {
  const LibCell* cell = libraries.find(cell_name);
  if (!cell) throw Error(8, "cell " + cell_name + " is in no loaded Liberty file");
  auto pin = cell->pins.find(output_pin);
  if (pin == cell->pins.end()) throw Error(8, "cell " + cell_name + " has no pin " + output_pin);
  for (const TimingArc& arc : pin->second.arcs) {
    if (arc.related_pin != input_pin) continue;
    if (arc.timing_type != "" && arc.timing_type != "combinational" && arc.timing_type != "combinational_rise")
      continue;
    if (arc.cell_rise.values.empty() || arc.rise_transition.values.empty()) continue;
    return arc;
  }
  throw Error(6, "cell " + cell_name + " has no rise arc from " + input_pin + " to " + output_pin +
                     " with cell_rise and rise_transition tables");
}

struct PiWaves {
  std::vector<double> driver, far;
};

// a unit ramp source of the given full duration behind the driver
// resistance into the pi model, integrated with backward Euler
PiWaves drive_pi(const PiModel& pi, double driver_resistance, double duration, double step, int steps) {
  PiWaves waves;
  waves.driver.assign(steps + 1, 0.0);
  waves.far.assign(steps + 1, 0.0);
  double v1 = 0, v2 = 0;
  double g_driver = 1 / driver_resistance, g_wire = 1 / pi.resistance;
  double a11 = pi.near / step + g_driver + g_wire, a12 = -g_wire;
  double a21 = -g_wire, a22 = pi.far / step + g_wire;
  double determinant = a11 * a22 - a12 * a21;
  for (int i = 1; i <= steps; ++i) {
    double t = i * step;
    double source = duration <= 0 ? 1.0 : std::min(1.0, t / duration);
    double b1 = pi.near / step * v1 + g_driver * source;
    double b2 = pi.far / step * v2;
    v1 = (b1 * a22 - a12 * b2) / determinant;
    v2 = (a11 * b2 - a21 * b1) / determinant;
    waves.driver[i] = v1;
    waves.far[i] = v2;
  }
  return waves;
}

std::vector<double> filter_pole(const std::vector<double>& wave, double tau, double step) {
  std::vector<double> out(wave.size(), 0.0);
  double k = step / (tau + step);
  for (size_t i = 1; i < wave.size(); ++i) out[i] = out[i - 1] + k * (wave[i] - out[i - 1]);
  return out;
}

}  // namespace

// effective capacitance after Dartu, Menezes and Pileggi, as in the timer's
// dmp_ceff_elmore: the driver is a ramp behind the delay table's resistance,
// fitted to the table's 10% and 50% times on a lone Ceff, and Ceff draws the
// pi model's charge over the ramp
PiModel pi_from_moments(double y1, double y2, double y3) {
  PiModel pi;
  pi.near = y1;
  if (y2 > 0 && y3 > 0) {
    pi.far = std::min(y2 * y2 / y3, y1);
    pi.resistance = y3 * y3 / (y2 * y2 * y2);
    pi.near = y1 - pi.far;
  }
  return pi;
}

StageTiming stage_timing(const LibrarySet& libraries, const std::string& cell, const std::string& input_pin,
                         const std::string& output_pin, double in_slew, double total_wire_cap,
                         const std::vector<StageLoad>& loads) {
  double total = total_wire_cap;
  for (const StageLoad& load : loads) total += load.pin_cap;

  // pi model from the moments of the star of loads
  double moment2 = 0, moment3 = 0;
  for (const StageLoad& load : loads) {
    if (load.wire_r <= 0) continue;
    double branch = load.wire_c + load.pin_cap;
    moment2 += load.wire_r * branch * branch;
    moment3 += load.wire_r * load.wire_r * branch * branch * branch;
  }
  return stage_timing(libraries, cell, input_pin, output_pin, in_slew, pi_from_moments(total, moment2, moment3),
                      loads);
}

StageTiming stage_timing(const LibrarySet& libraries, const std::string& cell, const std::string& input_pin,
                         const std::string& output_pin, double in_slew, const PiModel& pi,
                         const std::vector<StageLoad>& loads) {
  const TimingArc& arc = rise_arc(libraries, cell, input_pin, output_pin);
  auto delay_at = [&](double cap) { return arc.cell_rise.lookup(in_slew, cap); };
  auto slew_at = [&](double cap) { return arc.rise_transition.lookup(in_slew, cap); };
  double total = pi.near + pi.far;
  double driver_resistance = std::log(2.0) * std::fabs(delay_at(total + 1) - delay_at(total));

  StageTiming timing;
  bool lumped = pi.resistance <= 0 || pi.far <= total * 1e-3 || driver_resistance <= 0 ||
                pi.resistance < driver_resistance * 1e-3 || pi.near <= 0;
  if (lumped) {
    timing.cell_delay = delay_at(total);
    timing.out_slew = slew_at(total);
    for (const StageLoad& load : loads) {
      WireResponse wire = ramp_through_pole(timing.out_slew, load.wire_r * (load.wire_c + load.pin_cap));
      timing.load_delay.push_back(timing.cell_delay + wire.delay);
      timing.load_slew.push_back(wire.slew);
    }
    return timing;
  }

  // ramp duration that puts a lone Ceff's 10% to 50% time at the table's
  auto ramp_for = [&](double ceff) {
    double tau = driver_resistance * ceff;
    double wanted = slew_at(ceff) * (delay_threshold - slew_low) / (slew_high - slew_low);
    auto gap = [&](double duration) {
      return pole_ramp_crossing(duration, tau, delay_threshold) - pole_ramp_crossing(duration, tau, slew_low);
    };
    if (wanted <= gap(0)) return 0.0;
    double low = 0, high = 4 * wanted / (delay_threshold - slew_low);
    for (int i = 0; i < 50 && high - low > 1e-5; ++i) {
      double middle = 0.5 * (low + high);
      (gap(middle) < wanted ? low : high) = middle;
    }
    return 0.5 * (low + high);
  };

  double longest = driver_resistance * total + pi.resistance * pi.far;
  for (const StageLoad& load : loads) longest = std::max(longest, load.wire_r * (load.wire_c + load.pin_cap));
  constexpr int steps = 4000;

  // charge drawn by the pi model less that drawn by a lone Ceff
  auto charge_gap = [&](double ceff) {
    double duration = ramp_for(ceff);
    double window = std::min(slew_at(ceff) / (slew_high - slew_low), 1.4 * duration);
    if (window <= 0) window = slew_at(ceff) / (slew_high - slew_low);
    double step = window / steps;
    PiWaves waves = drive_pi(pi, driver_resistance, duration, step, steps);
    double pi_charge = pi.near * waves.driver.back() + pi.far * waves.far.back();
    return pi_charge - ceff * pole_ramp_response(duration, driver_resistance * ceff, window);
  };

  // ceff by regula falsi
  double low = pi.near, high = total, ceff = total;
  double gap_low = charge_gap(low), gap_high = charge_gap(high);
  if (gap_low > 0 && gap_high < 0) {
    int side = 0;
    for (int i = 0; i < 40; ++i) {
      ceff = (low * gap_high - high * gap_low) / (gap_high - gap_low);
      double gap = charge_gap(ceff);
      if (std::fabs(gap) < 1e-6 * total || high - low < 1e-5 * total) break;
      if (gap > 0) {
        low = ceff;
        gap_low = gap;
        if (side == 1) gap_high *= 0.5;
        side = 1;
      } else {
        high = ceff;
        gap_high = gap;
        if (side == -1) gap_low *= 0.5;
        side = -1;
      }
    }
  }

  timing.cell_delay = delay_at(ceff);
  double duration = ramp_for(ceff);
  double step = (duration + 12 * longest) / steps;
  PiWaves waves = drive_pi(pi, driver_resistance, duration, step, steps);
  double driver_half = crossing_time(waves.driver, step, delay_threshold);
  timing.out_slew = crossing_time(waves.driver, step, slew_high) - crossing_time(waves.driver, step, slew_low);

  for (const StageLoad& load : loads) {
    double tau = load.wire_r * (load.wire_c + load.pin_cap);
    if (tau <= 0 || tau < timing.out_slew * 1e-3) {
      timing.load_delay.push_back(timing.cell_delay + std::max(tau, 0.0));
      timing.load_slew.push_back(timing.out_slew);
      continue;
    }
    std::vector<double> wave = filter_pole(waves.driver, tau, step);
    double wire_delay = crossing_time(wave, step, delay_threshold) - driver_half;
    double slew = crossing_time(wave, step, slew_high) - crossing_time(wave, step, slew_low);
    timing.load_delay.push_back(timing.cell_delay + (wire_delay < 0 ? tau : wire_delay));
    timing.load_slew.push_back(std::max(slew, timing.out_slew));
  }
  return timing;
}

ChainStage chain_stage(const LibrarySet& libraries, const std::string& cell, const std::string& input_pin,
                       const std::string& output_pin, double load_cap, double resistance_per_um,
                       double capacitance_per_um, double length_um, double start_slew) {
  ChainStage stage;
  stage.slew = start_slew;
  double wire_r = length_um * resistance_per_um, wire_c = length_um * capacitance_per_um;
  for (int i = 0; i < 4; ++i) {
    StageTiming timing =
        stage_timing(libraries, cell, input_pin, output_pin, stage.slew, wire_c, {{wire_r, wire_c / 2, load_cap}});
    stage.slew = timing.load_slew[0];
    stage.delay = timing.load_delay[0];
  }
  return stage;
}

double wire_slew(double driver_slew, double elmore_delay) { return ramp_through_pole(driver_slew, elmore_delay).slew; }

}  // namespace gresik
