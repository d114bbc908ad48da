#include <algorithm>
#include <array>
#include <cmath>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"
#include "plan_records.h"
#include "reserve_cases.h"
#include "gresik/incremental.h"
#include "gresik/model.h"

namespace {

using Delays = std::map<std::string, std::array<double, 2>>;

const std::vector<std::string> crypto = {"u_crypto0", "u_crypto1", "u_crypto2"};

// Three half-rate partitions next to the root and five main ones along the
// row beyond them, whose farthest clock pin is 200 um farther from the root
// than the half-rate group's, with the full flow's cell list, the fitted
// layer figures and the one-stage reserve.
gresik::Problem near_group_case() {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_crypto0", "blk_half", Group::Half, 30000),
                                         block("u_crypto1", "blk_half", Group::Half, 55000),
                                         block("u_crypto2", "blk_half", Group::Half, 80000),
                                         block("u_link0", "blk_half", Group::Main, 180000),
                                         block("u_link1", "blk_half", Group::Main, 205000),
                                         block("u_hub", "blk_half", Group::Main, 230000),
                                         block("u_link2", "blk_half", Group::Main, 255000),
                                         block("u_link3", "blk_half", Group::Main, 280000)},
                                        520000, 20000);
  use_fitted_figures(problem);
  problem.options.erase("reserve_ratio_low");
  problem.options.erase("reserve_ratio_high");
  return problem;
}

// A library with one master per partition, named after it, whose max clock
// tree path is flat over the pin transition. The min path is 8% shorter.
void write_views(gresik::Problem& problem, const Delays& insertion, const std::string& folder) {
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

gresik::PlanHold hold_all(const gresik::Problem& problem) {
  gresik::PlanHold hold;
  for (const gresik::Partition& partition : problem.partitions) hold.instances.insert(partition.instance);
  return hold;
}

// Each instance's latency before its pads, as a plan held to a zero target
// and zero offsets gives it back (its wanted delay is then minus that).
Delays bare_latency(const gresik::Problem& problem) {
  gresik::PlanHold hold = hold_all(problem);
  gresik::HeldWants held;
  hold.wants = &held;
  for (const gresik::Corner& corner : problem.corners) hold.target[corner.name] = 0;
  gresik::plan_trunk(problem, hold);
  Delays bare;
  for (const auto& [instance, added] : held.added) bare[instance] = {-added[0], -added[1]};
  CHECK(bare.size() == problem.partitions.size());
  return bare;
}

// The fastest pad element, the floor of pad delay that every branch keeps.
std::array<double, 2> pad_floor_delay(const gresik::Problem& problem) {
  CornerLibraries libraries = corner_libraries(problem);
  std::array<double, 2> floor = {1e18, 1e18};
  for (const gresik::BalanceElement& pad : pad_elements(problem, libraries)) {
    floor[0] = std::min(floor[0], pad.slow);
    floor[1] = std::min(floor[1], pad.fast);
  }
  return floor;
}

// Views that make every main branch equally late, so that it wants the
// floor alone, and every half-rate branch want the given delay more than a
// main branch does beyond that floor.
gresik::Problem with_wants(gresik::Problem problem, const Delays& wants, const std::string& folder) {
  const std::array<double, 2> base = {200, 108};
  Delays insertion;
  for (const gresik::Partition& partition : problem.partitions) insertion[partition.instance] = base;
  write_views(problem, insertion, folder);
  Delays bare = bare_latency(problem);
  std::array<double, 2> floor = pad_floor_delay(problem);

  std::array<double, 2> latest = {0, 0};
  for (const gresik::Partition& partition : problem.partitions)
    if (partition.group == gresik::Group::Main)
      for (int c : {0, 1}) latest[c] = std::max(latest[c], bare.at(partition.instance)[c]);
  for (const gresik::Partition& partition : problem.partitions)
    for (int c : {0, 1}) {
      double ahead = partition.group == gresik::Group::Half ? wants.at(partition.instance)[c] - floor[c] : 0;
      insertion[partition.instance][c] = base[c] + latest[c] - bare.at(partition.instance)[c] - ahead;
    }
  write_views(problem, insertion, folder);

  Delays check_bare = bare_latency(problem);
  for (const std::string& instance : crypto) {
    std::array<double, 2> want;
    for (int c : {0, 1}) want[c] = latest[c] - check_bare.at(instance)[c] + floor[c];
    std::cout << instance << " wants " << want[0] << " / " << want[1] << " ps against a main branch at the floor of "
              << floor[0] << " / " << floor[1] << " ps\n";
    for (int c : {0, 1})
      if (std::fabs(want[c] - wants.at(instance)[c]) > 0.05)
        check::fail(__FILE__, __LINE__, instance + " is set up to want " + std::to_string(want[c]) +
                                            " ps at corner " + problem.corners[c].name);
  }
  return problem;
}

// The least worst-corner error with which a want is met by a chain of up
// to three pads and trims above the branch and one or two pads of its own
// that keep the floor, from the elements' chain stage figures.
double least_error(const gresik::Problem& problem, const std::array<double, 2>& want) {
  CornerLibraries libraries = corner_libraries(problem);
  std::vector<gresik::BalanceElement> pads = pad_elements(problem, libraries);
  std::vector<gresik::BalanceElement> elements = pads;
  for (const gresik::BalanceElement& trim : trim_elements(problem, libraries)) elements.push_back(trim);
  std::array<double, 2> floor = pad_floor_delay(problem);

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
      least = std::min(least, std::max(std::fabs(above[0] + mine[0] - want[0]), std::fabs(above[1] + mine[1] - want[1])));
  return least;
}

// latency less offset less target at each corner, the late and early sides
// of the first mode averaged, by instance
Delays errors(const gresik::Problem& problem, const gresik::Plan& plan, const std::map<std::string, double>& target,
              const std::map<std::pair<std::string, std::string>, double>& offset) {
  std::map<std::pair<std::string, std::string>, double> latency;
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

std::map<std::pair<std::string, std::string>, double> plan_offsets(const gresik::Plan& plan) {
  std::map<std::pair<std::string, std::string>, double> offset;
  for (const auto& [instance, corner, value] : plan.offsets) offset[{instance, corner}] = value;
  return offset;
}

std::map<int, gresik::Group> segment_groups(const gresik::Plan& plan) {
  std::map<int, gresik::Group> groups;
  for (const gresik::PlanSegment& segment : plan.segments) groups[segment.id] = segment.group;
  return groups;
}

}  // namespace

// The second arrangement's crypto engines, nearer the root than the main
// group, want (100.3, 67.8), (104.0, 71.3) and (107.9, 74.9) ps against a
// main branch that keeps only its floor. The first and last are the wants
// the planner reported there, and the middle one is interpolated between
// them. The schedule may move each by up to its offset window, and raises
// every want alike where its cone asks. Their common low-ratio content must
// be placed once, as trim on the half-rate group's start before it splits,
// each branch trimmed only for its own difference, and every branch must
// end within half the balance band of its target at both corners. The plan
// must give the trims' capacitance, the shared part and bar 4's margin
// against the baseline. The bad twin makes the trim step longer than any
// stretch may be, so no trim fits.
TEST(test_v3_shared_trim) {
  gresik::Problem problem = near_group_case();
  Delays wants = {{"u_crypto0", {100.3, 67.8}}, {"u_crypto1", {104.0, 71.3}}, {"u_crypto2", {107.9, 74.9}}};
  std::string folder = check::scratch();
  problem = with_wants(problem, wants, folder);
  const double baseline = 300;
  problem.options["baseline_capacitance_ff"] = "300";
  if (check::bad) problem.options["trim_step_um"] = "1000";
  gresik::Plan plan = gresik::plan_trunk(problem);

  // every branch within half the band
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

  // one shared trim, on the segment that feeds every crypto engine
  std::map<int, std::set<std::string>> owners = gresik::segment_owners(plan);
  std::map<int, gresik::Group> groups = segment_groups(plan);
  std::map<gresik::Group, std::set<std::string>> members;
  for (const gresik::Partition& partition : problem.partitions) members[partition.group].insert(partition.instance);
  std::set<int> shared_segments;
  std::map<std::set<std::string>, double> partial_um;
  double shared_um = 0;
  for (const gresik::PlanTrim& trim : plan.trims) {
    double length = static_cast<double>(trim.length) / problem.dbu;
    bool half_group = groups.count(trim.segment) && groups[trim.segment] == gresik::Group::Half;
    std::cout << "trim " << trim.name << ": " << length << " um on segment " << trim.segment << ", "
              << (trim.role == gresik::CellRole::Reserve ? "reserve" : "pad") << "\n";
    if (trim.role != gresik::CellRole::Pad || !half_group) continue;
    const std::set<std::string>& fed = owners[trim.segment];
    if (fed == members[gresik::Group::Half]) {
      shared_segments.insert(trim.segment);
      shared_um += length;
    } else {
      partial_um[fed] += length;
    }
  }
  std::cout << shared_um << " um of shared trim on " << shared_segments.size() << " segments\n";
  CHECK(shared_segments.size() == 1);
  CHECK(shared_um > 0);
  for (const auto& [fed, length] : partial_um) {
    std::string names;
    for (const std::string& instance : fed) names += (names.empty() ? "" : " ") + instance;
    std::cout << names << ": " << length << " um of trim below the split\n";
    if (length >= shared_um) check::fail(__FILE__, __LINE__, names + " carry the shared trim again");
  }

  // the trims' capacitance, each with its driver's input, and bar 4
  CornerLibraries libraries = corner_libraries(problem);
  double driver = input_capacitance(libraries.at[0], span_buffer(problem, libraries));
  double per_um = problem.corners[0].layer_rc.at(trim_layer(problem)).capacitance_per_um;
  double trims_ff = 0, shared_ff = 0;
  for (const gresik::PlanTrim& trim : plan.trims) {
    double capacitance = driver + per_um * static_cast<double>(trim.length) / problem.dbu;
    trims_ff += capacitance;
    gresik::Group group = groups.count(trim.segment) ? groups[trim.segment] : gresik::Group::Main;
    if (owners[trim.segment] == members[group]) shared_ff += capacitance;
  }
  PlanRecords records = plan_records(plan, folder);
  std::vector<double> capacitance = records.figures("capacitance", 3);
  std::vector<double> bar = records.figures("capacitance_bar", 3);
  if (capacitance.size() == 3 && bar.size() == 3) {
    std::cout << "planned trunk " << capacitance[0] << " fF, trims " << capacitance[1] << " fF (expected "
              << trims_ff << "), shared " << capacitance[2] << " fF (expected " << shared_ff << "); bar "
              << bar[1] << " fF of baseline " << bar[0] << " fF, margin " << bar[2] << " fF\n";
    double tolerance = 0.2 * std::max<size_t>(1, plan.trims.size());
    CHECK_NEAR(capacitance[1], trims_ff, tolerance);
    CHECK_NEAR(capacitance[2], shared_ff, tolerance);
    CHECK(capacitance[2] > 0 && capacitance[0] > capacitance[1]);
    CHECK_NEAR(bar[0], baseline, 1e-6);
    CHECK_NEAR(bar[1], 0.85 * baseline, 0.01);
    CHECK_NEAR(bar[2], bar[1] - capacitance[0], 0.01);
  }
}

// The crypto engines each want (60, 55) ps, a ratio of 1.09 that no element
// within the span limit reaches, in a plan held to a target and offsets
// that fix those wants, as incremental mode holds them. Any chain that can
// reach it leaves the branch late at the slow corner and early at the fast
// one, and the planner must centre that error between the corners and list
// each branch as below the trims' floor, with what is left at each corner,
// the slow corner first.
// The error is taken as centred when the mean of the two corners' errors
// lies within half the balance band of zero, and the worse of them must
// lie within half the band of the least that any chain of the elements
// leaves. The figures in the reason must match
// the predictions to 0.5 ps, since the reason is rounded and the
// predictions here average the late and early sides. The bad twin asks for
// (60, 30) ps, a ratio of 2.0 that pads give.
TEST(test_v3_below_floor) {
  gresik::Problem problem = near_group_case();
  std::array<double, 2> low = check::bad ? std::array<double, 2>{60, 30} : std::array<double, 2>{60, 55};
  Delays bare = bare_latency(problem);
  std::array<double, 2> floor = pad_floor_delay(problem);

  gresik::PlanHold hold = hold_all(problem);
  for (int c : {0, 1}) {
    double latest = 0;
    for (const auto& [instance, latency] : bare) latest = std::max(latest, latency[c]);
    hold.target[problem.corners[c].name] = std::ceil(latest) + 150;
  }
  std::map<std::pair<std::string, std::string>, double> offset;
  for (const gresik::Partition& partition : problem.partitions)
    for (int c : {0, 1}) {
      const std::string& corner = problem.corners[c].name;
      std::array<double, 2> want = partition.group == gresik::Group::Half ? low : floor;
      double value = want[c] + bare.at(partition.instance)[c] - hold.target.at(corner);
      hold.offset[partition.instance][corner] = value;
      offset[{partition.instance, corner}] = value;
    }
  gresik::HeldWants held;
  hold.wants = &held;
  gresik::Plan plan = gresik::plan_trunk(problem, hold);
  Delays error = errors(problem, plan, hold.target, offset);
  double half = problem.option("balance_band_ps", 0) / 2;
  double least = least_error(problem, low);
  std::cout << "least worst-corner error of any chain " << least << " ps\n";
  for (const auto& [instance, left] : error)
    std::cout << instance << " wants " << held.added[instance][0] << " / " << held.added[instance][1]
              << " ps, left " << left[0] << " / " << left[1] << " ps\n";
  for (const gresik::PlanTrim& trim : plan.trims)
    std::cout << "trim " << trim.name << ": " << static_cast<double>(trim.length) / problem.dbu << " um on segment "
              << trim.segment << "\n";
  std::map<std::string, std::string> reasons;
  for (const auto& [instance, text] : plan.unfixable)
    if (text.rfind("below the trims' floor", 0) == 0) reasons[instance] = text;

  for (const std::string& instance : crypto) {
    const std::array<double, 2>& left = error[instance];
    for (int c : {0, 1}) CHECK_NEAR(held.added[instance][c], low[c], 0.05);
    CHECK(left[0] > 0 && left[1] < 0);
    if (std::fabs(left[0] + left[1]) / 2 > half)
      check::fail(__FILE__, __LINE__, instance + " is left " + std::to_string(left[0]) + " ps slow and " +
                                          std::to_string(left[1]) + " ps fast, not centred");
    if (std::max(left[0], -left[1]) > least + half)
      check::fail(__FILE__, __LINE__, instance + " is left more than half the band beyond the least error");

    if (!reasons.count(instance)) {
      check::fail(__FILE__, __LINE__, instance + " is not listed as below the trims' floor");
      continue;
    }
    const std::string& reason = reasons[instance];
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
      size_t start = reason.find_last_of(' ', at - 1) + 1;
      double figure = std::stod(reason.substr(start, at - start));
      CHECK_NEAR(figure, left[c], 0.5);
    }
  }
}

TEST_MAIN
