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
#include "low_ratio_cases.h"
#include "plan_records.h"
#include "reserve_cases.h"
#include "gresik/incremental.h"
#include "gresik/model.h"

namespace {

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

// The views' wants, checked against a held plan of the new views.
gresik::Problem with_wants(gresik::Problem problem, const Delays& wants, const std::string& folder) {
  MainBranch main_branch = write_want_views(problem, wants, folder);

  Delays check_bare = bare_latency(problem);
  for (const std::string& instance : crypto) {
    std::array<double, 2> want;
    for (int c : {0, 1}) want[c] = main_branch.latest[c] - check_bare.at(instance)[c] + main_branch.floor[c];
    std::cout << instance << " wants " << want[0] << " / " << want[1] << " ps against a main branch at the floor of "
              << main_branch.floor[0] << " / " << main_branch.floor[1] << " ps\n";
    for (int c : {0, 1})
      if (std::fabs(want[c] - wants.at(instance)[c]) > 0.05)
        check::fail(__FILE__, __LINE__, instance + " is set up to want " + std::to_string(want[c]) +
                                            " ps at corner " + problem.corners[c].name);
  }
  return problem;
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

  check_within_band(problem, plan);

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

  auto [hold, offset] = hold_to_wants(problem, bare, floor, low);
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
    check_below_floor_reason(problem, reasons, instance, left);
  }
}

TEST_MAIN
