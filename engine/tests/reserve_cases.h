#pragma once

#include <algorithm>
#include <array>
#include <cmath>
#include <limits>
#include <map>
#include <regex>
#include <string>
#include <unordered_map>
#include <vector>

#include "check.h"
#include "pad_cases.h"
#include "gresik/balance.h"
#include "gresik/delay.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

// balance elements and the plan's reserve as the specification defines them,
// timed here from the problem's own figures
namespace {

struct CornerLibraries {
  gresik::LibrarySet at[2];
};

inline CornerLibraries corner_libraries(const gresik::Problem& problem) {
  CornerLibraries libraries;
  for (int c : {0, 1})
    for (const std::string& file : problem.corners[c].liberty_files) libraries.at[c].add(gresik::read_liberty(file));
  return libraries;
}

inline double input_capacitance(const gresik::LibrarySet& libraries, const gresik::CatalogCell& cell) {
  const gresik::LibCell* found = libraries.find(cell.master);
  CHECK(found != nullptr);
  return found ? found->pins.at(cell.input_pin).capacitance : 0;
}

// the lowest horizontal clock layer, on which a trim is laid
inline std::string trim_layer(const gresik::Problem& problem) {
  std::vector<gresik::Layer> layers = problem.layers;
  std::sort(layers.begin(), layers.end(),
            [](const gresik::Layer& a, const gresik::Layer& b) { return a.index < b.index; });
  bool inside = false;
  for (const gresik::Layer& layer : layers) {
    inside |= layer.name == problem.clock_layer_low;
    if (inside && layer.direction == gresik::Direction::Horizontal) return layer.name;
    if (layer.name == problem.clock_layer_high) break;
  }
  check::fail(__FILE__, __LINE__, "no horizontal clock layer");
  return "";
}

// the strongest buffer of the list, taken as the one of largest input capacitance
inline const gresik::CatalogCell& span_buffer(const gresik::Problem& problem, const CornerLibraries& libraries) {
  const gresik::CatalogCell* best = nullptr;
  for (const gresik::CatalogCell& cell : problem.cells)
    if (cell.kind == gresik::CellKind::Buffer &&
        (!best || input_capacitance(libraries.at[0], cell) > input_capacitance(libraries.at[0], *best)))
      best = &cell;
  CHECK(best != nullptr);
  return best ? *best : problem.cells.front();
}

// Every load pin is taken with 0.1 fF of pin access beyond its input
// capacitance. The specification does not state it, but its HB1xp67 figure
// (27.25 ps slow and 12.86 ps fast at the fitted layer figures) holds only
// with it, which test_u1_trim_delay checks.
constexpr double pin_access_ff = 0.1;

// one cell of a chain driving length_um of the trim layer into another of
// its kind, at both corners, with the layer's resistance divided by the
// trunk rule's width factor
struct Stage {
  double delay[2] = {0, 0};
  double slew[2] = {0, 0};
};

inline Stage chain_stage(const gresik::Problem& problem, const CornerLibraries& libraries,
                         const gresik::CatalogCell& cell, double length_um, double width_factor) {
  Stage stage;
  std::string layer = trim_layer(problem);
  double start_slew = problem.option("pin_slew_ps", 40);
  for (int c : {0, 1}) {
    const gresik::LayerRc& rc = problem.corners[c].layer_rc.at(layer);
    double load = input_capacitance(libraries.at[c], cell) + pin_access_ff;
    gresik::ChainStage timed =
        gresik::chain_stage(libraries.at[c], cell.master, cell.input_pin, cell.output_pin, load,
                            rc.resistance_per_um / width_factor, rc.capacitance_per_um, length_um, start_slew);
    stage.delay[c] = timed.delay;
    stage.slew[c] = timed.slew;
  }
  return stage;
}

inline double width_factor(const gresik::Problem& problem) { return problem.option("trunk_width_factor", 2.0); }

inline double cell_width_um(const gresik::Problem& problem, const gresik::CatalogCell& cell) {
  return static_cast<double>(cell.width) / problem.dbu;
}

// a pad: each catalog cell within four times the least input capacitance per
// ps of slow delay, one cell width from the next
inline std::vector<gresik::BalanceElement> pad_elements(const gresik::Problem& problem,
                                                        const CornerLibraries& libraries) {
  std::vector<gresik::BalanceElement> all;
  double least = std::numeric_limits<double>::infinity();
  for (const gresik::CatalogCell& cell : problem.cells) {
    Stage stage = chain_stage(problem, libraries, cell, cell_width_um(problem, cell), width_factor(problem));
    double capacitance = input_capacitance(libraries.at[0], cell);
    all.push_back({cell.master, stage.delay[0], stage.delay[1], capacitance, 0});
    least = std::min(least, capacitance / stage.delay[0]);
  }
  std::vector<gresik::BalanceElement> pads;
  for (const gresik::BalanceElement& element : all)
    if (element.capacitance / element.slow <= 4 * least + 1e-12) pads.push_back(element);
  return pads;
}

// the longest trim, in um beyond the cells' own spacing, whose stretch keeps
// span_wire_ps of Elmore wire delay and max_pin_slew_ps at the slow corner
inline double longest_trim_um(const gresik::Problem& problem, const CornerLibraries& libraries) {
  const gresik::CatalogCell& buffer = span_buffer(problem, libraries);
  std::string layer = trim_layer(problem);
  double step = problem.option("trim_step_um", 25);
  double span_ps = problem.option("span_wire_ps", 40), max_slew = problem.option("max_pin_slew_ps", 80);
  const gresik::LayerRc& rc = problem.corners[0].layer_rc.at(layer);
  double load = input_capacitance(libraries.at[0], buffer) + pin_access_ff;
  double longest = 0;
  for (double length = step; length < 2000; length += step) {
    double wire = length + cell_width_um(problem, buffer);
    double elmore = rc.resistance_per_um / width_factor(problem) * wire * (rc.capacitance_per_um * wire / 2 + load);
    Stage stage = chain_stage(problem, libraries, buffer, wire, width_factor(problem));
    if (elmore > span_ps || stage.slew[0] > max_slew) break;
    longest = length;
  }
  return longest;
}

// a trim: the span buffer driving the trim's length of wire into another span buffer
inline gresik::BalanceElement trim_element(const gresik::Problem& problem, const CornerLibraries& libraries,
                                           double length_um, double factor) {
  const gresik::CatalogCell& buffer = span_buffer(problem, libraries);
  Stage stage = chain_stage(problem, libraries, buffer, length_um + cell_width_um(problem, buffer), factor);
  double wire_cap = problem.corners[0].layer_rc.at(trim_layer(problem)).capacitance_per_um * length_um;
  return {"trim_" + std::to_string(std::lround(length_um)), stage.delay[0], stage.delay[1],
          input_capacitance(libraries.at[0], buffer) + wire_cap, 0};
}

inline std::vector<gresik::BalanceElement> trim_elements(const gresik::Problem& problem,
                                                         const CornerLibraries& libraries) {
  std::vector<gresik::BalanceElement> trims;
  double step = problem.option("trim_step_um", 25), longest = longest_trim_um(problem, libraries);
  for (double length = step; length <= longest + 1e-9; length += step)
    trims.push_back(trim_element(problem, libraries, length, width_factor(problem)));
  return trims;
}

// the reserve as the plan's removable records give it, one element per name
inline std::vector<gresik::RemovableElement> plan_reserve(const gresik::Plan& plan) {
  std::vector<gresik::RemovableElement> reserve;
  std::map<std::string, size_t> index;
  for (const gresik::PlanRemoval& removal : plan.removals) {
    auto found = index.find(removal.element);
    if (found == index.end()) {
      found = index.emplace(removal.element, reserve.size()).first;
      reserve.push_back({removal.element, {}});
    }
    reserve[found->second].removals.push_back({removal.slow, removal.fast});
  }
  return reserve;
}

inline std::array<double, 2> whole_reserve(const std::vector<gresik::RemovableElement>& reserve) {
  std::array<double, 2> total = {0, 0};
  for (const gresik::RemovableElement& element : reserve) {
    std::array<double, 2> largest = {0, 0};
    for (const std::array<double, 2>& way : element.removals)
      if (way[0] > largest[0]) largest = way;
    for (int c : {0, 1}) total[c] += largest[c];
  }
  return total;
}

// The least worst-corner error |x - d + a| over every removal d (at most one
// way of each element) and addition a (nothing, one or two elements), found
// without a grid. The sums of the first element with several ways, of the
// one-way elements and of the additions are enumerated, and the sums of the
// other elements are looked up by 1 ps buckets.
class Absorber {
 public:
  Absorber(const std::vector<gresik::RemovableElement>& reserve, const std::vector<gresik::BalanceElement>& additions) {
    std::vector<std::array<double, 2>> front = {{0, 0}}, back = {{0, 0}};
    bool first_multiple = true;
    for (const gresik::RemovableElement& element : reserve) {
      bool multiple = element.removals.size() > 1;
      std::vector<std::array<double, 2>>& sums = !multiple || first_multiple ? front : back;
      first_multiple &= !multiple;
      std::vector<std::array<double, 2>> before = sums;
      for (const std::array<double, 2>& way : element.removals)
        for (const std::array<double, 2>& sum : before) sums.push_back({sum[0] + way[0], sum[1] + way[1]});
      deduplicate(sums);
    }

    std::vector<std::array<double, 2>> added = {{0, 0}};
    for (size_t i = 0; i < additions.size(); ++i) {
      added.push_back({additions[i].slow, additions[i].fast});
      for (size_t j = i; j < additions.size(); ++j)
        added.push_back({additions[i].slow + additions[j].slow, additions[i].fast + additions[j].fast});
    }
    deduplicate(added);
    for (const std::array<double, 2>& removed : front)
      for (const std::array<double, 2>& put_back : added)
        shifts_.push_back({put_back[0] - removed[0], put_back[1] - removed[1]});
    deduplicate(shifts_);

    for (const std::array<double, 2>& sum : back) buckets_[key(bucket(sum[0]), bucket(sum[1]))].push_back(sum);
    for (const std::array<double, 2>& sum : back) {
      low_[0] = std::min(low_[0], bucket(sum[0]));
      low_[1] = std::min(low_[1], bucket(sum[1]));
      high_[0] = std::max(high_[0], bucket(sum[0]));
      high_[1] = std::max(high_[1], bucket(sum[1]));
    }
  }

  struct Nearest {
    double worst = std::numeric_limits<double>::infinity();
    double error[2] = {0, 0};  // signed, x - d + a
  };

  // stops at the first removal and addition within enough ps
  Nearest nearest(const std::array<double, 2>& rise, double enough = 0) const {
    Nearest best;
    for (const std::array<double, 2>& shift : shifts_) {
      // residual = rise + shift - back, so the back sum nearest rise + shift
      double target[2] = {rise[0] + shift[0], rise[1] + shift[1]};
      search(target, best);
      if (best.worst <= enough) break;
    }
    return best;
  }

 private:
  static long bucket(double value) { return static_cast<long>(std::floor(value)); }
  static long long key(long slow, long fast) { return (static_cast<long long>(slow) << 32) ^ (fast & 0xffffffffLL); }

  static void deduplicate(std::vector<std::array<double, 2>>& sums) {
    std::sort(sums.begin(), sums.end());
    sums.erase(std::unique(sums.begin(), sums.end(),
                           [](const std::array<double, 2>& a, const std::array<double, 2>& b) {
                             return std::fabs(a[0] - b[0]) < 1e-6 && std::fabs(a[1] - b[1]) < 1e-6;
                           }),
               sums.end());
  }

  void search(const double target[2], Nearest& best) const {
    long centre[2] = {bucket(target[0]), bucket(target[1])};
    long reach = 1 + std::max({std::labs(centre[0] - low_[0]), std::labs(centre[0] - high_[0]),
                               std::labs(centre[1] - low_[1]), std::labs(centre[1] - high_[1])});
    for (long ring = 0; ring <= reach; ++ring) {
      // every sum in a farther ring is at least ring - 1 ps away
      if (ring >= 2 && best.worst <= ring - 1) return;
      for (long slow = centre[0] - ring; slow <= centre[0] + ring; ++slow)
        for (long fast = centre[1] - ring; fast <= centre[1] + ring; ++fast) {
          if (std::max(std::labs(slow - centre[0]), std::labs(fast - centre[1])) != ring) continue;
          auto found = buckets_.find(key(slow, fast));
          if (found == buckets_.end()) continue;
          for (const std::array<double, 2>& sum : found->second) {
            double error[2] = {target[0] - sum[0], target[1] - sum[1]};
            double worst = std::max(std::fabs(error[0]), std::fabs(error[1]));
            if (worst < best.worst) {
              best.worst = worst;
              best.error[0] = error[0];
              best.error[1] = error[1];
            }
          }
        }
    }
  }

  std::vector<std::array<double, 2>> shifts_;
  std::unordered_map<long long, std::vector<std::array<double, 2>>> buckets_;
  long low_[2] = {std::numeric_limits<long>::max(), std::numeric_limits<long>::max()};
  long high_[2] = {std::numeric_limits<long>::min(), std::numeric_limits<long>::min()};
};

// a rise of the given ratio, moved onto the slow magnitude where it exceeds it
inline std::array<double, 2> rise_at(double ratio, double fast, const gresik::RiseRange& range) {
  if (ratio * fast > range.slow) return {range.slow, range.slow / ratio};
  return {ratio * fast, fast};
}

// every decimal figure in a message
inline std::vector<double> figures(const std::string& text) {
  std::vector<double> found;
  static const std::regex number(R"([-+]?[0-9]+(\.[0-9]+)?)");
  for (auto it = std::sregex_iterator(text.begin(), text.end(), number); it != std::sregex_iterator(); ++it)
    found.push_back(std::stod(it->str()));
  return found;
}

// The full flow's cell list, the clock layer figures that the flow fits on a
// routed top (0.01188 kohm and 0.10147 fF per um on M6 and M7, at width
// factor 1), the span limit and budget shares that the tool passes at the
// 675 ps period, and the specification's range of rise ratios. The test
// cases' own platform figures at double width put every trim at a ratio of
// 1.7 or more.
inline void use_fitted_figures(gresik::Problem& problem) {
  for (const auto& [master, cell_width] :
       std::vector<std::pair<std::string, long>>{{"BUFx16f_ASAP7_75t_R", 1296}, {"BUFx24_ASAP7_75t_R", 1728}})
    problem.cells.push_back({master, gresik::CellKind::Buffer, cell_width, 270, "A", "Y"});
  for (gresik::Corner& corner : problem.corners)
    for (const char* layer : {"M6", "M7"}) corner.layer_rc[layer] = {0.01188, 0.10147};
  problem.modes = {{"func", 675}, {"ref", 1000}};
  problem.options["trunk_width_factor"] = "1";
  problem.options["span_wire_ps"] = "40";
  problem.options["offset_window_ps"] = "3.857";
  problem.options["balance_band_ps"] = "3.857";
  problem.options["reserve_ratio_low"] = "1.3";
  problem.options["reserve_ratio_high"] = "2.1";
}

// the shared case on a die wide enough for the longest trims
inline gresik::Problem reserve_case() {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_early0", "blk_early", Group::Main, 5000),
                                         block("u_early1", "blk_early", Group::Main, 30000),
                                         block("u_early2", "blk_early", Group::Main, 55000),
                                         block("u_early3", "blk_early", Group::Main, 80000),
                                         block("u_half0", "blk_half", Group::Half, 110000),
                                         block("u_half1", "blk_half", Group::Half, 135000)},
                                        480000, 80000);
  use_fitted_figures(problem);
  return problem;
}

}  // namespace
