#include <zlib.h>

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <queue>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "check.h"
#include "low_ratio_cases.h"
#include "reserve_cases.h"
#include "gresik/delay.h"
#include "gresik/incremental.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

const std::vector<std::string> every_flavor = {"SL", "L", "R", "SRAM"};

// trunk list
std::vector<gresik::CatalogCell> trunk_cells(const std::vector<std::string>& flavors) {
  using gresik::CellKind;
  const std::vector<std::tuple<std::string, CellKind, long>> sizes = {
      {"BUFx4", CellKind::Buffer, 378},    {"BUFx8", CellKind::Buffer, 648},   {"BUFx12f", CellKind::Buffer, 972},
      {"BUFx16f", CellKind::Buffer, 1188}, {"BUFx24", CellKind::Buffer, 1620}, {"INVx4", CellKind::Inverter, 324},
      {"INVx8", CellKind::Inverter, 540},  {"INVx13", CellKind::Inverter, 810}, {"HB1xp67", CellKind::Delay, 216},
      {"HB2xp67", CellKind::Delay, 270},   {"HB3xp67", CellKind::Delay, 324},  {"HB4xp67", CellKind::Delay, 378}};
  std::vector<gresik::CatalogCell> cells;
  for (const auto& [size, kind, width] : sizes)
    for (const std::string& flavor : flavors)
      cells.push_back({size + "_ASAP7_75t_" + flavor, kind, width, 270, "A", "Y"});
  return cells;
}

// the fitted layer figures and the given cell list, with every flavor's
// Liberty loaded whatever the list
void use_cells(gresik::Problem& problem, const std::vector<gresik::CatalogCell>& cells) {
  use_fitted_figures(problem);
  problem.options.erase("reserve_ratio_low");
  problem.options.erase("reserve_ratio_high");
  problem.cells = cells;
  for (gresik::Corner& corner : problem.corners) {
    std::string tag = corner.name == "slow" ? "SS" : "FF";
    auto at = std::find_if(corner.liberty_files.begin(), corner.liberty_files.end(),
                           [](const std::string& file) { return check::contains(file, "_INVBUF_RVT_"); });
    CHECK(at != corner.liberty_files.end());
    for (const char* threshold : {"LVT", "SLVT", "SRAM"})
      at = corner.liberty_files.insert(
               at + 1, kit_lib(std::string("asap7sc7p5t_INVBUF_") + threshold + "_" + tag + "_nldm_220122.lib.gz"));
  }
}

// Three half-rate partitions next to the root and two main ones beyond
// them, whose farthest clock pin is 150 um farther from the root than the
// half-rate group's. The one-stage reserve is sized for the crypto engine's
// measured netlist drop, (24, 17) ps, in place of the default (70, 40),
// because the search for the range it takes back grows with its magnitude
// and took half the plan's time with the 48 cells.
gresik::Problem flavor_case(const std::vector<gresik::CatalogCell>& cells) {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_crypto0", "blk_half", Group::Half, 30000),
                                         block("u_crypto1", "blk_half", Group::Half, 55000),
                                         block("u_crypto2", "blk_half", Group::Half, 80000),
                                         block("u_link0", "blk_half", Group::Main, 205000),
                                         block("u_hub", "blk_half", Group::Main, 230000)},
                                        360000, 20000);
  use_cells(problem, cells);
  problem.options["reserve_slow_ps"] = "24";
  problem.options["reserve_fast_ps"] = "17";
  return problem;
}

// main blocks alone, two of whose own trees end (70, 35) ps earlier than
// the other two
gresik::Problem main_case(const std::vector<gresik::CatalogCell>& cells) {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_early0", "blk_early", Group::Main, 5000),
                                         block("u_late0", "blk_late", Group::Main, 30000),
                                         block("u_early1", "blk_early", Group::Main, 110000),
                                         block("u_late1", "blk_late", Group::Main, 135000)});
  use_cells(problem, cells);
  return problem;
}

gresik::Plan timed_plan(const gresik::Problem& problem) {
  auto start = std::chrono::steady_clock::now();
  gresik::Plan plan = gresik::plan_trunk(problem);
  std::cout << "planned in " << seconds_since(start) << " s\n";
  return plan;
}

gresik::Problem with_wants(gresik::Problem problem, const Delays& wants, const std::string& folder) {
  std::array<double, 2> floor = write_want_views(problem, wants, folder).floor;
  for (const std::string& instance : crypto)
    std::cout << instance << " wants " << wants.at(instance)[0] << " / " << wants.at(instance)[1]
              << " ps against a main branch at the floor of " << floor[0] << " / " << floor[1] << " ps\n";
  return problem;
}

// masters and trims of each segment, with the instances it feeds
void describe(const gresik::Plan& plan) {
  std::map<int, std::set<std::string>> owners = gresik::segment_owners(plan);
  std::map<int, std::map<std::string, int>> masters;
  for (const gresik::PlanCell& cell : plan.cells) ++masters[cell.segment][cell.master];
  for (const auto& [segment, count] : masters) {
    std::string fed, held;
    for (const std::string& instance : owners[segment]) fed += " " + instance;
    for (const auto& [master, number] : count) held += " " + std::to_string(number) + " " + master;
    std::cout << "segment " << segment << " (feeds" << fed << "):" << held << "\n";
  }
  for (const gresik::PlanTrim& trim : plan.trims)
    std::cout << "trim " << trim.name << ": " << trim.length << " dbu on segment " << trim.segment << ", "
              << (trim.role == gresik::CellRole::Reserve ? "reserve" : "pad") << "\n";
}

// wants at one slow-to-fast ratio, 100 to 108 ps slow
Delays wants_at(double ratio) {
  Delays wants;
  for (size_t i = 0; i < crypto.size(); ++i) {
    double slow = 100 + 4.0 * static_cast<double>(i);
    wants[crypto[i]] = {slow, slow / ratio};
  }
  return wants;
}

// A free plan of the flavor case whose crypto engines want the given
// delays must end every branch within half the band. The bad twin has the
// RVT list and no trim that fits a stretch, so neither flavors nor wire can
// lower the ratio of what the crypto branches get.
void check_wants_met(const Delays& wants) {
  gresik::Problem problem = flavor_case(trunk_cells(check::bad ? std::vector<std::string>{"R"} : every_flavor));
  if (check::bad) problem.options["trim_step_um"] = "1000";
  problem = with_wants(problem, wants, check::scratch());
  gresik::Plan plan = timed_plan(problem);
  describe(plan);
  check_within_band(problem, plan);
}

// plan net timing
// Transition at every load of every trunk net at one corner, late side of
// the first mode, from the planned wires. A net is an RC tree of its wire
// segments, joined where their ends meet, with each load's input and 0.1 fF
// of pin access at its pin. The driver sees the tree as a pi model from its
// admittance moments, and each load the Elmore delay from the driver. Via
// resistance is left out.
struct LoadTransition {
  std::string net, driver, driver_master, load;
  double slew = 0, wire_um = 0;
};

struct WireGraph {
  std::vector<gresik::Point> nodes;
  // neighbour, resistance (kohm), capacitance (fF)
  std::vector<std::vector<std::tuple<int, double, double>>> edges;

  int node(const gresik::Point& at) {
    for (size_t i = 0; i < nodes.size(); ++i)
      if (nodes[i].x == at.x && nodes[i].y == at.y) return static_cast<int>(i);
    nodes.push_back(at);
    edges.emplace_back();
    return static_cast<int>(nodes.size() - 1);
  }
};

std::vector<LoadTransition> plan_transitions(const gresik::Problem& problem, const gresik::Plan& plan, int corner,
                                             const gresik::LibrarySet& libraries) {
  std::map<std::string, const gresik::PlanCell*> cells;
  for (const gresik::PlanCell& cell : plan.cells) cells[cell.name] = &cell;
  std::map<std::string, const gresik::CatalogCell*> catalog;
  for (const gresik::CatalogCell& cell : problem.cells) catalog[cell.master] = &cell;
  std::map<std::string, const gresik::Partition*> partitions;
  for (const gresik::Partition& partition : problem.partitions) partitions[partition.instance] = &partition;
  std::map<std::string, std::vector<const gresik::PlanConn*>> conns;
  for (const gresik::PlanConn& conn : plan.conns) conns[conn.net].push_back(&conn);
  std::map<std::string, std::vector<const gresik::PlanWire*>> wires;
  for (const gresik::PlanWire& wire : plan.wires) wires[wire.net].push_back(&wire);
  double width_factor = problem.option("trunk_width_factor", 2.0);
  const gresik::Corner& at_corner = problem.corners[corner];

  auto centre = [&](const gresik::PlanCell& cell) {
    const gresik::CatalogCell* master = catalog.at(cell.master);
    return gresik::Point{cell.origin.x + master->width / 2, cell.origin.y + master->height / 2};
  };
  auto input_cap = [&](const std::string& master, const std::string& pin) {
    const gresik::LibCell* found = libraries.find(master);
    CHECK(found != nullptr && found->pins.count(pin));
    return found && found->pins.count(pin) ? found->pins.at(pin).capacitance + pin_access_ff : 0.0;
  };

  // slew at each net's driver input, or at a group start's output as the problem gives it
  std::map<std::string, double> net_slew;
  std::set<std::string> start_nets;
  std::map<std::string, gresik::Point> start_at;
  for (const gresik::GroupStart& start : problem.starts) {
    for (const gresik::PlanConn& conn : plan.conns)
      if (conn.instance == start.instance && conn.pin == start.pin) {
        for (const gresik::RootArrival& root : problem.root_arrivals)
          if (root.group == start.group && root.corner == at_corner.name && root.mode == problem.modes[0].name &&
              root.side == gresik::Side::Late)
            net_slew[conn.net] = root.slew;
        start_nets.insert(conn.net);
        const gresik::Box& box = problem.occupied.at(start.instance);
        start_at[conn.net] = {(box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2};
      }
  }
  std::map<std::string, std::string> net_of_driver;
  for (const auto& [net, list] : conns)
    if (!list.empty() && cells.count(list.front()->instance)) net_of_driver[list.front()->instance] = net;

  std::vector<LoadTransition> found;
  std::queue<std::string> ready;
  for (const auto& [net, slew] : net_slew) ready.push(net);
  std::set<std::string> done;
  while (!ready.empty()) {
    std::string net = ready.front();
    ready.pop();
    if (!done.insert(net).second) continue;
    const std::vector<const gresik::PlanConn*>& pins = conns[net];
    if (pins.empty()) {
      check::fail(__FILE__, __LINE__, "net " + net + " has no connections");
      continue;
    }

    // the wire tree, each segment split where another's end lies on it
    WireGraph graph;
    std::vector<std::tuple<gresik::Point, gresik::Point, std::string>> segments;
    for (const gresik::PlanWire* wire : wires[net]) {
      graph.node({wire->span.x0, wire->span.y0});
      graph.node({wire->span.x1, wire->span.y1});
      segments.emplace_back(gresik::Point{wire->span.x0, wire->span.y0}, gresik::Point{wire->span.x1, wire->span.y1},
                            wire->layer);
    }
    std::set<std::tuple<int, int, std::string>> seen_edges;
    double wire_um = 0;
    for (const auto& [from, to, layer] : segments) {
      std::vector<std::pair<long, int>> along;
      for (size_t i = 0; i < graph.nodes.size(); ++i) {
        const gresik::Point& p = graph.nodes[i];
        bool on = from.y == to.y ? p.y == from.y && p.x >= from.x && p.x <= to.x
                                 : p.x == from.x && p.y >= from.y && p.y <= to.y;
        if (on) along.push_back({from.y == to.y ? p.x : p.y, static_cast<int>(i)});
      }
      std::sort(along.begin(), along.end());
      const gresik::LayerRc& rc = at_corner.layer_rc.at(layer);
      for (size_t k = 1; k < along.size(); ++k) {
        int a = along[k - 1].second, b = along[k].second;
        if (!seen_edges.insert({std::min(a, b), std::max(a, b), layer}).second) continue;
        double length = static_cast<double>(along[k].first - along[k - 1].first) / problem.dbu;
        double r = rc.resistance_per_um / width_factor * length, c = rc.capacitance_per_um * length;
        graph.edges[a].push_back({b, r, c});
        graph.edges[b].push_back({a, r, c});
        wire_um += length;
      }
    }

    // driver and load positions
    const gresik::PlanConn& driver = *pins.front();
    bool from_start = start_nets.count(net) > 0;
    gresik::Point driver_at = from_start ? start_at.at(net) : centre(*cells.at(driver.instance));
    std::vector<std::tuple<std::string, std::string, gresik::Point, double>> loads;  // instance pin at cap
    for (size_t i = 1; i < pins.size(); ++i) {
      const gresik::PlanConn& load = *pins[i];
      if (cells.count(load.instance)) {
        loads.emplace_back(load.instance, load.pin, centre(*cells.at(load.instance)),
                           input_cap(cells.at(load.instance)->master, load.pin));
      } else if (partitions.count(load.instance)) {
        const gresik::Partition& partition = *partitions.at(load.instance);
        loads.emplace_back(load.instance, load.pin, partition.clock_pin.position,
                           input_cap(partition.master, partition.clock_pin.pin));
      } else {
        check::fail(__FILE__, __LINE__, "net " + net + " loads " + load.instance + ", neither a cell nor a partition");
      }
    }

    // nearest node to the driver, when the start cell's own wire is not planned
    int root = -1;
    if (!graph.nodes.empty()) {
      long best = -1;
      for (size_t i = 0; i < graph.nodes.size(); ++i) {
        long distance = std::labs(graph.nodes[i].x - driver_at.x) + std::labs(graph.nodes[i].y - driver_at.y);
        if (best < 0 || distance < best) {
          best = distance;
          root = static_cast<int>(i);
        }
      }
      if (!from_start && best != 0)
        check::fail(__FILE__, __LINE__, "the wire of net " + net + " does not start at its driver " + driver.instance);
    }

    // tree from the driver, loads hung on their nodes
    size_t count = graph.nodes.size();
    std::vector<int> parent(count, -1), order;
    std::vector<double> up_r(count, 0), up_c(count, 0), pin_cap(count, 0);
    std::vector<int> load_node(loads.size(), -1);
    for (size_t l = 0; l < loads.size(); ++l) {
      const gresik::Point& at = std::get<2>(loads[l]);
      for (size_t i = 0; i < count; ++i)
        if (graph.nodes[i].x == at.x && graph.nodes[i].y == at.y) load_node[l] = static_cast<int>(i);
      if (load_node[l] < 0 && count > 0)
        check::fail(__FILE__, __LINE__, "load " + std::get<0>(loads[l]) + " of net " + net + " is off its wire");
      if (load_node[l] >= 0) pin_cap[load_node[l]] += std::get<3>(loads[l]);
    }
    if (root >= 0) {
      std::vector<bool> reached(count, false);
      std::queue<int> visit;
      visit.push(root);
      reached[root] = true;
      while (!visit.empty()) {
        int u = visit.front();
        visit.pop();
        order.push_back(u);
        for (const auto& [v, r, c] : graph.edges[u])
          if (!reached[v]) {
            reached[v] = true;
            parent[v] = u;
            up_r[v] = r;
            up_c[v] = c;
            visit.push(v);
          }
      }
    }

    // capacitance below each node, admittance moments, Elmore delay
    std::vector<double> below(count, 0);
    std::vector<std::array<double, 3>> moments(count, {0, 0, 0});
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
      int u = *it;
      below[u] += pin_cap[u];
      moments[u][0] += pin_cap[u];
      if (parent[u] < 0) continue;
      below[parent[u]] += below[u] + up_c[u];
      std::array<double, 3> m = moments[u];
      constexpr int sections = 4;
      double r = up_r[u] / sections, c = up_c[u] / sections;
      for (int k = 0; k < sections; ++k) {
        m[0] += c / 2;
        m = {m[0], m[1] + r * m[0] * m[0], m[2] + 2 * r * m[0] * m[1] + r * r * m[0] * m[0] * m[0]};
        m[0] += c / 2;
      }
      for (int k = 0; k < 3; ++k) moments[parent[u]][k] += m[k];
    }
    std::vector<double> elmore(count, 0), path_r(count, 0);
    for (int u : order)
      if (parent[u] >= 0) {
        elmore[u] = elmore[parent[u]] + up_r[u] * (up_c[u] / 2 + below[u]);
        path_r[u] = path_r[parent[u]] + up_r[u];
      }
    std::array<double, 3> total = root >= 0 ? moments[root] : std::array<double, 3>{0, 0, 0};
    if (root < 0)
      for (const auto& load : loads) total[0] += std::get<3>(load);

    // slews at the loads
    std::vector<double> slews(loads.size(), 0);
    double input_slew = net_slew.at(net);
    if (from_start) {
      for (size_t l = 0; l < loads.size(); ++l)
        slews[l] = gresik::wire_slew(input_slew, load_node[l] >= 0 ? elmore[load_node[l]] : 0);
    } else {
      const gresik::PlanCell& cell = *cells.at(driver.instance);
      const gresik::CatalogCell* master = catalog.at(cell.master);
      std::vector<gresik::StageLoad> stage_loads;
      for (size_t l = 0; l < loads.size(); ++l) {
        int n = load_node[l];
        double r = n >= 0 ? path_r[n] : 0, delay = n >= 0 ? elmore[n] : 0, cap = std::get<3>(loads[l]);
        stage_loads.push_back({r, r > 0 ? std::max(0.0, delay / r - cap) : 0.0, cap});
      }
      gresik::PiModel pi = gresik::pi_from_moments(total[0], total[1], total[2]);
      gresik::StageTiming timing = gresik::stage_timing(libraries, cell.master, master->input_pin, master->output_pin,
                                                        input_slew, pi, stage_loads);
      slews = timing.load_slew;
    }
    for (size_t l = 0; l < loads.size(); ++l) {
      const std::string& instance = std::get<0>(loads[l]);
      found.push_back({net, driver.instance, from_start ? "" : cells.at(driver.instance)->master,
                       instance + "/" + std::get<1>(loads[l]), slews[l], wire_um});
      auto next = net_of_driver.find(instance);
      if (next != net_of_driver.end() && !net_slew.count(next->second)) {
        net_slew[next->second] = slews[l];
        ready.push(next->second);
      }
    }
  }
  for (const auto& [net, pins] : conns)
    if (!done.count(net)) check::fail(__FILE__, __LINE__, "net " + net + " is not reached from a group start");
  return found;
}

// cell leakage
// A cell's leakage is its cell_leakage_power or, where the library gives
// none, as asap7 does, the sum of its leakage_power groups without a when
// condition, in nW.
std::map<std::string, double> liberty_leakage(const std::string& path, const std::set<std::string>& wanted) {
  gzFile file = gzopen(path.c_str(), "rb");
  CHECK(file != nullptr);
  std::map<std::string, double> found;
  if (!file) return found;
  std::string text;
  char buffer[1 << 16];
  for (int got; (got = gzread(file, buffer, sizeof buffer)) > 0;) text.append(buffer, static_cast<size_t>(got));
  gzclose(file);

  if (std::none_of(wanted.begin(), wanted.end(),
                   [&](const std::string& cell) { return check::contains(text, "cell (" + cell + ")"); }))
    return found;
  double unit_nw = 0;
  size_t unit_at = text.find("leakage_power_unit");
  if (unit_at != std::string::npos) {
    size_t open = text.find('"', unit_at), close = text.find('"', open + 1);
    std::string unit = text.substr(open + 1, close - open - 1);
    size_t used = 0;
    double scale = std::stod(unit, &used);
    std::string prefix = unit.substr(used);
    const std::map<std::string, double> prefixes = {{"fW", 1e-6}, {"pW", 1e-3}, {"nW", 1},
                                                    {"uW", 1e3},  {"mW", 1e6},  {"W", 1e9}};
    if (prefixes.count(prefix)) unit_nw = scale * prefixes.at(prefix);
  }
  if (unit_nw == 0) check::fail(__FILE__, __LINE__, path + " gives no leakage_power_unit that reads");

  for (const std::string& cell : wanted) {
    size_t start = text.find("cell (" + cell + ")");
    if (start == std::string::npos) continue;
    size_t end = text.find("\n  cell (", start + 1);
    std::string body = text.substr(start, end == std::string::npos ? std::string::npos : end - start);
    // cell-level attributes and groups sit before the first pin group
    body = body.substr(0, body.find("\n    pin ("));
    double total = 0;
    bool given = false;
    size_t attribute = body.find("cell_leakage_power");
    if (attribute != std::string::npos) {
      total = std::stod(body.substr(body.find(':', attribute) + 1));
      given = true;
    } else {
      for (size_t at = body.find("leakage_power ()"); at != std::string::npos;
           at = body.find("leakage_power ()", at + 1)) {
        std::string group = body.substr(at, body.find('}', at) - at);
        if (check::contains(group, "when")) continue;
        total += std::stod(group.substr(group.find(':', group.find("value")) + 1));
        given = true;
      }
    }
    if (given) found[cell] = total * unit_nw;
  }
  return found;
}

std::vector<std::string> read_lines(const std::string& path) {
  std::ifstream in(path);
  CHECK(in.good());
  std::vector<std::string> lines;
  for (std::string line; std::getline(in, line);) lines.push_back(line);
  return lines;
}

void write_lines(const std::string& path, const std::vector<std::string>& lines) {
  std::ofstream out(path);
  for (const std::string& line : lines) out << line << "\n";
  CHECK(out.good());
}

std::vector<std::string> words(const std::string& line) {
  std::istringstream fields(line);
  std::vector<std::string> found;
  for (std::string word; fields >> word;) found.push_back(word);
  return found;
}

}  // namespace

// The second arrangement's crypto engines, nearer the root than the main
// group, want (100.3, 67.8), (104.0, 71.3) and (107.9, 74.9) ps against a
// main branch that keeps only its floor, ratios of 1.44 to 1.48. With the
// four flavors of every size they must be met within half the band at both
// corners with no wire trim on any crypto branch, own or shared, as a slow
// flavor on the main group's stretch and fast pads on the crypto branches
// allow. The bad twin has the RVT list, which needs trim or misses.
TEST(test_w1_crypto_wants) {
  gresik::Problem problem = flavor_case(trunk_cells(check::bad ? std::vector<std::string>{"R"} : every_flavor));
  Delays wants = {{"u_crypto0", {100.3, 67.8}}, {"u_crypto1", {104.0, 71.3}}, {"u_crypto2", {107.9, 74.9}}};
  problem = with_wants(problem, wants, check::scratch());
  gresik::Plan plan = timed_plan(problem);
  describe(plan);
  check_within_band(problem, plan);

  std::map<int, std::set<std::string>> owners = gresik::segment_owners(plan);
  for (const gresik::PlanTrim& trim : plan.trims) {
    if (trim.role != gresik::CellRole::Pad) continue;
    for (const std::string& instance : crypto)
      if (owners[trim.segment].count(instance))
        check::fail(__FILE__, __LINE__, "trim " + trim.name + " on segment " + std::to_string(trim.segment) +
                                            " feeds " + instance);
  }
}

// Wants at a slow-to-fast ratio of 1.3, below the least flavor and the
// trims' floor, are met within the band by slow flavors on the main
// group's stretch together with trim and fast pads on the crypto side.
TEST(test_w1_ratio_13) { check_wants_met(wants_at(1.3)); }

TEST(test_w1_ratio_15) { check_wants_met(wants_at(1.5)); }

// The crypto engines each want (60, 55) ps, a ratio of 1.09 below every
// element of the 48-cell list and below the trims' floor, in a plan held to
// a target and offsets that fix those wants. The branch must end with its
// error centred between the corners, as small as the elements allow, and
// be listed as below the trims' floor with what is left at each corner,
// the slow corner first. The figures in the reason must match the
// predictions to 0.5 ps, since the reason is rounded and the predictions
// here average the late and early sides. The bad twin asks for (60, 30) ps,
// a ratio of 2.0 that pads give, which must not be listed.
TEST(test_w1_below_floor_named) {
  gresik::Problem problem = flavor_case(trunk_cells(every_flavor));
  std::array<double, 2> low = check::bad ? std::array<double, 2>{60, 30} : std::array<double, 2>{60, 55};
  Delays bare = bare_latency(problem);
  std::array<double, 2> floor = pad_floor_delay(problem, corner_libraries(problem));

  auto [hold, offset] = hold_to_wants(problem, bare, floor, low);
  gresik::HeldWants held;
  hold.wants = &held;
  auto start = std::chrono::steady_clock::now();
  gresik::Plan plan = gresik::plan_trunk(problem, hold);
  std::cout << "planned in " << seconds_since(start) << " s\n";
  describe(plan);
  Delays error = errors(problem, plan, hold.target, offset);
  double half = problem.option("balance_band_ps", 0) / 2;
  double least = least_error(problem, low);
  std::cout << "least worst-corner error of any chain " << least << " ps\n";
  std::map<std::string, std::string> reasons;
  for (const auto& [instance, text] : plan.unfixable)
    if (text.rfind("below the trims' floor", 0) == 0) reasons[instance] = text;

  for (const std::string& instance : crypto) {
    const std::array<double, 2>& left = error[instance];
    std::cout << instance << " wants " << held.added[instance][0] << " / " << held.added[instance][1]
              << " ps, left " << left[0] << " / " << left[1] << " ps\n";
    for (int c : {0, 1}) CHECK_NEAR(held.added[instance][c], low[c], 0.05);
    if (std::fabs(left[0] + left[1]) / 2 > half)
      check::fail(__FILE__, __LINE__, instance + " is left " + std::to_string(left[0]) + " ps slow and " +
                                          std::to_string(left[1]) + " ps fast, not centred");
    if (std::max(std::fabs(left[0]), std::fabs(left[1])) > least + half)
      check::fail(__FILE__, __LINE__, instance + " is left more than half the band beyond the least error");
    check_below_floor_reason(problem, reasons, instance, left);
  }
}

// With buffers and inverters at the SRAM threshold alone, every stretch of
// the plan is driven by an SRAM-threshold cell, and every pin it drives
// must see at most the specification's 80 ps at the slow corner, timed with
// the SRAM tables. At least one such stretch must be long enough for the
// limit to bind. The bad twin plans for 160 ps and 80 ps of wire delay a
// stretch, and is held to 80 ps.
TEST(test_w1_sram_span) {
  const double limit = 80;
  std::vector<gresik::CatalogCell> cells;
  for (const gresik::CatalogCell& cell : trunk_cells(every_flavor))
    if (cell.kind == gresik::CellKind::Delay || gresik::cell_flavor(cell.master) == "SRAM") cells.push_back(cell);
  gresik::Problem problem = flavor_case(cells);
  CHECK_NEAR(problem.option("max_pin_slew_ps", 0), limit, 1e-9);
  if (check::bad) {
    problem.options["max_pin_slew_ps"] = "160";
    problem.options["span_wire_ps"] = "80";
  }
  gresik::Plan plan = timed_plan(problem);
  describe(plan);

  CornerLibraries libraries = corner_libraries(problem);
  std::map<std::string, double> worst;
  double longest = 0;
  for (const LoadTransition& load : plan_transitions(problem, plan, 0, libraries.at[0])) {
    if (load.driver_master.empty() || gresik::cell_flavor(load.driver_master) != "SRAM") continue;
    longest = std::max(longest, load.wire_um);
    std::string stretch =
        load.driver + " (" + load.driver_master + ", " + std::to_string(std::lround(load.wire_um)) + " um)";
    worst[stretch] = std::max(worst[stretch], load.slew);
    if (load.slew > limit)
      check::fail(__FILE__, __LINE__, "transition " + std::to_string(load.slew) + " ps at " + load.load +
                                          ", driven by " + stretch);
  }
  for (const auto& [driver, slew] : worst) std::cout << driver << ": " << slew << " ps\n";
  std::cout << "longest stretch behind an SRAM-threshold cell " << longest << " um\n";
  CHECK(!worst.empty());
  CHECK(longest >= 100);
}

// Every cell record of a version 3 plan ends with its flavor, which must be
// the one that cell_flavor gives its master, and the plan's leakage at the
// fast corner must be the sum of its cells' leakage in the fast Liberty
// files. A plan whose cell record names another flavor is refused on read.
// The bad twin tampers with one cell record's flavor before the check.
TEST(test_w1_plan_flavors) {
  // flavor of a master from its suffix
  const std::map<std::string, std::string> suffixes = {
      {"BUFx24_ASAP7_75t_SL", "SLVT"}, {"HB4xp67_ASAP7_75t_L", "LVT"}, {"INVx13_ASAP7_75t_R", "RVT"},
      {"BUFx4_ASAP7_75t_SRAM", "SRAM"}, {"blk_half", ""}, {"DFFHQNx1_ASAP7_75t_R", "RVT"}};
  for (const auto& [master, flavor] : suffixes)
    if (gresik::cell_flavor(master) != flavor)
      check::fail(__FILE__, __LINE__, "cell_flavor(" + master + ") is '" + gresik::cell_flavor(master) + "'");

  gresik::Problem problem = main_case(trunk_cells(every_flavor));
  gresik::Plan plan = timed_plan(problem);
  std::string folder = check::scratch();
  std::string path = folder + "/plan.txt";
  gresik::write_plan(plan, path);
  std::vector<std::string> lines = read_lines(path);
  if (check::bad)
    for (std::string& line : lines)
      if (line.rfind("cell ", 0) == 0) {
        std::vector<std::string> fields = words(line);
        std::string other = fields.back() == "SRAM" ? "SLVT" : "SRAM";
        line = line.substr(0, line.rfind(' ') + 1) + other;
        write_lines(path, lines);
        break;
      }

  // version and cell records
  CHECK(!lines.empty() && words(lines.front()) == std::vector<std::string>({"gresik-plan", "3"}));
  std::map<std::string, int> flavors;
  std::set<std::string> masters;
  double recorded = -1;
  int cell_records = 0;
  for (const std::string& line : lines) {
    std::vector<std::string> fields = words(line);
    if (fields.empty()) continue;
    if (fields[0] == "leakage" && fields.size() == 3 && fields[1] == problem.corners[1].name)
      recorded = std::stod(fields[2]);
    if (fields[0] != "cell") continue;
    ++cell_records;
    if (fields.size() != 9) {
      check::fail(__FILE__, __LINE__, "cell record with " + std::to_string(fields.size() - 1) + " fields: " + line);
      continue;
    }
    masters.insert(fields[2]);
    ++flavors[fields[8]];
    if (fields[8] != gresik::cell_flavor(fields[2]) || fields[8].empty())
      check::fail(__FILE__, __LINE__, "cell " + fields[1] + " of master " + fields[2] + " is recorded as " + fields[8]);
  }
  for (const auto& [flavor, count] : flavors) std::cout << count << " cells at " << flavor << "\n";
  CHECK(cell_records == static_cast<int>(plan.cells.size()) && cell_records > 0);

  // leakage at the fast corner
  const std::string& fast = problem.corners[1].name;
  std::map<std::string, double> leakage;
  for (const std::string& file : problem.corners[1].liberty_files)
    for (const auto& [master, value] : liberty_leakage(file, masters)) leakage[master] = value;
  double expected = 0;
  for (const gresik::PlanCell& cell : plan.cells) {
    if (!leakage.count(cell.master)) {
      check::fail(__FILE__, __LINE__, "no leakage for " + cell.master + " in the fast Liberty files");
      continue;
    }
    expected += leakage[cell.master];
  }
  std::cout << "leakage at corner " << fast << ": plan " << (plan.leakage.count(fast) ? plan.leakage.at(fast) : -1)
            << " nW, record " << recorded << " nW, Liberty " << expected << " nW\n";
  CHECK(plan.leakage.count(fast));
  if (plan.leakage.count(fast)) CHECK_NEAR(plan.leakage.at(fast), expected, std::max(0.01, 1e-4 * expected));
  CHECK_NEAR(recorded, expected, std::max(0.01, 1e-4 * expected));

  // read back, and refused with another flavor
  gresik::Plan again = gresik::read_plan(path);
  CHECK(again.cells.size() == plan.cells.size());
  if (again.leakage.count(fast)) CHECK_NEAR(again.leakage.at(fast), expected, std::max(0.01, 1e-4 * expected));
  CHECK(again.leakage.count(fast));
  std::vector<std::string> tampered = read_lines(path);
  for (std::string& line : tampered)
    if (line.rfind("cell ", 0) == 0) {
      std::string other = words(line).back() == "RVT" ? "LVT" : "RVT";
      line = line.substr(0, line.rfind(' ') + 1) + other;
      break;
    }
  write_lines(folder + "/tampered.txt", tampered);
  ERROR_OF(7, gresik::read_plan(folder + "/tampered.txt"));
}

TEST_MAIN
