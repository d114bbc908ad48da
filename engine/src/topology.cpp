#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <limits>

#include "trunk.h"

namespace gresik {

namespace {

constexpr int exhaustive_limit = 8;

struct Subtree {
  Point at;
  double capacitance = 0;  // wire and pins below, fF
  double delay = 0;        // wire delay to the sinks, slow corner, ps
  double length = 0;       // wire below, um
  double over = 0;         // the estimate's added capacitance over partitions below, in um of trunk wire
};

struct Merger {
  WireRc wire;
  long dbu = 1000;
  const RoutingGrid* grid = nullptr;

  double um(long dbu_distance) const { return static_cast<double>(dbu_distance) / dbu; }

  // the estimate's capacitance over partitions on an L from a to b, in um of
  // trunk wire, so that without its figures the cost is the wire length alone
  double over_path(const Point& a, const Point& b, bool vertical_first) const {
    if (!grid || !(wire.c > 0)) return 0;
    Point corner = vertical_first ? Point{a.x, b.y} : Point{b.x, a.y};
    return (grid->over_capacitance(a, corner) + grid->over_capacitance(corner, b)) / wire.c;
  }

  double over(const Point& a, const Point& b) const {
    return std::min(over_path(a, b, false), over_path(a, b, true));
  }

  double cost(const Subtree& top, const Point& root) const {
    return top.length + um(std::labs(top.at.x - root.x) + std::labs(top.at.y - root.y)) + top.over + over(top.at, root);
  }

  double wire_delay(double length, double load) const { return wire.r * length * (wire.c * length / 2 + load); }

  // merge point on the L from a to b (horizontal first, or vertical first
  // where that runs less over partitions) where both sides see the same wire
  // delay, or the nearer end when they cannot
  Subtree merge(const Subtree& a, const Subtree& b) const {
    long dx = b.at.x - a.at.x, dy = b.at.y - a.at.y;
    double distance = um(std::labs(dx) + std::labs(dy));
    auto imbalance = [&](double x) {
      return a.delay + wire_delay(x, a.capacitance) - b.delay - wire_delay(distance - x, b.capacitance);
    };

    double x = 0;
    if (imbalance(0) >= 0) {
      x = 0;
    } else if (imbalance(distance) <= 0) {
      x = distance;
    } else {
      double low = 0, high = distance;
      for (int i = 0; i < 60; ++i) {
        double middle = (low + high) / 2;
        (imbalance(middle) < 0 ? low : high) = middle;
      }
      x = (low + high) / 2;
    }

    long along = std::lround(x * dbu);
    Point at = a.at;
    if (over_path(a.at, b.at, true) < over_path(a.at, b.at, false) - 1e-9) {
      long vertical = std::min(along, std::labs(dy));
      at.y += dy >= 0 ? vertical : -vertical;
      long horizontal = std::min(along - vertical, std::labs(dx));
      at.x += dx >= 0 ? horizontal : -horizontal;
    } else {
      long horizontal = std::min(along, std::labs(dx));
      at.x += dx >= 0 ? horizontal : -horizontal;
      long vertical = std::min(along - horizontal, std::labs(dy));
      at.y += dy >= 0 ? vertical : -vertical;
    }

    Subtree merged;
    merged.at = at;
    double added = over(at, a.at) + over(at, b.at);
    merged.over = a.over + b.over + added;
    merged.capacitance = a.capacitance + b.capacitance + wire.c * (distance + added);
    merged.delay = std::max(a.delay + wire_delay(x, a.capacitance), b.delay + wire_delay(distance - x, b.capacitance));
    merged.length = a.length + b.length + distance;
    return merged;
  }
};

// explicit binary tree over the sinks: leaves 0..n-1, merges after them
struct Shape {
  std::vector<int> left, right;  // per merge
  int top = -1;
};

struct Evaluated {
  std::vector<Subtree> nodes;
  double cost = 0;
};

Evaluated evaluate(const Shape& shape, const std::vector<Subtree>& leaves, const Merger& merger, const Point& root) {
  Evaluated result;
  result.nodes = leaves;
  int n = static_cast<int>(leaves.size());
  result.nodes.resize(n + shape.left.size());
  // merges are listed children first
  for (size_t m = 0; m < shape.left.size(); ++m)
    result.nodes[n + m] = merger.merge(result.nodes[shape.left[m]], result.nodes[shape.right[m]]);
  result.cost = merger.cost(result.nodes[shape.top], root);
  return result;
}

// every binary tree over up to eight sinks, built subset by subset
Shape exhaustive(const std::vector<Subtree>& leaves, const Merger& merger, const Point& root) {
  int n = static_cast<int>(leaves.size());
  struct Candidate {
    Subtree tree;
    int left_mask = 0, right_mask = 0, left = -1, right = -1;
  };
  std::vector<std::vector<Candidate>> trees(1u << n);
  for (int i = 0; i < n; ++i) trees[1u << i].push_back({leaves[i], 0, 0, i, -1});

  for (unsigned mask = 1; mask < (1u << n); ++mask) {
    if ((mask & (mask - 1)) == 0) continue;
    unsigned lowest = mask & (~mask + 1);
    for (unsigned sub = (mask - 1) & mask; sub > 0; sub = (sub - 1) & mask) {
      if (!(sub & lowest)) continue;
      unsigned other = mask ^ sub;
      const auto& lefts = trees[sub];
      const auto& rights = trees[other];
      for (size_t a = 0; a < lefts.size(); ++a)
        for (size_t b = 0; b < rights.size(); ++b)
          trees[mask].push_back({merger.merge(lefts[a].tree, rights[b].tree), static_cast<int>(sub),
                                 static_cast<int>(other), static_cast<int>(a), static_cast<int>(b)});
    }
  }

  unsigned all = (1u << n) - 1;
  int best = -1;
  double best_cost = std::numeric_limits<double>::infinity();
  for (size_t k = 0; k < trees[all].size(); ++k) {
    double cost = merger.cost(trees[all][k].tree, root);
    if (cost < best_cost - 1e-9) {
      best_cost = cost;
      best = static_cast<int>(k);
    }
  }

  Shape shape;
  auto build = [&](auto& self, unsigned mask, int index) -> int {
    const Candidate& candidate = trees[mask][index];
    if (candidate.right < 0) return candidate.left;
    int left = self(self, static_cast<unsigned>(candidate.left_mask), candidate.left);
    int right = self(self, static_cast<unsigned>(candidate.right_mask), candidate.right);
    shape.left.push_back(left);
    shape.right.push_back(right);
    return n + static_cast<int>(shape.left.size()) - 1;
  };
  shape.top = build(build, all, best);
  return shape;
}

// least added capacitance first, then exchanges of subtrees while the
// total wire and its capacitance over partitions fall
Shape greedy(const std::vector<Subtree>& leaves, const Merger& merger, const Point& root) {
  int n = static_cast<int>(leaves.size());
  Shape shape;
  std::vector<int> open(n);
  std::vector<Subtree> nodes = leaves;
  for (int i = 0; i < n; ++i) open[i] = i;
  while (open.size() > 1) {
    size_t best_a = 0, best_b = 1;
    double best = std::numeric_limits<double>::infinity();
    for (size_t a = 0; a < open.size(); ++a)
      for (size_t b = a + 1; b < open.size(); ++b) {
        const Subtree& x = nodes[open[a]];
        const Subtree& y = nodes[open[b]];
        double added = merger.um(std::labs(x.at.x - y.at.x) + std::labs(x.at.y - y.at.y)) + merger.over(x.at, y.at);
        if (added < best - 1e-9) {
          best = added;
          best_a = a;
          best_b = b;
        }
      }
    nodes.push_back(merger.merge(nodes[open[best_a]], nodes[open[best_b]]));
    shape.left.push_back(open[best_a]);
    shape.right.push_back(open[best_b]);
    open.erase(open.begin() + best_b);
    open[best_a] = static_cast<int>(nodes.size()) - 1;
  }
  shape.top = open[0];

  auto parents = [&](const Shape& s) {
    std::vector<int> parent(n + s.left.size(), -1);
    for (size_t m = 0; m < s.left.size(); ++m) parent[s.left[m]] = parent[s.right[m]] = n + static_cast<int>(m);
    return parent;
  };
  auto ancestor = [&](const std::vector<int>& parent, int a, int b) {
    for (int v = b; v >= 0; v = parent[v])
      if (v == a) return true;
    return false;
  };

  double cost = evaluate(shape, leaves, merger, root).cost;
  bool improved = true;
  while (improved) {
    improved = false;
    int total = n + static_cast<int>(shape.left.size());
    for (int u = 0; u < total && !improved; ++u)
      for (int v = u + 1; v < total && !improved; ++v) {
        std::vector<int> parent = parents(shape);
        if (u == shape.top || v == shape.top || parent[u] == parent[v]) continue;
        if (ancestor(parent, u, v) || ancestor(parent, v, u)) continue;
        Shape trial = shape;
        for (size_t m = 0; m < trial.left.size(); ++m) {
          for (int* child : {&trial.left[m], &trial.right[m]}) {
            if (*child == u)
              *child = v;
            else if (*child == v)
              *child = u;
          }
        }
        // keep merges listed children first
        std::vector<int> order, position(total, -1);
        auto visit = [&](auto& self, int node) -> void {
          if (node < n) return;
          self(self, trial.left[node - n]);
          self(self, trial.right[node - n]);
          order.push_back(node);
        };
        visit(visit, trial.top);
        Shape sorted;
        for (size_t k = 0; k < order.size(); ++k) position[order[k]] = n + static_cast<int>(k);
        auto renamed = [&](int node) { return node < n ? node : position[node]; };
        for (int node : order) {
          sorted.left.push_back(renamed(trial.left[node - n]));
          sorted.right.push_back(renamed(trial.right[node - n]));
        }
        sorted.top = renamed(trial.top);
        double trial_cost = evaluate(sorted, leaves, merger, root).cost;
        if (trial_cost < cost - 1e-6) {
          shape = sorted;
          cost = trial_cost;
          improved = true;
        }
      }
  }
  return shape;
}

}  // namespace

Point snap_to_free(const RoutingGrid& grid, const Point& at, long pitch) {
  if (grid.cell_free(at)) return at;
  for (int ring = 1; ring <= 400; ++ring) {
    Point best;
    long best_distance = std::numeric_limits<long>::max();
    for (int i = -ring; i <= ring; ++i)
      for (int j = -ring; j <= ring; ++j) {
        if (std::abs(i) != ring && std::abs(j) != ring) continue;
        Point candidate{at.x + i * pitch, at.y + j * pitch};
        long distance = std::labs(candidate.x - at.x) + std::labs(candidate.y - at.y);
        if (distance < best_distance && grid.cell_free(candidate)) {
          best = candidate;
          best_distance = distance;
        }
      }
    if (best_distance != std::numeric_limits<long>::max()) return best;
  }
  return at;
}

std::vector<TopologyNode> build_topology(const Point& root, const std::vector<Point>& sinks,
                                         const std::vector<double>& sink_cap, const WireRc& wire,
                                         const RoutingGrid& grid, long pitch, long dbu) {
  std::vector<TopologyNode> nodes(1);
  nodes[0].at = root;
  int n = static_cast<int>(sinks.size());
  if (n == 0) return nodes;

  Merger merger{wire, dbu, &grid};
  std::vector<Subtree> leaves(n);
  for (int i = 0; i < n; ++i) {
    leaves[i].at = sinks[i];
    leaves[i].capacitance = sink_cap[i];
  }

  Shape shape;
  if (n == 1)
    shape.top = 0;
  else if (n <= exhaustive_limit)
    shape = exhaustive(leaves, merger, root);
  else
    shape = greedy(leaves, merger, root);
  Evaluated evaluated = evaluate(shape, leaves, merger, root);

  // topology nodes from the top down, leaves keeping their sink
  auto add = [&](auto& self, int shape_node, int parent) -> void {
    TopologyNode node;
    node.parent = parent;
    if (shape_node < n) {
      node.at = sinks[shape_node];
      node.sink = shape_node;
    } else {
      node.at = snap_to_free(grid, evaluated.nodes[shape_node].at, pitch);
    }
    int index = static_cast<int>(nodes.size());
    nodes.push_back(node);
    nodes[parent].children.push_back(index);
    if (shape_node >= n) {
      self(self, shape.left[shape_node - n], index);
      self(self, shape.right[shape_node - n], index);
    }
  };
  add(add, shape.top, 0);
  return nodes;
}

}  // namespace gresik
