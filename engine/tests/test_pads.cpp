#include <algorithm>
#include <array>
#include <cmath>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "check.h"
#include "plan_records.h"
#include "pad_cases.h"
#include "gresik/balance.h"
#include "gresik/delay.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

// the plan read back as a tree of segments
struct Tree {
  const gresik::Plan* plan = nullptr;
  std::map<int, gresik::PlanSegment> segments;
  std::map<int, std::vector<int>> children;
  std::map<int, std::vector<const gresik::PlanCell*>> cells;
  std::map<std::string, int> sink_segment;
  std::map<int, std::set<std::string>> below;

  explicit Tree(const gresik::Plan& from, const gresik::Problem& problem) : plan(&from) {
    for (const gresik::PlanSegment& segment : from.segments) {
      segments[segment.id] = segment;
      if (segment.parent >= 0) children[segment.parent].push_back(segment.id);
    }
    for (const gresik::PlanCell& cell : from.cells) cells[cell.segment].push_back(&cell);
    std::map<std::string, int> net_segment(from.nets.begin(), from.nets.end());
    for (const gresik::PlanConn& conn : from.conns)
      for (const gresik::Partition& partition : problem.partitions)
        if (conn.instance == partition.instance && conn.pin == partition.clock_pin.pin)
          sink_segment[partition.instance] = net_segment[conn.net];
    for (const auto& [instance, segment] : sink_segment)
      for (int at = segment; at >= 0; at = segments[at].parent) below[at].insert(instance);
  }

  std::vector<const gresik::PlanCell*> with_role(int segment, gresik::CellRole role) const {
    std::vector<const gresik::PlanCell*> found;
    auto here = cells.find(segment);
    if (here != cells.end())
      for (const gresik::PlanCell* cell : here->second)
        if (cell->role == role) found.push_back(cell);
    return found;
  }

  bool leaf(int segment) const { return !children.count(segment); }

  int root(gresik::Group group) const {
    for (const auto& [id, segment] : segments)
      if (segment.parent < 0 && segment.group == group) return id;
    return -1;
  }

  // cells of a segment in signal order from its driver, as long as each net
  // feeds exactly one cell of the segment
  std::vector<const gresik::PlanCell*> chain(int segment, const std::string& start_instance,
                                             const std::string& start_pin) const {
    std::map<std::string, const gresik::PlanCell*> by_name;
    for (const gresik::PlanCell& cell : plan->cells) by_name[cell.name] = &cell;
    std::string net;
    for (const gresik::PlanConn& conn : plan->conns)
      if (conn.instance == start_instance && conn.pin == start_pin) net = conn.net;

    std::vector<const gresik::PlanCell*> found;
    while (!net.empty()) {
      std::vector<const gresik::PlanCell*> loads;
      for (const gresik::PlanConn& conn : plan->conns)
        if (conn.net == net && conn.pin == "A" && by_name.count(conn.instance) &&
            by_name[conn.instance]->segment == segment)
          loads.push_back(by_name[conn.instance]);
      if (loads.size() != 1 || found.size() > plan->cells.size()) break;
      found.push_back(loads[0]);
      net.clear();
      for (const gresik::PlanConn& conn : plan->conns)
        if (conn.instance == loads[0]->name && conn.pin == "Y") net = conn.net;
    }
    return found;
  }
};

std::multiset<std::string> masters(const std::vector<const gresik::PlanCell*>& cells) {
  std::multiset<std::string> found;
  for (const gresik::PlanCell* cell : cells) found.insert(cell->master);
  return found;
}

const gresik::Plan& shared_plan() {
  static const gresik::Plan plan = shared_plan_of(shared_case());
  return plan;
}

}  // namespace

// The main blocks share about (156, 78) ps beyond their floor, so one chain
// for it goes to the first merge point of the main group, in front of the
// reserve's last cell, and nothing is left for the merge points below. The
// bad twin gives the main blocks the half-rate blocks' timing, so that they
// share nothing and no chain may be hoisted.
TEST(test_pad_hoist_shared) {
  gresik::Problem problem = shared_case();
  gresik::Plan plan;
  if (check::bad) {
    for (gresik::Partition& partition : problem.partitions) partition.master = "blk_half";
    for (gresik::RootArrival& arrival : problem.root_arrivals)
      for (const gresik::RootArrival& half : problem.root_arrivals)
        if (arrival.group == gresik::Group::Main && half.group == gresik::Group::Half &&
            half.corner == arrival.corner && half.mode == arrival.mode && half.side == arrival.side)
          arrival.arrival = half.arrival;
    plan = gresik::plan_trunk(problem);
  } else {
    plan = shared_plan();
  }
  Tree tree(plan, problem);

  int main_root = tree.root(gresik::Group::Main), half_root = tree.root(gresik::Group::Half);
  CHECK(main_root >= 0 && half_root >= 0);
  std::vector<const gresik::PlanCell*> reserve = tree.with_role(half_root, gresik::CellRole::Reserve);
  CHECK(!reserve.empty());
  if (reserve.empty() || main_root < 0) return;

  // main root in signal order: the reserve's copy with the shared chain in front of its last cell
  std::vector<const gresik::PlanCell*> sequence = tree.chain(main_root, "u_clk_mux", "Y");
  std::vector<const gresik::PlanCell*> reserve_order = tree.chain(half_root, "u_clk_half", "Y");
  CHECK(sequence.size() == tree.cells[main_root].size());
  CHECK(reserve_order.size() == reserve.size());
  std::multiset<std::string> hoisted = masters(tree.with_role(main_root, gresik::CellRole::Pad));
  for (const gresik::PlanCell* cell : reserve) {
    auto match = hoisted.find(cell->master);
    CHECK(match != hoisted.end());
    if (match != hoisted.end()) hoisted.erase(match);
  }
  std::cout << "main root carries " << sequence.size() << " cells, " << hoisted.size() << " of them shared pads\n";
  CHECK(!hoisted.empty());
  if (sequence.size() > hoisted.size() && !reserve_order.empty()) {
    CHECK(sequence.back()->master == reserve_order.back()->master);
    std::vector<const gresik::PlanCell*> in_front(sequence.end() - 1 - hoisted.size(), sequence.end() - 1);
    CHECK(masters(in_front) == hoisted);
  }

  // nothing shared is left for a lower merge point
  for (const auto& [id, segment] : tree.segments) {
    if (id == main_root || id == half_root) continue;
    int pads = static_cast<int>(tree.with_role(id, gresik::CellRole::Pad).size());
    if (!tree.leaf(id) && pads > 0)
      check::fail(__FILE__, __LINE__, "segment " + std::to_string(id) + " above " +
                                          std::to_string(tree.below[id].size()) + " branches carries " +
                                          std::to_string(pads) + " pads");
  }
  CHECK(tree.with_role(half_root, gresik::CellRole::Pad).empty());
}

// With the half-rate arrivals 110 ps (slow) and 55 ps (fast) earlier, two
// main blocks share about one HB2xp67 beyond their floor. A chain of one cell
// saves its own input capacitance, well under 1 fF, and is still hoisted to
// the main root, because any saving counts. The bad twin gives the main
// blocks the half-rate blocks' master and arrivals, so that they share
// nothing beyond the floor.
TEST(test_pad_hoist_small_saving) {
  using gresik::Group;
  std::string early = check::bad ? "blk_half" : "blk_early";
  gresik::Problem problem = pad_problem({block("u_early0", early, Group::Main, 5000),
                                         block("u_early1", early, Group::Main, 30000),
                                         block("u_half0", "blk_half", Group::Half, 110000),
                                         block("u_half1", "blk_half", Group::Half, 135000)});
  for (gresik::RootArrival& arrival : problem.root_arrivals)
    if (arrival.group == Group::Half) arrival.arrival -= arrival.corner == "slow" ? 110 : 55;
  if (check::bad)
    for (gresik::RootArrival& arrival : problem.root_arrivals)
      for (const gresik::RootArrival& half : problem.root_arrivals)
        if (arrival.group == Group::Main && half.group == Group::Half && half.corner == arrival.corner &&
            half.mode == arrival.mode && half.side == arrival.side)
          arrival.arrival = half.arrival;
  gresik::Plan plan = gresik::plan_trunk(problem);
  Tree tree(plan, problem);

  int main_root = tree.root(Group::Main), half_root = tree.root(Group::Half);
  CHECK(main_root >= 0 && half_root >= 0);
  if (main_root < 0 || half_root < 0) return;
  std::multiset<std::string> hoisted = masters(tree.with_role(main_root, gresik::CellRole::Pad));
  for (const gresik::PlanCell* cell : tree.with_role(half_root, gresik::CellRole::Reserve)) {
    auto match = hoisted.find(cell->master);
    CHECK(match != hoisted.end());
    if (match != hoisted.end()) hoisted.erase(match);
  }
  std::map<std::string, Element> catalog = elements(problem);
  double capacitance = 0;
  for (const std::string& master : hoisted) capacitance += catalog.at(master).capacitance;
  std::cout << "main root carries " << hoisted.size() << " shared pads of " << capacitance << " fF\n";
  CHECK(!hoisted.empty());
  CHECK(capacitance < 1.0);
}

// Every branch keeps at least the delay of the fastest pad element in pads
// of its own, which takes one cell. The bad twin drops the own pads of one
// branch from the plan.
TEST(test_pad_floor_one_cell) {
  gresik::Problem problem = shared_case();
  gresik::Plan plan = shared_plan();
  if (check::bad) {
    Tree before(plan, problem);
    int segment = before.sink_segment["u_early1"];
    plan.cells.erase(std::remove_if(plan.cells.begin(), plan.cells.end(),
                                    [&](const gresik::PlanCell& cell) {
                                      return cell.segment == segment && cell.role == gresik::CellRole::Pad;
                                    }),
                     plan.cells.end());
  }
  Tree tree(plan, problem);
  std::map<std::string, Element> catalog = elements(problem);
  std::array<double, 2> floor = pad_floor(catalog);
  std::cout << "floor " << floor[0] << " ps slow, " << floor[1] << " ps fast\n";

  CHECK(tree.sink_segment.size() == problem.partitions.size());
  for (const auto& [instance, segment] : tree.sink_segment) {
    CHECK(tree.leaf(segment));
    std::vector<const gresik::PlanCell*> own = tree.with_role(segment, gresik::CellRole::Pad);
    double delay[2] = {0, 0};
    for (const gresik::PlanCell* cell : own) {
      if (!catalog.at(cell->master).pad) check::fail(__FILE__, __LINE__, instance + " has a pad of " + cell->master);
      for (int c : {0, 1}) delay[c] += catalog.at(cell->master).delay[c];
    }
    std::cout << instance << ": " << own.size() << " own pads, " << delay[0] << " / " << delay[1] << " ps\n";
    if (own.empty()) check::fail(__FILE__, __LINE__, instance + " has no pad of its own");
    for (int c : {0, 1})
      if (delay[c] < floor[c] - 1e-6)
        check::fail(__FILE__, __LINE__, instance + " keeps less than the floor at corner " + std::to_string(c));
  }

  // the branch that wants least is raised to the floor alone, one cell and
  // less than two of the fastest
  size_t fewest = plan.cells.size();
  double least[2] = {1e18, 1e18};
  for (const auto& [instance, segment] : tree.sink_segment) {
    std::vector<const gresik::PlanCell*> own = tree.with_role(segment, gresik::CellRole::Pad);
    fewest = std::min(fewest, own.size());
    double delay[2] = {0, 0};
    for (const gresik::PlanCell* cell : own)
      for (int c : {0, 1}) delay[c] += catalog.at(cell->master).delay[c];
    for (int c : {0, 1}) least[c] = std::min(least[c], delay[c]);
  }
  CHECK(fewest == 1);
  CHECK(least[0] < 2 * floor[0] && least[1] < 2 * floor[1]);
}

// After the fit in place the target at each corner is the middle of the
// spread of latency less offset, and no branch below a hoisted chain is left
// short of its floor by more than the pad tolerance. The bad twin moves the
// plan's target by one balance band.
TEST(test_fit_in_place) {
  gresik::Problem problem = shared_case();
  gresik::Plan plan = shared_plan();
  double band = problem.option("balance_band_ps", 0);
  if (check::bad)
    for (auto& [corner, target] : plan.target) target += band;

  std::map<std::pair<std::string, std::string>, double> offset, latency;
  for (const auto& [instance, corner, value] : plan.offsets) offset[{instance, corner}] = value;
  for (const gresik::Prediction& prediction : plan.predictions)
    if (prediction.mode == problem.modes[0].name) latency[{prediction.instance, prediction.corner}] += prediction.latency / 2;
  for (const gresik::Corner& corner : problem.corners) {
    double low = 1e18, high = -1e18;
    for (const gresik::Partition& partition : problem.partitions) {
      auto key = std::make_pair(partition.instance, corner.name);
      CHECK(offset.count(key) && latency.count(key));
      low = std::min(low, latency[key] - offset[key]);
      high = std::max(high, latency[key] - offset[key]);
    }
    std::cout << corner.name << ": latency less offset " << low << " to " << high << " ps, target "
              << plan.target[corner.name] << " ps\n";
    CHECK_NEAR(plan.target[corner.name], (low + high) / 2, 0.05);
  }

  // branches below the main group's shared chain keep at least the floor
  Tree tree(plan, problem);
  std::map<std::string, Element> catalog = elements(problem);
  std::array<double, 2> floor = pad_floor(catalog);
  double tolerance = band / 4;
  for (const std::string& instance : tree.below[tree.root(gresik::Group::Main)]) {
    double delay[2] = {0, 0};
    for (const gresik::PlanCell* cell : tree.with_role(tree.sink_segment[instance], gresik::CellRole::Pad))
      for (int c : {0, 1}) delay[c] += catalog.at(cell->master).delay[c];
    for (int c : {0, 1})
      if (delay[c] < floor[c] - tolerance)
        check::fail(__FILE__, __LINE__, instance + " is short of its floor below the shared chain");
  }
}

// An element of 2.5 ps counts as three steps of 1 ps, so four of them sit
// at step 12 although they give exactly the 10 ps wanted. The program must
// still reach them. The bad twin allows three elements only.
TEST(test_balance_step_rounding) {
  std::vector<gresik::BalanceElement> elements = {{"half_step", 2.5, 1.25, 0.3, 0.1}};
  gresik::BalanceResult result = gresik::balance(elements, 10, 5, 1, check::bad ? 3 : 8);
  std::cout << "(10, 5) met with " << result.chosen.size() << " elements, error " << result.error << " ps\n";
  CHECK(result.error <= 1);
}

TEST_MAIN
