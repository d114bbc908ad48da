#include "gresik/grid.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <limits>
#include <map>
#include <queue>

#include "gresik/error.h"

namespace gresik {

namespace {

enum SiteState : uint8_t { site_free = 0, site_blocked = 1, site_used = 2 };

struct RowSites {
  long x = 0, y = 0, step = 0, site_width = 0, height = 0;
  Orient orient = Orient::N;
  std::vector<uint8_t> state;
};

struct RouteLayer {
  std::string name;
  Direction direction = Direction::Horizontal;
};

long floor_div(long a, long b) { return a / b - ((a % b != 0) && ((a < 0) != (b < 0))); }
long ceil_div(long a, long b) { return -floor_div(-a, b); }

}  // namespace

struct RoutingGrid::Impl {
  Box die;
  long dbu = 1000;
  long pitch = 1;
  double pitch_um = 1;
  int columns = 0, rows = 0;
  double wire_cost = 1, via_cost = 2;

  std::vector<RouteLayer> layers;            // clock range, lowest first
  std::vector<std::vector<uint8_t>> wire_ok;  // per layer, per tile
  std::vector<uint8_t> over;                  // per tile, centre over a partition
  std::vector<Box> partitions;
  double over_cap = 0;     // fF per um over a partition
  double over_weight = 0;  // added cost of a tile over a partition, per unit of wire cost
  std::vector<RowSites> site_rows;            // by y, then x
  std::map<std::pair<long, long>, size_t> row_at;  // (y, x) to row

  int tile_column(long x) const { return std::clamp(static_cast<int>(floor_div(x - die.x0, pitch)), 0, columns - 1); }
  int tile_row(long y) const { return std::clamp(static_cast<int>(floor_div(y - die.y0, pitch)), 0, rows - 1); }
  int tile(int column, int row) const { return row * columns + column; }

  Point centre(int column, int row) const {
    return {std::min(die.x0 + column * pitch + pitch / 2, die.x1), std::min(die.y0 + row * pitch + pitch / 2, die.y1)};
  }

  // um over partitions of a horizontal run at y and a vertical one at x
  double over_horizontal(long y, long x0, long x1) const {
    long total = 0;
    for (const Box& box : partitions)
      if (y >= box.y0 && y <= box.y1)
        total += std::max(0L, std::min(std::max(x0, x1), box.x1) - std::max(std::min(x0, x1), box.x0));
    return static_cast<double>(total);
  }
  double over_vertical(long x, long y0, long y1) const {
    long total = 0;
    for (const Box& box : partitions)
      if (x >= box.x0 && x <= box.x1)
        total += std::max(0L, std::min(std::max(y0, y1), box.y1) - std::max(std::min(y0, y1), box.y0));
    return static_cast<double>(total);
  }

  int layer_of(const std::string& name) const {
    for (size_t l = 0; l < layers.size(); ++l)
      if (layers[l].name == name) return static_cast<int>(l);
    return -1;
  }

  void block_sites(const Box& box) {
    auto first = std::lower_bound(site_rows.begin(), site_rows.end(), box.y0,
                                  [](const RowSites& row, long y) { return row.y + row.height <= y; });
    for (auto row = first; row != site_rows.end() && row->y < box.y1; ++row) {
      if (row->y + row->height <= box.y0) continue;
      long count = static_cast<long>(row->state.size());
      long low = floor_div(box.x0 - row->x - row->site_width, row->step) + 1;
      long high = ceil_div(box.x1 - row->x, row->step) - 1;
      low = std::max(low, 0L);
      high = std::min(high, count - 1);
      for (long k = low; k <= high; ++k) row->state[k] = site_blocked;
    }
  }

  // rows stacked above a row for a cell taller than one row, or none
  bool stack(size_t base, int height_rows, std::vector<size_t>& members) const {
    members.assign(1, base);
    const RowSites& row = site_rows[base];
    for (int r = 1; r < height_rows; ++r) {
      auto found = row_at.find({row.y + r * row.height, row.x});
      if (found == row_at.end() || site_rows[found->second].step != row.step) return false;
      members.push_back(found->second);
    }
    return true;
  }

  bool run_free(const std::vector<size_t>& members, long k, long width_sites) const {
    for (size_t member : members) {
      const RowSites& row = site_rows[member];
      if (k < 0 || k + width_sites > static_cast<long>(row.state.size())) return false;
      for (long s = k; s < k + width_sites; ++s)
        if (row.state[s] != site_free) return false;
    }
    return true;
  }
};

RoutingGrid::RoutingGrid(const Problem& problem) : impl_(std::make_shared<Impl>()) {
  Impl& g = *impl_;
  g.die = problem.die;
  g.dbu = problem.dbu;
  if (g.die.x1 <= g.die.x0 || g.die.y1 <= g.die.y0) throw Error(8, "the problem has no die area");

  double pitch_um = problem.option("grid_pitch", 2.0);
  if (!(pitch_um > 0)) throw Error(8, "option grid_pitch must be positive");
  g.pitch = std::max(1L, std::lround(pitch_um * problem.dbu));
  g.pitch_um = static_cast<double>(g.pitch) / problem.dbu;
  g.columns = static_cast<int>(ceil_div(g.die.x1 - g.die.x0, g.pitch));
  g.rows = static_cast<int>(ceil_div(g.die.y1 - g.die.y0, g.pitch));
  g.wire_cost = problem.option("wire_cost", 1.0);
  g.via_cost = problem.option("via_cost", 2.0);

  // environment terms of the post-route estimate
  // A negative over figure counts as none, because the router's distance
  // bound holds only while no tile is cheaper than a channel tile.
  double clock_cap = problem.option("estimate_cap_clock", 0.0);
  g.over_cap = std::max(0.0, problem.option("estimate_cap_over", 0.0));
  if (g.over_cap > 0 && !(clock_cap > 0))
    throw Error(8, "option estimate_cap_over needs a positive estimate_cap_clock");
  if (g.over_cap > 0) g.over_weight = g.over_cap / clock_cap;

  // routing layers of the clock range
  std::vector<Layer> sorted = problem.layers;
  std::sort(sorted.begin(), sorted.end(), [](const Layer& a, const Layer& b) { return a.index < b.index; });
  int low = std::numeric_limits<int>::min(), high = std::numeric_limits<int>::max();
  auto index_of = [&](const std::string& name) {
    for (const Layer& layer : sorted)
      if (layer.name == name) return layer.index;
    throw Error(8, "clock layer " + name + " is not a layer of the problem");
  };
  if (!problem.clock_layer_low.empty()) low = index_of(problem.clock_layer_low);
  if (!problem.clock_layer_high.empty()) high = index_of(problem.clock_layer_high);
  for (const Layer& layer : sorted)
    if (layer.index >= low && layer.index <= high) g.layers.push_back({layer.name, layer.direction});

  // wire over partitions only on the layers their abstracts leave free
  size_t tiles = static_cast<size_t>(g.columns) * g.rows;
  g.wire_ok.assign(g.layers.size(), std::vector<uint8_t>(tiles, 1));
  g.over.assign(tiles, 0);
  for (const Partition& partition : problem.partitions) {
    g.partitions.push_back(partition.box);
    std::vector<bool> freed(g.layers.size(), false);
    auto found = problem.free_layers.find(partition.master);
    if (found != problem.free_layers.end())
      for (const std::string& name : found->second) {
        int l = g.layer_of(name);
        if (l >= 0) freed[l] = true;
      }
    const Box& box = partition.box;
    for (int row = g.tile_row(box.y0); row <= g.tile_row(box.y1); ++row)
      for (int column = g.tile_column(box.x0); column <= g.tile_column(box.x1); ++column) {
        Point at = g.centre(column, row);
        if (!box.contains(at)) continue;
        g.over[g.tile(column, row)] = 1;
        for (size_t l = 0; l < g.layers.size(); ++l)
          if (!freed[l]) g.wire_ok[l][g.tile(column, row)] = 0;
      }
  }

  // placement sites
  std::map<std::string, Site> sites;
  for (const Site& site : problem.sites) sites[site.name] = site;
  for (const Row& row : problem.rows) {
    auto site = sites.find(row.site);
    if (site == sites.end()) throw Error(8, "row " + row.name + " uses undeclared site " + row.site);
    RowSites entry;
    entry.x = row.x;
    entry.y = row.y;
    entry.site_width = site->second.width;
    entry.step = row.step > 0 ? row.step : site->second.width;
    entry.height = site->second.height;
    entry.orient = row.orient;
    if (entry.step <= 0 || entry.height <= 0) throw Error(8, "row " + row.name + " has a site of no size");
    entry.state.assign(static_cast<size_t>(std::max(row.count, 0)), site_free);
    g.site_rows.push_back(std::move(entry));
  }
  std::sort(g.site_rows.begin(), g.site_rows.end(),
            [](const RowSites& a, const RowSites& b) { return a.y != b.y ? a.y < b.y : a.x < b.x; });
  for (size_t r = 0; r < g.site_rows.size(); ++r) g.row_at[{g.site_rows[r].y, g.site_rows[r].x}] = r;

  for (RowSites& row : g.site_rows)
    for (size_t k = 0; k < row.state.size(); ++k) {
      long x = row.x + static_cast<long>(k) * row.step;
      if (x < g.die.x0 || x + row.site_width > g.die.x1 || row.y < g.die.y0 || row.y + row.height > g.die.y1)
        row.state[k] = site_blocked;
    }
  for (const Partition& partition : problem.partitions) {
    const Box& box = partition.box;
    g.block_sites({box.x0 - partition.halo, box.y0 - partition.halo, box.x1 + partition.halo, box.y1 + partition.halo});
  }
  for (const Box& box : problem.blockages) g.block_sites(box);
  for (const auto& entry : problem.occupied) g.block_sites(entry.second);
}

bool RoutingGrid::wire_free(const Point& at, const std::string& layer) const {
  const Impl& g = *impl_;
  if (!g.die.contains(at)) return false;
  int l = g.layer_of(layer);
  if (l < 0) return false;
  return g.wire_ok[l][g.tile(g.tile_column(at.x), g.tile_row(at.y))] != 0;
}

bool RoutingGrid::cell_free(const Point& at) const {
  const Impl& g = *impl_;
  if (!g.die.contains(at)) return false;
  int column = g.tile_column(at.x), row = g.tile_row(at.y);
  long x0 = g.die.x0 + column * g.pitch, y0 = g.die.y0 + row * g.pitch;
  long x1 = x0 + g.pitch, y1 = y0 + g.pitch;

  auto first = std::lower_bound(g.site_rows.begin(), g.site_rows.end(), y0,
                                [](const RowSites& r, long y) { return r.y < y; });
  for (auto r = first; r != g.site_rows.end() && r->y < y1; ++r) {
    long count = static_cast<long>(r->state.size());
    long low = std::max(0L, ceil_div(x0 - r->x, r->step));
    long high = std::min(count - 1, ceil_div(x1 - r->x, r->step) - 1);
    for (long k = low; k <= high; ++k)
      if (r->state[k] == site_free) return true;
  }
  return false;
}

Route RoutingGrid::route(const Point& from, const Point& to) const {
  const Impl& g = *impl_;
  Route result;
  int layer_count = static_cast<int>(g.layers.size());
  if (layer_count == 0 || !g.die.contains(from) || !g.die.contains(to)) return result;

  int start_column = g.tile_column(from.x), start_row = g.tile_row(from.y);
  int goal_column = g.tile_column(to.x), goal_row = g.tile_row(to.y);
  int start_tile = g.tile(start_column, start_row), goal_tile = g.tile(goal_column, goal_row);
  if (start_tile == goal_tile) {
    result.found = true;
    return result;
  }

  // the end tiles hold the pins, so they are open on every layer
  int tiles = g.columns * g.rows;
  auto open = [&](int l, int t) { return t == start_tile || t == goal_tile || g.wire_ok[l][t] != 0; };
  auto heuristic = [&](int t) {
    int column = t % g.columns, row = t / g.columns;
    return g.wire_cost * g.pitch_um * (std::abs(column - goal_column) + std::abs(row - goal_row));
  };

  size_t states = static_cast<size_t>(tiles) * layer_count;
  std::vector<double> cost(states, std::numeric_limits<double>::infinity());
  std::vector<int> previous(states, -1);
  using Entry = std::pair<double, int>;
  std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> queue;
  for (int l = 0; l < layer_count; ++l) {
    int state = l * tiles + start_tile;
    cost[state] = 0;
    queue.push({heuristic(start_tile), state});
  }

  double step_cost = g.wire_cost * g.pitch_um;
  double over_step_cost = step_cost * (1 + g.over_weight);
  int reached = -1;
  while (!queue.empty()) {
    auto [estimate, state] = queue.top();
    queue.pop();
    int l = state / tiles, t = state % tiles;
    if (estimate > cost[state] + heuristic(t) + 1e-9) continue;
    if (t == goal_tile) {
      reached = state;
      break;
    }

    auto relax = [&](int next, double added) {
      if (cost[state] + added < cost[next]) {
        cost[next] = cost[state] + added;
        previous[next] = state;
        queue.push({cost[next] + heuristic(next % tiles), next});
      }
    };

    int column = t % g.columns, row = t / g.columns;
    int dx = g.layers[l].direction == Direction::Horizontal ? 1 : 0, dy = 1 - dx;
    for (int sign : {-1, 1}) {
      int next_column = column + sign * dx, next_row = row + sign * dy;
      if (next_column < 0 || next_column >= g.columns || next_row < 0 || next_row >= g.rows) continue;
      int next_tile = g.tile(next_column, next_row);
      if (open(l, next_tile)) relax(l * tiles + next_tile, g.over[next_tile] ? over_step_cost : step_cost);
    }
    for (int other : {l - 1, l + 1})
      if (other >= 0 && other < layer_count && open(other, t)) relax(other * tiles + t, g.via_cost);
  }
  if (reached < 0) return result;

  std::vector<int> path;
  for (int state = reached; state >= 0; state = previous[state]) path.push_back(state);
  std::reverse(path.begin(), path.end());

  result.found = true;
  for (size_t i = 1; i < path.size(); ++i) {
    int l0 = path[i - 1] / tiles, l1 = path[i] / tiles;
    if (l0 != l1) {
      ++result.layer_changes;
      continue;
    }
    int t0 = path[i - 1] % tiles, t1 = path[i] % tiles;
    Point a = g.centre(t0 % g.columns, t0 / g.columns), b = g.centre(t1 % g.columns, t1 / g.columns);
    result.length_um += g.pitch_um;
    if (!result.legs.empty() && result.legs.back().layer == g.layers[l1].name && i >= 2 &&
        path[i - 2] / tiles == l1)
      result.legs.back().to = b;
    else
      result.legs.push_back({g.layers[l1].name, a, b});
  }
  return result;
}

double RoutingGrid::over_capacitance(const Point& from, const Point& to) const {
  const Impl& g = *impl_;
  if (g.over_cap <= 0) return 0;
  return g.over_cap * (g.over_horizontal(from.y, from.x, to.x) + g.over_vertical(to.x, from.y, to.y)) / g.dbu;
}

RoutingGrid::Placement RoutingGrid::place_cell(const Point& near, long width, long height) {
  Impl& g = *impl_;
  Placement best;
  if (g.site_rows.empty() || width <= 0) return best;

  double best_distance = std::numeric_limits<double>::infinity();
  size_t best_row = 0;
  long best_site = 0, best_width = 0;
  int best_height = 1;
  std::vector<size_t> members;

  // rows outward from the one nearest in y, until the y distance alone loses
  size_t middle = static_cast<size_t>(std::lower_bound(g.site_rows.begin(), g.site_rows.end(), near.y,
                                                       [](const RowSites& r, long y) { return r.y < y; }) -
                                      g.site_rows.begin());
  long below = static_cast<long>(middle) - 1;
  size_t above = middle;
  while (below >= 0 || above < g.site_rows.size()) {
    size_t r;
    long dy_below = below >= 0 ? std::labs(near.y - g.site_rows[below].y) : std::numeric_limits<long>::max();
    long dy_above = above < g.site_rows.size() ? std::labs(g.site_rows[above].y - near.y) : std::numeric_limits<long>::max();
    if (dy_below <= dy_above) {
      r = static_cast<size_t>(below--);
    } else {
      r = above++;
    }
    const RowSites& row = g.site_rows[r];
    double dy = static_cast<double>(std::labs(row.y - near.y));
    if (dy >= best_distance) break;

    int height_rows = static_cast<int>(std::max(1L, ceil_div(height, row.height)));
    if (!g.stack(r, height_rows, members)) continue;
    long width_sites = ceil_div(width, row.step);
    long count = static_cast<long>(row.state.size());
    if (width_sites > count) continue;

    long centre = std::clamp(std::lround(static_cast<double>(near.x - row.x) / row.step), 0L, count - width_sites);
    for (long offset = 0;; ++offset) {
      long right = centre + offset, left = centre - offset;
      bool inside = right <= count - width_sites || left >= 0;
      if (!inside) break;
      double dx_right = static_cast<double>(std::labs(row.x + right * row.step - near.x));
      double dx_left = static_cast<double>(std::labs(row.x + left * row.step - near.x));
      if (dy + std::min(dx_right, dx_left) >= best_distance) break;
      for (long k : {left, right}) {
        if (k < 0 || k > count - width_sites) continue;
        double distance = dy + static_cast<double>(std::labs(row.x + k * row.step - near.x));
        if (distance >= best_distance) continue;
        if (g.run_free(members, k, width_sites)) {
          best_distance = distance;
          best_row = r;
          best_site = k;
          best_width = width_sites;
          best_height = height_rows;
        }
      }
    }
  }
  if (!std::isfinite(best_distance)) return best;

  g.stack(best_row, best_height, members);
  for (size_t member : members)
    for (long s = best_site; s < best_site + best_width; ++s) g.site_rows[member].state[s] = site_used;

  const RowSites& row = g.site_rows[best_row];
  best.origin = {row.x + best_site * row.step, row.y};
  best.orient = row.orient;
  best.found = true;
  return best;
}

}  // namespace gresik
