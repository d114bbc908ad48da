#pragma once

#include <memory>
#include <string>
#include <vector>

#include "gresik/model.h"

namespace gresik {

// one straight piece of a planned route, in chip coordinates
struct RouteLeg {
  std::string layer;
  Point from, to;
};

struct Route {
  std::vector<RouteLeg> legs;
  double length_um = 0;
  int layer_changes = 0;
  bool found = false;
};

// tiles of option grid_pitch um over the die; wire runs in each layer's
// preferred direction, over channels and over partitions whose masters
// leave that layer free; cells go on free sites outside partitions, halos,
// blockages and occupied boxes
// With the post-route estimate's figures (options estimate_cap_clock and
// estimate_cap_over, fF per um) a tile over a partition costs the router
// that much more wire.
class RoutingGrid {
 public:
  explicit RoutingGrid(const Problem& problem);

  Route route(const Point& from, const Point& to) const;
  bool wire_free(const Point& at, const std::string& layer) const;
  bool cell_free(const Point& at) const;

  // fF that the estimate adds over partitions to the wire from a to b, run
  // along x first and then along y
  double over_capacitance(const Point& from, const Point& to) const;

  // nearest free legal site origin for a cell of this width, rows' step and
  // orientation respected; marks it used; found false when none is left
  struct Placement {
    Point origin;
    Orient orient = Orient::N;
    bool found = false;
  };
  Placement place_cell(const Point& near, long width, long height);

 private:
  struct Impl;
  std::shared_ptr<Impl> impl_;
};

}  // namespace gresik
