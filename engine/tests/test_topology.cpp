#include <cmath>
#include <iostream>
#include <string>
#include <vector>

#include "check.h"
#include "gresik/grid.h"
#include "../src/trunk.h"

namespace {

// 200 by 140 um die with one 60 by 100 um partition in its middle, M6 and
// M7 free over it
gresik::Problem partition_problem(double over_figure) {
  gresik::Problem problem;
  problem.design = "topology_case";
  problem.dbu = 1000;
  problem.die = {0, 0, 200000, 140000};
  problem.sites.push_back({"asap7sc7p5t", 54, 270});
  for (int i = 0; i * 270 + 270 <= 140000; ++i)
    problem.rows.push_back({"ROW_" + std::to_string(i), "asap7sc7p5t", 0, i * 270L,
                            i % 2 ? gresik::Orient::FS : gresik::Orient::N, 3703, 54});
  problem.layers.push_back({"M5", 5, gresik::Direction::Vertical, 128, 64});
  problem.layers.push_back({"M6", 6, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M7", 7, gresik::Direction::Vertical, 128, 64});
  problem.clock_layer_low = "M6";
  problem.clock_layer_high = "M7";

  gresik::Partition block;
  block.instance = "u_block";
  block.master = "blk";
  block.box = {70000, 20000, 130000, 120000};
  block.halo = 1000;
  block.clock_pin = {"clk", {100000, 20000}, "M5"};
  problem.partitions.push_back(block);
  problem.free_layers["blk"] = {"M6", "M7"};

  problem.options["grid_pitch"] = "2";
  problem.options["wire_cost"] = "1";
  problem.options["via_cost"] = "2";
  problem.options["estimate_cap_clock"] = "0.095";
  problem.options["estimate_cap_over"] = std::to_string(over_figure);
  return problem;
}

// the estimate's figure over partitions, as a full-size fit might give it;
// the bad twin plans without it
double over_figure() { return check::bad ? 0.0 : 0.04; }

const gresik::WireRc wire{0.0119, 0.095};

long um(double value) { return std::lround(value * 1000); }

double over_length(const gresik::RouteLeg& leg, const gresik::Box& box) {
  if (leg.from.y == leg.to.y) {
    if (leg.from.y < box.y0 || leg.from.y > box.y1) return 0;
    long low = std::min(leg.from.x, leg.to.x), high = std::max(leg.from.x, leg.to.x);
    return std::max(0L, std::min(high, box.x1) - std::max(low, box.x0)) / 1000.0;
  }
  if (leg.from.x < box.x0 || leg.from.x > box.x1) return 0;
  long low = std::min(leg.from.y, leg.to.y), high = std::max(leg.from.y, leg.to.y);
  return std::max(0L, std::min(high, box.y1) - std::max(low, box.y0)) / 1000.0;
}

int parent_merge(const std::vector<gresik::TopologyNode>& nodes, int sink) {
  for (const gresik::TopologyNode& node : nodes)
    if (node.sink == sink) return node.parent;
  return -1;
}

}  // namespace

// Two sinks beside each side of the partition, 70 um apart across it and
// 80 um apart along each side. By length the pairs across are nearest. With
// the over figure each side's pair is joined in its own channel and the
// partition is crossed once.
TEST(test_topology_channel_wins) {
  gresik::Problem problem = partition_problem(over_figure());
  gresik::RoutingGrid grid(problem);

  gresik::Point root{um(100), um(5)};
  std::vector<gresik::Point> sinks = {{um(65), um(110)}, {um(65), um(30)}, {um(135), um(110)}, {um(135), um(30)}};
  std::vector<double> caps = {2.0, 2.0, 2.0, 2.0};
  CHECK_NEAR(grid.over_capacitance(sinks[0], sinks[2]), over_figure() * 60, 1e-6);
  CHECK_NEAR(grid.over_capacitance(sinks[0], sinks[1]), 0.0, 1e-6);

  std::vector<gresik::TopologyNode> nodes = gresik::build_topology(root, sinks, caps, wire, grid, um(2), 1000);
  CHECK(nodes.size() == 8);
  std::vector<int> parents;
  for (int sink = 0; sink < 4; ++sink) parents.push_back(parent_merge(nodes, sink));
  std::cout << "parents of the sinks: " << parents[0] << " " << parents[1] << " " << parents[2] << " " << parents[3]
            << "\n";
  CHECK(parents[0] == parents[1]);
  CHECK(parents[2] == parents[3]);
  CHECK(parents[0] != parents[2]);
}

// A point 5 um inside the partition's top edge, reached from beside its
// left edge: every shortest route runs at least 55 um over the partition,
// and the router takes the one through the channel above, about 12 um longer.
TEST(test_route_channel_wins) {
  gresik::Problem problem = partition_problem(over_figure());
  gresik::RoutingGrid grid(problem);

  gresik::Point from{um(65), um(60)}, to{um(125), um(115)};
  gresik::Route route = grid.route(from, to);
  CHECK(route.found);
  double over = 0;
  for (const gresik::RouteLeg& leg : route.legs) over += over_length(leg, problem.partitions[0].box);
  std::cout << "route: " << route.length_um << " um, " << over << " um over the partition\n";
  CHECK(route.length_um <= 60.0 + 55.0 + 16.0);
  CHECK(over <= 10.0);
}

// a negative over figure is taken as none, and one without a clock figure is refused
TEST(test_topology_figures_checked) {
  gresik::Problem problem = partition_problem(-0.01);
  gresik::RoutingGrid grid(problem);
  CHECK_NEAR(grid.over_capacitance({um(65), um(60)}, {um(135), um(60)}), 0.0, 1e-9);

  gresik::Problem unclocked = partition_problem(0.04);
  unclocked.options.erase("estimate_cap_clock");
  if (check::bad) unclocked.options["estimate_cap_over"] = "0";
  std::string message = ERROR_OF(8, gresik::RoutingGrid{unclocked});
  CHECK(check::contains(message, "estimate_cap_clock"));
}

TEST_MAIN
