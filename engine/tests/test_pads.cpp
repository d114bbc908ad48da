#include <algorithm>
#include <array>
#include <cmath>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "check.h"
#include "gresik/balance.h"
#include "gresik/delay.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

const std::string cases = GRESIK_CASES_DIR;

std::string kit_lib(const std::string& name) {
  const char* flow_home = std::getenv("FLOW_HOME");
  CHECK(flow_home != nullptr);
  return std::string(flow_home ? flow_home : "") + "/platforms/asap7/lib/NLDM/" + name;
}

struct Block {
  std::string instance, master;
  gresik::Group group;
  gresik::Box box;
  gresik::Point pin;
};

// blocks in a row along the bottom of the die, and the root cells in the
// channel above them
gresik::Problem pad_problem(const std::vector<Block>& blocks, long width = 160000, long root_x = 80000) {
  gresik::Problem problem;
  problem.design = "pad_case";
  problem.dbu = 1000;
  problem.die = {0, 0, width, 90000};
  problem.sites.push_back({"asap7sc7p5t", 54, 270});
  for (int i = 0; i * 270 + 270 <= 90000; ++i)
    problem.rows.push_back({"ROW_" + std::to_string(i), "asap7sc7p5t", 0, i * 270L,
                            i % 2 ? gresik::Orient::FS : gresik::Orient::N, static_cast<int>(width / 54), 54});
  problem.layers.push_back({"M4", 4, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M5", 5, gresik::Direction::Vertical, 128, 64});
  problem.layers.push_back({"M6", 6, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M7", 7, gresik::Direction::Vertical, 128, 64});
  problem.clock_layer_low = "M6";
  problem.clock_layer_high = "M7";

  problem.occupied["u_clk_mux"] = {root_x, 40230, root_x + 540, 40500};
  problem.occupied["u_clk_div"] = {root_x, 38070, root_x + 1080, 38340};
  problem.occupied["u_clk_half"] = {root_x + 1998, 36180, root_x + 2376, 36450};

  for (const auto& [name, tag] : {std::pair<std::string, std::string>{"slow", "SS"}, {"fast", "FF"}}) {
    gresik::Corner corner;
    corner.name = name;
    corner.derate = 0.05;
    corner.liberty_files = {kit_lib("asap7sc7p5t_AO_RVT_" + tag + "_nldm_211120.lib.gz"),
                            kit_lib("asap7sc7p5t_INVBUF_RVT_" + tag + "_nldm_220122.lib.gz"),
                            kit_lib("asap7sc7p5t_SEQ_RVT_" + tag + "_nldm_220123.lib"),
                            cases + "/blocks_" + name + ".lib", cases + "/pads_" + name + ".lib"};
    corner.layer_rc["M6"] = {0.0118619, 0.176146};
    corner.layer_rc["M7"] = {0.0125311, 0.14703};
    corner.via_resistance["M6"] = 0.0082;
    problem.corners.push_back(corner);
  }
  problem.modes = {{"func", 600}, {"ref", 800}};

  bool half = false;
  for (const Block& block : blocks) {
    gresik::Partition item;
    item.instance = block.instance;
    item.master = block.master;
    item.box = block.box;
    item.halo = 1000;
    item.group = block.group;
    item.clock_pin = {"clk", block.pin, "M5"};
    problem.partitions.push_back(item);
    problem.free_layers[block.master] = {"M6", "M7"};
    half |= block.group == gresik::Group::Half;
  }

  problem.starts.push_back({gresik::Group::Main, "u_clk_mux", "Y"});
  problem.root_stages.push_back({gresik::Group::Main, 0, "clk", "clk", gresik::StageKind::Port});
  problem.root_stages.push_back({gresik::Group::Main, 1, "u_clk_mux", "AO22x2_ASAP7_75t_R", gresik::StageKind::Mux});
  if (half) {
    problem.starts.push_back({gresik::Group::Half, "u_clk_half", "Y"});
    problem.root_stages.push_back(
        {gresik::Group::Half, 0, "u_clk_div", "DFFHQNx1_ASAP7_75t_R", gresik::StageKind::Divider});
    problem.root_stages.push_back(
        {gresik::Group::Half, 1, "u_clk_half", "BUFx4_ASAP7_75t_R", gresik::StageKind::GenCell});
  }
  problem.root_selects.push_back({"func", "u_clk_mux", "A2", 1});
  problem.root_selects.push_back({"ref", "u_clk_mux", "B2", 1});
  for (const char* mode : {"func", "ref"}) {
    problem.root_arrivals.push_back({gresik::Group::Main, "slow", mode, gresik::Side::Late, 42, 18});
    problem.root_arrivals.push_back({gresik::Group::Main, "slow", mode, gresik::Side::Early, 38, 18});
    problem.root_arrivals.push_back({gresik::Group::Main, "fast", mode, gresik::Side::Late, 22, 10});
    problem.root_arrivals.push_back({gresik::Group::Main, "fast", mode, gresik::Side::Early, 20, 10});
    if (!half) continue;
    problem.root_arrivals.push_back({gresik::Group::Half, "slow", mode, gresik::Side::Late, 194, 18});
    problem.root_arrivals.push_back({gresik::Group::Half, "slow", mode, gresik::Side::Early, 176, 18});
    problem.root_arrivals.push_back({gresik::Group::Half, "fast", mode, gresik::Side::Late, 90, 10});
    problem.root_arrivals.push_back({gresik::Group::Half, "fast", mode, gresik::Side::Early, 81, 10});
  }

  for (const auto& [master, cell_width] : std::vector<std::pair<std::string, long>>{
           {"BUFx4_ASAP7_75t_R", 378}, {"BUFx8_ASAP7_75t_R", 648}, {"BUFx12f_ASAP7_75t_R", 972}})
    problem.cells.push_back({master, gresik::CellKind::Buffer, cell_width, 270, "A", "Y"});
  for (const auto& [master, cell_width] : std::vector<std::pair<std::string, long>>{
           {"HB1xp67_ASAP7_75t_R", 216}, {"HB2xp67_ASAP7_75t_R", 270}, {"HB4xp67_ASAP7_75t_R", 378}})
    problem.cells.push_back({master, gresik::CellKind::Delay, cell_width, 270, "A", "Y"});

  problem.options = {
      {"grid_pitch", "2"},        {"span_wire_ps", "50"},    {"max_pin_slew_ps", "80"},  {"pin_slew_ps", "40"},
      {"pin_slew_band_ps", "20"}, {"offset_window_ps", "6"}, {"balance_band_ps", "5"},   {"hold_margin_ps", "5"},
      {"derate_charge", "0.1"},   {"reserve_slow_ps", "70"}, {"reserve_fast_ps", "40"},  {"dp_step_ps", "1"},
      {"wire_cost", "1"},         {"via_cost", "2"},         {"tolerance_ps", "2.5"},
  };
  return problem;
}

// a 20 um block with its pin in the middle of its top edge
Block block(const std::string& instance, const std::string& master, gresik::Group group, long x) {
  return {instance, master, group, {x, 5000, x + 20000, 25000}, {x + 10000, 25000}};
}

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

// each catalog cell timed driving another of its kind, slow and fast, with
// the pads among them: at most four times the least input capacitance per ps
struct Element {
  double delay[2] = {0, 0};
  double capacitance = 0;
  bool pad = false;
};

std::map<std::string, Element> elements(const gresik::Problem& problem) {
  std::map<std::string, Element> found;
  for (size_t c = 0; c < 2; ++c) {
    gresik::LibrarySet libraries;
    for (const std::string& file : problem.corners[c].liberty_files) libraries.add(gresik::read_liberty(file));
    for (const gresik::CatalogCell& cell : problem.cells) {
      double capacitance = libraries.find(cell.master)->pins.at(cell.input_pin).capacitance;
      double slew = 40, delay = 0;
      for (int i = 0; i < 4; ++i) {
        gresik::StageTiming timing = gresik::stage_timing(libraries, cell.master, cell.input_pin, cell.output_pin,
                                                          slew, 0, {{0, 0, capacitance}});
        slew = timing.load_slew[0];
        delay = timing.load_delay[0];
      }
      found[cell.master].delay[c] = delay;
      if (c == 0) found[cell.master].capacitance = capacitance;
    }
  }
  double least = 1e18;
  for (const auto& [master, element] : found) least = std::min(least, element.capacitance / element.delay[0]);
  for (auto& [master, element] : found) element.pad = element.capacitance / element.delay[0] <= 4 * least + 1e-12;
  return found;
}

std::array<double, 2> pad_floor(const std::map<std::string, Element>& catalog) {
  std::array<double, 2> floor = {1e18, 1e18};
  for (const auto& [master, element] : catalog)
    if (element.pad)
      for (int c : {0, 1}) floor[c] = std::min(floor[c], element.delay[c]);
  return floor;
}

// four main blocks, whose tree ends earlier than the half-rate group's by
// about (156, 78) ps, and two half-rate blocks
gresik::Problem shared_case() {
  using gresik::Group;
  return pad_problem({block("u_early0", "blk_early", Group::Main, 5000),
                      block("u_early1", "blk_early", Group::Main, 30000),
                      block("u_early2", "blk_early", Group::Main, 55000),
                      block("u_early3", "blk_early", Group::Main, 80000),
                      block("u_half0", "blk_half", Group::Half, 110000),
                      block("u_half1", "blk_half", Group::Half, 135000)});
}

const gresik::Plan& shared_plan() {
  static const gresik::Plan plan = gresik::plan_trunk(shared_case());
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
