#include <algorithm>
#include <array>
#include <cmath>
#include <iostream>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "check.h"
#include "plan_records.h"
#include "reserve_cases.h"
#include "gresik/balance.h"
#include "gresik/model.h"

namespace {

const gresik::Plan& reserve_plan() {
  static const gresik::Plan plan = shared_plan_of(reserve_case());
  return plan;
}

// latency less offset less target at each corner, the late and early sides
// of the first mode averaged, by instance
std::map<std::string, std::array<double, 2>> errors(const gresik::Problem& problem, const gresik::Plan& plan) {
  std::map<std::pair<std::string, std::string>, double> offset, latency;
  for (const auto& [instance, corner, value] : plan.offsets) offset[{instance, corner}] = value;
  for (const gresik::Prediction& prediction : plan.predictions)
    if (prediction.mode == problem.modes[0].name)
      latency[{prediction.instance, prediction.corner}] += prediction.latency / 2;
  std::map<std::string, std::array<double, 2>> found;
  for (const gresik::Partition& partition : problem.partitions)
    for (int c : {0, 1}) {
      auto key = std::make_pair(partition.instance, problem.corners[c].name);
      CHECK(offset.count(key) && latency.count(key) && plan.target.count(key.second));
      found[partition.instance][c] = latency[key] - offset[key] - plan.target.at(key.second);
    }
  return found;
}

// every reason the plan gives for an instance, joined
std::map<std::string, std::string> reasons(const gresik::Plan& plan) {
  std::map<std::string, std::string> found;
  for (const auto& [instance, reason] : plan.unfixable)
    found[instance] += (found[instance].empty() ? "" : "; ") + reason;
  return found;
}

std::map<int, gresik::Group> segment_groups(const gresik::Plan& plan) {
  std::map<int, gresik::Group> groups;
  for (const gresik::PlanSegment& segment : plan.segments) groups[segment.id] = segment.group;
  return groups;
}

// Main partitions 150 um farther from the root than the half-rate ones, and
// every partition of one master, with the half-rate group's start timed as
// the main group's. The groups then differ only by the main group's wire and
// span buffers, which the half-rate group lacks at a ratio cells can't give.
gresik::Problem distance_case() {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_near0", "blk_half", Group::Half, 30000),
                                         block("u_near1", "blk_half", Group::Half, 55000),
                                         block("u_far0", "blk_half", Group::Main, 155000),
                                         block("u_far1", "blk_half", Group::Main, 180000),
                                         block("u_far2", "blk_half", Group::Main, 205000)},
                                        300000, 20000);
  for (gresik::RootArrival& arrival : problem.root_arrivals) {
    if (arrival.group != Group::Half) continue;
    for (const gresik::RootArrival& main : problem.root_arrivals)
      if (main.group == Group::Main && main.corner == arrival.corner && main.mode == arrival.mode &&
          main.side == arrival.side)
        arrival.arrival = main.arrival;
  }
  use_fitted_figures(problem);
  return problem;
}

// a partition moved along the row as block() would place it at x
void move_to(gresik::Partition& partition, long x) {
  Block moved = block(partition.instance, partition.master, partition.group, x);
  partition.box = moved.box;
  partition.clock_pin.position = moved.pin;
}

// the farthest clock pin of a group from the main group's start, in um
double farthest_pin(const gresik::Problem& problem, gresik::Group group) {
  const gresik::Box& mux = problem.occupied.at("u_clk_mux");
  double farthest = 0;
  for (const gresik::Partition& partition : problem.partitions)
    if (partition.group == group)
      farthest = std::max(farthest, static_cast<double>(std::labs(partition.clock_pin.position.x - mux.x0) +
                                                        std::labs(partition.clock_pin.position.y - mux.y0)) /
                                        problem.dbu);
  return farthest;
}

}  // namespace

// Rises and differences at slow-to-fast ratios 1.3 and 1.5, among them the
// design review's (81, 62) ps stretch and (51.1, 34.8) ps rise, are met
// within half the balance band by the balance program on pads and trims.
// Every pad is at a ratio of 1.9 or more, so each answer holds a trim. The
// bad twin offers the pads alone.
TEST(test_u1_trim_balance) {
  gresik::Problem problem = reserve_case();
  CornerLibraries libraries = corner_libraries(problem);
  std::vector<gresik::BalanceElement> elements = pad_elements(problem, libraries);
  size_t pads = elements.size();
  std::vector<gresik::BalanceElement> trims = trim_elements(problem, libraries);
  CHECK(!trims.empty());
  if (!check::bad) elements.insert(elements.end(), trims.begin(), trims.end());
  for (const gresik::BalanceElement& element : elements)
    std::cout << element.name << ": " << element.slow << " / " << element.fast << " ps, ratio "
              << element.slow / element.fast << "\n";

  double half = problem.option("balance_band_ps", 0) / 2, step = problem.option("dp_step_ps", 1);
  CHECK(half > 0);
  // every want is above the smallest element, which no chain can undercut
  const std::vector<std::array<double, 2>> wants = {{26, 20}, {52, 40}, {30, 20}, {60, 40}, {81, 62}, {51.1, 34.8}};
  int mixed = 0;
  for (const std::array<double, 2>& want : wants) {
    gresik::BalanceResult result = gresik::balance(elements, want[0], want[1], step);
    int trims_chosen = 0;
    for (int index : result.chosen) trims_chosen += index >= static_cast<int>(pads);
    int cells_chosen = static_cast<int>(result.chosen.size()) - trims_chosen;
    mixed += trims_chosen > 0 && cells_chosen > 0;
    std::cout << "want " << want[0] << " / " << want[1] << ": " << trims_chosen << " trims and " << cells_chosen
              << " cells give " << result.slow << " / " << result.fast << " ps, error " << result.error << " ps\n";
    if (result.error > half)
      check::fail(__FILE__, __LINE__,
                  "want " + std::to_string(want[0]) + " / " + std::to_string(want[1]) + " is met only to " +
                      std::to_string(result.error) + " ps");
    CHECK(trims_chosen > 0);
  }
  CHECK(mixed > 0);
}

// A trim's delay is the chain stage figure of the span buffer driving its
// length of the lowest horizontal clock layer, with that layer's resistance
// divided by the width factor. Each trim the plan makes is checked against
// its cells, and each way to take a reserve element out against that figure,
// to 0.1 ps. The bad twin divides the resistance by twice the width factor.
TEST(test_u1_trim_delay) {
  gresik::Problem problem = reserve_case();
  const gresik::Plan& plan = reserve_plan();
  CornerLibraries libraries = corner_libraries(problem);
  double factor = (check::bad ? 2 : 1) * width_factor(problem);

  // the specification's figure for the fastest pad
  for (const gresik::CatalogCell& cell : problem.cells)
    if (cell.master == "HB1xp67_ASAP7_75t_R") {
      Stage stage = chain_stage(problem, libraries, cell, cell_width_um(problem, cell), width_factor(problem));
      std::cout << cell.master << ": " << stage.delay[0] << " / " << stage.delay[1] << " ps\n";
      CHECK_NEAR(stage.delay[0], 27.25, 0.01);
      CHECK_NEAR(stage.delay[1], 12.86, 0.01);
    }
  const gresik::CatalogCell& buffer = span_buffer(problem, libraries);
  std::map<std::string, const gresik::CatalogCell*> catalog;
  for (const gresik::CatalogCell& cell : problem.cells) catalog[cell.master] = &cell;
  std::map<std::string, const gresik::PlanCell*> cells;
  for (const gresik::PlanCell& cell : plan.cells) cells[cell.name] = &cell;
  std::set<std::string> nets;
  for (const auto& [net, segment] : plan.nets) nets.insert(net);

  // the trims as placed
  std::map<std::string, const gresik::PlanTrim*> trims;
  for (const gresik::PlanTrim& trim : plan.trims) {
    trims[trim.name] = &trim;
    std::cout << "trim " << trim.name << ": " << trim.length << " dbu, "
              << (trim.role == gresik::CellRole::Reserve ? "reserve" : "pad") << "\n";
    CHECK(nets.count(trim.net));
    if (!cells.count(trim.driver) || !cells.count(trim.load)) {
      check::fail(__FILE__, __LINE__, "trim " + trim.name + " names a cell the plan does not hold");
      continue;
    }
    const gresik::PlanCell& driver = *cells[trim.driver];
    const gresik::PlanCell& load = *cells[trim.load];
    CHECK(driver.master == buffer.master);
    if (driver.origin.y != load.origin.y)
      check::fail(__FILE__, __LINE__, "trim " + trim.name + " runs from row y " + std::to_string(driver.origin.y) +
                                          " to row y " + std::to_string(load.origin.y));
    long driver_end = driver.origin.x + catalog.at(driver.master)->width;
    long load_end = load.origin.x + catalog.at(load.master)->width;
    long gap = load.origin.x >= driver_end ? load.origin.x - driver_end : driver.origin.x - load_end;
    if (gap != trim.length)
      check::fail(__FILE__, __LINE__, "trim " + trim.name + " records " + std::to_string(trim.length) +
                                          " dbu, its cells lie " + std::to_string(gap) + " dbu apart");
    bool driven = false, loaded = false;
    for (const gresik::PlanConn& conn : plan.conns) {
      driven |= conn.net == trim.net && conn.instance == trim.driver && conn.pin == buffer.output_pin;
      loaded |= conn.net == trim.net && conn.instance == trim.load && conn.pin == catalog.at(load.master)->input_pin;
    }
    CHECK(driven && loaded);
  }
  CHECK(!plan.trims.empty());

  // what each way of taking an element out removes
  int checked = 0;
  for (const gresik::PlanRemoval& removal : plan.removals) {
    std::array<double, 2> expected = {0, 0};
    if (trims.count(removal.element)) {
      const gresik::PlanTrim& trim = *trims[removal.element];
      double length = static_cast<double>(trim.length) / problem.dbu;
      gresik::BalanceElement whole = trim_element(problem, libraries, length, factor);
      expected = {whole.slow, whole.fast};
      if (removal.left >= 0) {
        gresik::BalanceElement rest =
            trim_element(problem, libraries, static_cast<double>(removal.left) / problem.dbu, factor);
        expected = {whole.slow - rest.slow, whole.fast - rest.fast};
      }
    } else if (cells.count(removal.element)) {
      const gresik::CatalogCell& cell = *catalog.at(cells[removal.element]->master);
      CHECK(removal.left == -1);
      Stage stage = chain_stage(problem, libraries, cell, cell_width_um(problem, cell), factor);
      expected = {stage.delay[0], stage.delay[1]};
    } else {
      check::fail(__FILE__, __LINE__, "removable " + removal.element + " is neither a trim nor a cell of the plan");
      continue;
    }
    ++checked;
    if (std::fabs(removal.slow - expected[0]) > 0.1 || std::fabs(removal.fast - expected[1]) > 0.1)
      check::fail(__FILE__, __LINE__,
                  removal.element + " left " + std::to_string(removal.left) + " removes " +
                      std::to_string(removal.slow) + " / " + std::to_string(removal.fast) + " ps, expected " +
                      std::to_string(expected[0]) + " / " + std::to_string(expected[1]) + " ps");
  }
  std::cout << checked << " ways to take a reserve element out\n";
  CHECK(checked > 0);
}

// One group reaches its partitions 150 um farther from the root than the
// other. The group nearer the root gets the missing wire delay as trims,
// and every partition ends within half the balance band of the target at
// both corners unless the plan lists it as unfixable with a reason. The bad
// twin makes the trim step longer than any stretch may be, so no trim fits.
TEST(test_u2_group_wire) {
  gresik::Problem problem = distance_case();
  double near = farthest_pin(problem, gresik::Group::Half), far = farthest_pin(problem, gresik::Group::Main);
  std::cout << "farthest pins " << near << " and " << far << " um from the root\n";
  CHECK(far >= near + 150);
  if (check::bad) problem.options["trim_step_um"] = "1000";

  gresik::Plan plan = gresik::plan_trunk(problem);
  std::map<int, gresik::Group> groups = segment_groups(plan);
  int near_trims = 0;
  for (const gresik::PlanTrim& trim : plan.trims)
    if (trim.role == gresik::CellRole::Pad && groups.count(trim.segment) && groups[trim.segment] == gresik::Group::Half)
      ++near_trims;
  std::cout << near_trims << " trims in the nearer group\n";
  CHECK(near_trims > 0);

  std::map<std::string, std::string> unfixable = reasons(plan);
  double half = problem.option("balance_band_ps", 0) / 2;
  for (const auto& [instance, error] : errors(problem, plan)) {
    std::cout << instance << ": " << error[0] << " / " << error[1] << " ps from the target"
              << (unfixable.count(instance) ? ", unfixable: " + unfixable[instance] : "") << "\n";
    if (unfixable.count(instance)) {
      CHECK(!unfixable[instance].empty());
      continue;
    }
    if (std::fabs(error[0]) > half || std::fabs(error[1]) > half)
      check::fail(__FILE__, __LINE__, instance + " ends outside half the balance band and is not listed");
  }
}

// The far partitions' trees are 60 ps (slow) and 46 ps (fast) longer than
// the near ones', a ratio of 1.3 on top of the wire between the groups. With
// no trim to be had, the near group wants delay below the ratio of any of
// its pads, so the plan names a branch it leaves short, with the wanted
// delay and the ratios, and every branch it does not list ends within half
// the balance band. The reserve is the first release's, since a reserve for
// rises at 1.3 needs trims. The bad twin gives both groups the near master
// and sets the far partitions among the near ones, so that neither group
// reaches much farther than the other. No want then lies below the pads'
// ratios and no branch is named.
TEST(test_u2_difference_reported) {
  gresik::Problem problem = distance_case();
  const std::map<std::string, long> among = {
      {"u_near0", 30000}, {"u_far0", 55000}, {"u_far1", 80000}, {"u_near1", 105000}, {"u_far2", 130000}};
  for (gresik::Partition& partition : problem.partitions) {
    partition.master = partition.group == gresik::Group::Main && !check::bad ? "blk_deep" : "blk_base";
    if (check::bad) move_to(partition, among.at(partition.instance));
  }
  std::cout << "farthest pins " << farthest_pin(problem, gresik::Group::Half) << " and "
            << farthest_pin(problem, gresik::Group::Main) << " um from the root\n";
  for (gresik::Corner& corner : problem.corners)
    corner.liberty_files.push_back(cases + "/trim_blocks_" + corner.name + ".lib");
  problem.options["trim_step_um"] = "1000";
  problem.options.erase("reserve_ratio_low");
  problem.options.erase("reserve_ratio_high");
  gresik::Plan plan = gresik::plan_trunk(problem);

  std::map<std::string, std::string> unfixable = reasons(plan);
  double half = problem.option("balance_band_ps", 0) / 2;
  int named = 0;
  for (const auto& [instance, error] : errors(problem, plan)) {
    std::cout << instance << ": " << error[0] << " / " << error[1] << " ps from the target"
              << (unfixable.count(instance) ? ", unfixable: " + unfixable[instance] : "") << "\n";
    bool outside = std::fabs(error[0]) > half || std::fabs(error[1]) > half;
    if (!unfixable.count(instance)) {
      if (outside) check::fail(__FILE__, __LINE__, instance + " ends outside half the balance band and is not listed");
      continue;
    }
    const std::string& reason = unfixable[instance];
    if (check::contains(reason, "ratio") && figures(reason).size() >= 4) ++named;
  }
  CHECK(named > 0);
}

TEST_MAIN
