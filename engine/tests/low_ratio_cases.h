#pragma once

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <string>
#include <utility>
#include <vector>

#include "check.h"
#include "reserve_cases.h"
#include "gresik/incremental.h"
#include "gresik/model.h"

// crypto engines whose wants are set through their partition views, shared
// by the low-ratio and flavor tests
namespace {

using Delays = std::map<std::string, std::array<double, 2>>;
using Offsets = std::map<std::pair<std::string, std::string>, double>;

const std::vector<std::string> crypto = {"u_crypto0", "u_crypto1", "u_crypto2"};

inline double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// One master per partition, named after it, whose max clock tree path is
// flat over the pin transition. The min path is 8% shorter.
inline void write_views(gresik::Problem& problem, const Delays& insertion, const std::string& folder) {
  for (int c : {0, 1}) {
    gresik::Corner& corner = problem.corners[c];
    std::string path = folder + "/views_" + corner.name + ".lib";
    std::ofstream out(path);
    out << "library (views_" << corner.name << ") {\n"
        << "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n"
        << "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n"
        << "  capacitive_load_unit (1, ff);\n"
        << "  lu_table_template (clock_slew) {\n    variable_1 : input_net_transition;\n"
        << "    index_1 (\"10.0, 40.0, 80.0\");\n  }\n";
    for (const auto& [instance, delay] : insertion) {
      out << "  cell (view_" << instance << ") {\n    area : 400.0;\n    pin (clk) {\n"
          << "      direction : input;\n      clock : true;\n      capacitance : 1.8;\n";
      for (const auto& [kind, value] : {std::pair<const char*, double>{"min", 0.92 * delay[c]}, {"max", delay[c]}}) {
        char values[80];
        std::snprintf(values, sizeof values, "%.3f, %.3f, %.3f", value, value, value);
        out << "      timing () {\n        timing_type : " << kind << "_clock_tree_path;\n"
            << "        timing_sense : positive_unate;\n"
            << "        cell_rise (clock_slew) {\n          values (\"" << values << "\");\n        }\n"
            << "        cell_fall (clock_slew) {\n          values (\"" << values << "\");\n        }\n"
            << "      }\n";
      }
      out << "    }\n  }\n";
    }
    out << "}\n";
    CHECK(out.good());
    auto& files = corner.liberty_files;
    files.erase(std::remove_if(files.begin(), files.end(),
                               [](const std::string& file) { return check::contains(file, "/views_"); }),
                files.end());
    files.push_back(path);
  }
  for (gresik::Partition& partition : problem.partitions) {
    partition.master = "view_" + partition.instance;
    problem.free_layers[partition.master] = {"M6", "M7"};
  }
}

inline gresik::PlanHold hold_all(const gresik::Problem& problem) {
  gresik::PlanHold hold;
  for (const gresik::Partition& partition : problem.partitions) hold.instances.insert(partition.instance);
  return hold;
}

// Each instance's latency before its pads, as a plan held to a zero target
// and zero offsets gives it back (its wanted delay is then minus that).
inline Delays bare_latency(const gresik::Problem& problem) {
  gresik::PlanHold hold = hold_all(problem);
  gresik::HeldWants held;
  hold.wants = &held;
  for (const gresik::Corner& corner : problem.corners) hold.target[corner.name] = 0;
  auto start = std::chrono::steady_clock::now();
  gresik::plan_trunk(problem, hold);
  std::cout << "bare latency planned in " << seconds_since(start) << " s, pad floor " << held.floor[0] << " / "
            << held.floor[1] << " ps\n";
  Delays bare;
  for (const auto& [instance, added] : held.added) bare[instance] = {-added[0], -added[1]};
  CHECK(bare.size() == problem.partitions.size());
  return bare;
}

// the fastest pad element, the floor of pad delay that every branch keeps
inline std::array<double, 2> pad_floor_delay(const gresik::Problem& problem, const CornerLibraries& libraries) {
  std::array<double, 2> floor = {1e18, 1e18};
  for (const gresik::BalanceElement& pad : pad_elements(problem, libraries)) {
    floor[0] = std::min(floor[0], pad.slow);
    floor[1] = std::min(floor[1], pad.fast);
  }
  return floor;
}

inline std::array<double, 2> pad_floor_delay(const gresik::Problem& problem) {
  return pad_floor_delay(problem, corner_libraries(problem));
}

// wanted views
struct MainBranch {
  std::array<double, 2> latest, floor;
};

// Views that make every main branch equally late, so that it wants the
// floor alone, and every half-rate branch want the given delay more than a
// main branch does beyond that floor. The views are flat over the pin
// transition, so a branch's bare latency moves with its view alone and one
// held plan sets them. Gives the main branches' bare latency before the
// second set of views, and their floor.
inline MainBranch write_want_views(gresik::Problem& problem, const Delays& wants, const std::string& folder) {
  const std::array<double, 2> base = {200, 108};
  Delays insertion;
  for (const gresik::Partition& partition : problem.partitions) insertion[partition.instance] = base;
  write_views(problem, insertion, folder);
  Delays bare = bare_latency(problem);
  MainBranch main_branch = {{0, 0}, pad_floor_delay(problem)};

  for (const gresik::Partition& partition : problem.partitions)
    if (partition.group == gresik::Group::Main)
      for (int c : {0, 1}) main_branch.latest[c] = std::max(main_branch.latest[c], bare.at(partition.instance)[c]);
  for (const gresik::Partition& partition : problem.partitions)
    for (int c : {0, 1}) {
      double ahead =
          partition.group == gresik::Group::Half ? wants.at(partition.instance)[c] - main_branch.floor[c] : 0;
      insertion[partition.instance][c] = base[c] + main_branch.latest[c] - bare.at(partition.instance)[c] - ahead;
    }
  write_views(problem, insertion, folder);
  return main_branch;
}

// The least worst-corner error with which a want is met by a chain of up
// to three pads and trims above the branch and one or two pads of its own
// that keep the floor, from the elements' chain stage figures.
inline double least_error(const gresik::Problem& problem, const std::array<double, 2>& want) {
  CornerLibraries libraries = corner_libraries(problem);
  std::vector<gresik::BalanceElement> pads = pad_elements(problem, libraries);
  std::vector<gresik::BalanceElement> elements = pads;
  for (const gresik::BalanceElement& trim : trim_elements(problem, libraries)) elements.push_back(trim);
  std::array<double, 2> floor = pad_floor_delay(problem, libraries);

  auto sums = [](const std::vector<gresik::BalanceElement>& from, int most) {
    std::vector<std::array<double, 2>> all = {{0, 0}};
    size_t begin = 0;
    for (int k = 0; k < most; ++k) {
      size_t end = all.size();
      for (size_t i = begin; i < end; ++i)
        for (const gresik::BalanceElement& element : from)
          all.push_back({all[i][0] + element.slow, all[i][1] + element.fast});
      begin = end;
    }
    return all;
  };
  std::vector<std::array<double, 2>> own;
  for (const std::array<double, 2>& sum : sums(pads, 2))
    if (sum[0] >= floor[0] - 1e-9 && sum[1] >= floor[1] - 1e-9) own.push_back(sum);
  double least = 1e18;
  for (const std::array<double, 2>& above : sums(elements, 3))
    for (const std::array<double, 2>& mine : own)
      least = std::min(least,
                       std::max(std::fabs(above[0] + mine[0] - want[0]), std::fabs(above[1] + mine[1] - want[1])));
  return least;
}

// latency less offset less target at each corner, the late and early sides
// of the first mode averaged, by instance
inline Delays errors(const gresik::Problem& problem, const gresik::Plan& plan,
                     const std::map<std::string, double>& target, const Offsets& offset) {
  Offsets latency;
  for (const gresik::Prediction& prediction : plan.predictions)
    if (prediction.mode == problem.modes[0].name)
      latency[{prediction.instance, prediction.corner}] += prediction.latency / 2;
  Delays found;
  for (const gresik::Partition& partition : problem.partitions)
    for (int c : {0, 1}) {
      auto key = std::make_pair(partition.instance, problem.corners[c].name);
      CHECK(latency.count(key) && target.count(key.second));
      auto given = offset.find(key);
      found[partition.instance][c] =
          latency[key] - (given == offset.end() ? 0 : given->second) - target.at(key.second);
    }
  return found;
}

inline Offsets plan_offsets(const gresik::Plan& plan) {
  Offsets offset;
  for (const auto& [instance, corner, value] : plan.offsets) offset[{instance, corner}] = value;
  return offset;
}

// every branch of a free plan within half the band of its target at both corners
inline void check_within_band(const gresik::Problem& problem, const gresik::Plan& plan) {
  double half = problem.option("balance_band_ps", 0) / 2;
  CHECK(half > 0);
  std::map<std::string, std::string> unfixable;
  for (const auto& [instance, reason] : plan.unfixable) unfixable[instance] += reason + " ";
  for (const auto& [instance, error] : errors(problem, plan, plan.target, plan_offsets(plan))) {
    std::cout << instance << ": " << error[0] << " / " << error[1] << " ps from the target"
              << (unfixable.count(instance) ? ", unfixable: " + unfixable[instance] : "") << "\n";
    if (std::fabs(error[0]) > half || std::fabs(error[1]) > half)
      check::fail(__FILE__, __LINE__, instance + " ends outside half the balance band");
  }
}

// below-floor plans
struct HeldToWants {
  gresik::PlanHold hold;
  Offsets offset;
};

// Holds every branch to a target 150 ps past the latest bare latency, with
// offsets that leave each half-rate branch wanting low and each main branch
// its floor.
inline HeldToWants hold_to_wants(const gresik::Problem& problem, const Delays& bare,
                                 const std::array<double, 2>& floor, const std::array<double, 2>& low) {
  HeldToWants held = {hold_all(problem), {}};
  for (int c : {0, 1}) {
    double latest = 0;
    for (const auto& [instance, latency] : bare) latest = std::max(latest, latency[c]);
    held.hold.target[problem.corners[c].name] = std::ceil(latest) + 150;
  }
  for (const gresik::Partition& partition : problem.partitions)
    for (int c : {0, 1}) {
      const std::string& corner = problem.corners[c].name;
      std::array<double, 2> want = partition.group == gresik::Group::Half ? low : floor;
      double value = want[c] + bare.at(partition.instance)[c] - held.hold.target.at(corner);
      held.hold.offset[partition.instance][corner] = value;
      held.offset[{partition.instance, corner}] = value;
    }
  return held;
}

// A branch below the trims' floor must be listed so, with what is left at
// each corner, the slow corner first. The figures must match the
// predictions to 0.5 ps, since the reason is rounded and the predictions
// average the late and early sides.
inline void check_below_floor_reason(const gresik::Problem& problem, const std::map<std::string, std::string>& reasons,
                                     const std::string& instance, const std::array<double, 2>& left) {
  auto listed = reasons.find(instance);
  if (listed == reasons.end()) {
    check::fail(__FILE__, __LINE__, instance + " is not listed as below the trims' floor");
    return;
  }
  const std::string& reason = listed->second;
  std::cout << instance << ": " << reason << "\n";

  size_t previous = 0;
  for (int c : {0, 1}) {
    const std::string& corner = problem.corners[c].name;
    size_t at = reason.find(" ps at corner " + corner);
    if (at == std::string::npos || at < previous) {
      check::fail(__FILE__, __LINE__, "the reason gives no figure at corner " + corner + " in its place");
      continue;
    }
    previous = at;
    size_t begin = reason.find_last_of(' ', at - 1) + 1;
    double figure = std::stod(reason.substr(begin, at - begin));
    CHECK_NEAR(figure, left[c], 0.5);
  }
}

}  // namespace
