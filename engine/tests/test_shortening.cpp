#include <algorithm>
#include <iostream>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "check.h"
#include "plan_records.h"
#include "pad_cases.h"
#include "gresik/model.h"

namespace {

// Two main blocks with 200 ps (slow) trees, five with 30 ps trees in a row
// beside them and two half-rate blocks further out. The short trees want
// about 170 ps more than the others, so three of them, whose merge point lies
// close to the main group's first one, share a chain that is not in front of
// a span buffer and ends on one. That chain is slower in place than its
// cells' sum by more than the pad tolerance, so the fit in place must
// shorten it. Trims are kept out by a trim step longer than any stretch,
// because a chain holding one costs its wire and would not be hoisted here.
gresik::Problem nested_case() {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_base0", "blk_base", Group::Main, 5000),
                                         block("u_base1", "blk_base", Group::Main, 30000),
                                         block("u_tiny0", "blk_tiny", Group::Main, 70000),
                                         block("u_tiny1", "blk_tiny", Group::Main, 95000),
                                         block("u_tiny2", "blk_tiny", Group::Main, 120000),
                                         block("u_tiny3", "blk_tiny", Group::Main, 145000),
                                         block("u_tiny4", "blk_tiny", Group::Main, 170000),
                                         block("u_half0", "blk_half", Group::Half, 225000),
                                         block("u_half1", "blk_half", Group::Half, 250000)},
                                        290000, 60000);
  for (gresik::Corner& corner : problem.corners)
    corner.liberty_files.push_back(cases + "/trim_blocks_" + corner.name + ".lib");
  problem.options["trim_step_um"] = "1000";
  return problem;
}

struct Segments {
  std::map<int, gresik::PlanSegment> by_id;
  std::set<int> parents;
  std::map<int, std::vector<const gresik::PlanCell*>> cells;
  std::map<int, std::set<std::string>> below;

  Segments(const gresik::Plan& plan, const gresik::Problem& problem) {
    for (const gresik::PlanSegment& segment : plan.segments) {
      by_id[segment.id] = segment;
      if (segment.parent >= 0) parents.insert(segment.parent);
    }
    for (const gresik::PlanCell& cell : plan.cells) cells[cell.segment].push_back(&cell);
    std::map<std::string, int> net_segment(plan.nets.begin(), plan.nets.end());
    for (const gresik::PlanConn& conn : plan.conns)
      for (const gresik::Partition& partition : problem.partitions)
        if (conn.instance == partition.instance && conn.pin == partition.clock_pin.pin && net_segment.count(conn.net))
          for (int at = net_segment[conn.net]; at >= 0 && by_id.count(at); at = by_id[at].parent)
            below[at].insert(partition.instance);
  }

  bool leaf(int id) const { return !parents.count(id); }

  bool has_role(int id, gresik::CellRole role) const {
    auto found = cells.find(id);
    if (found == cells.end()) return false;
    for (const gresik::PlanCell* cell : found->second)
      if (cell->role == role) return true;
    return false;
  }

  // hoisted chains below a group's first merge point
  std::vector<int> hoisted() const {
    std::vector<int> found;
    for (const auto& [id, segment] : by_id)
      if (segment.parent >= 0 && !leaf(id) && has_role(id, gresik::CellRole::Pad)) found.push_back(id);
    return found;
  }
};

// a segment's cells in signal order, as long as each net feeds one of them
std::vector<const gresik::PlanCell*> in_order(const gresik::Plan& plan,
                                              const std::vector<const gresik::PlanCell*>& cells,
                                              const std::map<std::string, const gresik::CatalogCell*>& catalog) {
  std::map<std::string, std::string> input, output;
  for (const gresik::PlanConn& conn : plan.conns)
    for (const gresik::PlanCell* cell : cells) {
      if (conn.instance != cell->name) continue;
      const gresik::CatalogCell* master = catalog.at(cell->master);
      if (conn.pin == master->input_pin) input[cell->name] = conn.net;
      if (conn.pin == master->output_pin) output[cell->name] = conn.net;
    }
  std::set<std::string> driven;
  for (const gresik::PlanCell* cell : cells) driven.insert(output[cell->name]);
  std::vector<const gresik::PlanCell*> order;
  for (const gresik::PlanCell* cell : cells)
    if (!driven.count(input[cell->name])) order.push_back(cell);
  if (order.size() != 1) return {};
  while (order.size() < cells.size()) {
    const gresik::PlanCell* next = nullptr;
    for (const gresik::PlanCell* cell : cells)
      if (input[cell->name] == output[order.back()->name]) next = next ? nullptr : cell;
    if (!next) return {};
    order.push_back(next);
  }
  return order;
}

// Every cell outside the branches' own segments where it was placed, and the
// last driver of each branch. The own pads of a branch come in front of its
// last driver, so a refit moves that driver along the row and renumbers the
// cells after it, and only its master is compared.
using Kept = std::tuple<int, int, std::string, long, long>;

std::set<Kept> kept_cells(const gresik::Plan& plan, const gresik::Problem& problem, bool with_own_pads) {
  Segments segments(plan, problem);
  std::set<Kept> found;
  for (const gresik::PlanCell& cell : plan.cells) {
    int role = static_cast<int>(cell.role);
    if (!segments.leaf(cell.segment))
      found.insert({cell.segment, role, cell.master, cell.origin.x, cell.origin.y});
    else if (cell.role != gresik::CellRole::Pad || with_own_pads)
      found.insert({cell.segment, role, cell.master, 0, 0});
  }
  return found;
}

}  // namespace

// The shortening of the fit in place, on a hoisted chain that the case
// makes slower in place than planned. A chain that is not in front of a span
// buffer still ends on the span buffer once shortened, and one in front of a
// span buffer has no driver of its own, so it holds pads and trims only.
// Feedback rounds never shorten: with feedback on the branches below the
// chain, every cell but the branches' own pads stays where the first round
// put it, and every last driver keeps its master. The bad twin expects the
// own pads to stay as well, which the feedback must change.
TEST(test_t1_shortening) {
  gresik::Problem problem = nested_case();
  gresik::Plan plan = shared_plan_of(problem);
  Segments segments(plan, problem);
  std::map<std::string, const gresik::CatalogCell*> catalog;
  for (const gresik::CatalogCell& cell : problem.cells) catalog[cell.master] = &cell;
  std::map<std::string, Element> timed = elements(problem);
  std::string strongest;
  for (const gresik::CatalogCell& cell : problem.cells)
    if (cell.kind == gresik::CellKind::Buffer &&
        (strongest.empty() || timed.at(cell.master).capacitance > timed.at(strongest).capacitance))
      strongest = cell.master;
  std::set<std::string> trim_drivers;
  for (const gresik::PlanTrim& trim : plan.trims) trim_drivers.insert(trim.driver);

  // hoisted chains below the main group's first merge point
  int free_standing = 0;
  std::set<std::string> fed_branches;
  for (int id : segments.hoisted()) {
    std::vector<const gresik::PlanCell*> order = in_order(plan, segments.cells[id], catalog);
    std::cout << "segment " << id << " above " << segments.below[id].size() << " branches:";
    for (const gresik::PlanCell* cell : order) std::cout << " " << cell->master;
    std::cout << "\n";
    CHECK(order.size() == segments.cells[id].size());
    if (order.empty()) continue;

    if (segments.has_role(id, gresik::CellRole::Buffer)) {
      CHECK(order.back()->role == gresik::CellRole::Buffer);
      for (const gresik::PlanCell* cell : order)
        if (cell->role == gresik::CellRole::Pad && !timed.at(cell->master).pad && !trim_drivers.count(cell->name))
          check::fail(__FILE__, __LINE__, "chain in front of a span buffer in segment " + std::to_string(id) +
                                              " holds " + cell->master);
      continue;
    }
    ++free_standing;
    fed_branches.insert(segments.below[id].begin(), segments.below[id].end());
    if (order.back()->master != strongest)
      check::fail(__FILE__, __LINE__, "chain of segment " + std::to_string(id) + " ends on " + order.back()->master);
  }
  CHECK(free_standing > 0);

  // The branches below the chain measured 30 ps late at the slow corner and
  // 15 ps at the fast one, as a route that extracts a third above its
  // estimate can. Less than the own pads' margin over the floor would leave
  // nothing to shorten.
  gresik::Problem fed = problem;
  for (const gresik::Mode& mode : problem.modes)
    for (const std::string& instance : fed_branches) {
      fed.feedback.push_back({instance, "slow", mode.name, 30});
      fed.feedback.push_back({instance, "fast", mode.name, 15});
    }
  gresik::Plan refit = shared_plan_of(fed);
  CHECK(kept_cells(plan, problem, true) != kept_cells(refit, problem, true));
  std::set<Kept> before = kept_cells(plan, problem, check::bad), after = kept_cells(refit, problem, check::bad);
  std::vector<Kept> changed;
  std::set_symmetric_difference(before.begin(), before.end(), after.begin(), after.end(), std::back_inserter(changed));
  for (const auto& [segment, role, master, x, y] : changed)
    check::fail(__FILE__, __LINE__, "feedback changed a " + master + " in segment " + std::to_string(segment));
}

TEST_MAIN
