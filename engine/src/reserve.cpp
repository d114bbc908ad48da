#include <algorithm>
#include <cmath>
#include <cstdint>
#include <limits>
#include <unordered_map>

#include "gresik/balance.h"

namespace gresik {

namespace {

constexpr double grid_ps = 0.25;

long on_grid(double value) { return std::lround(value / grid_ps); }

// (slow, fast) sums deduplicated on the grid, the first sum of each cell kept
class VectorSet {
 public:
  void add(double slow, double fast) {
    uint64_t key = (static_cast<uint64_t>(static_cast<uint32_t>(on_grid(slow))) << 32) |
                   static_cast<uint32_t>(on_grid(fast));
    if (index_.emplace(key, items_.size()).second) items_.push_back({slow, fast});
  }
  const std::vector<std::array<double, 2>>& items() const { return items_; }

 private:
  std::unordered_map<uint64_t, size_t> index_;
  std::vector<std::array<double, 2>> items_;
};

}  // namespace

std::vector<std::array<double, 2>> sample_rises(const RiseRange& range) {
  std::vector<std::array<double, 2>> rises;
  if (range.fast <= 0 || range.slow <= 0 || range.ratio_high < range.ratio_low) return rises;
  VectorSet seen;
  int ratio_steps = static_cast<int>(std::floor((range.ratio_high - range.ratio_low) / 0.05 + 1e-9));
  std::vector<double> ratios;
  for (int k = 0; k <= ratio_steps; ++k) ratios.push_back(range.ratio_low + 0.05 * k);
  if (ratios.back() < range.ratio_high - 1e-9) ratios.push_back(range.ratio_high);
  std::vector<double> fasts;
  for (double fast = 2; fast < range.fast - 1e-9; fast += 2) fasts.push_back(fast);
  fasts.push_back(range.fast);

  for (double ratio : ratios)
    for (double fast : fasts) {
      double slow = ratio * fast;
      if (slow > range.slow) {
        slow = range.slow;
        fast = range.slow / ratio;
      }
      size_t before = seen.items().size();
      seen.add(slow, fast);
      if (seen.items().size() > before) rises.push_back({slow, fast});
    }
  return rises;
}

ReserveCheck check_reserve(const std::vector<RemovableElement>& reserve,
                           const std::vector<BalanceElement>& additions, const RiseRange& range, double band) {
  ReserveCheck result;
  std::vector<std::array<double, 2>> rises = sample_rises(range);
  result.rises = static_cast<int>(rises.size());
  double half = std::max(0.0, band / 2);

  // every removal, at most one way of each element
  VectorSet removals;
  removals.add(0, 0);
  for (const RemovableElement& element : reserve) {
    std::vector<std::array<double, 2>> before = removals.items();
    for (const std::array<double, 2>& way : element.removals)
      for (const std::array<double, 2>& sum : before) removals.add(sum[0] + way[0], sum[1] + way[1]);
  }

  // nothing, one or two balance elements put back
  VectorSet added;
  added.add(0, 0);
  for (size_t i = 0; i < additions.size(); ++i) {
    added.add(additions[i].slow, additions[i].fast);
    for (size_t j = i; j < additions.size(); ++j)
      added.add(additions[i].slow + additions[j].slow, additions[i].fast + additions[j].fast);
  }

  // what a removal less an addition leaves, on a window around the range
  // wide enough to find the nearest sum of any rise
  long reach = on_grid(std::max(range.slow, range.fast)) + 1;
  long slow_low = -reach, slow_high = on_grid(range.slow) + reach;
  long fast_low = -reach, fast_high = on_grid(range.fast) + reach;
  long columns = fast_high - fast_low + 1, rows = slow_high - slow_low + 1;
  std::vector<int32_t> count(static_cast<size_t>((rows + 1) * (columns + 1)), 0);
  auto at = [&](long row, long column) -> int32_t& { return count[static_cast<size_t>(row * (columns + 1) + column)]; };
  for (const std::array<double, 2>& removed : removals.items())
    for (const std::array<double, 2>& put_back : added.items()) {
      long slow = on_grid(removed[0] - put_back[0]), fast = on_grid(removed[1] - put_back[1]);
      if (slow < slow_low || slow > slow_high || fast < fast_low || fast > fast_high) continue;
      at(slow - slow_low + 1, fast - fast_low + 1) = 1;
    }
  for (long row = 1; row <= rows; ++row)
    for (long column = 1; column <= columns; ++column)
      at(row, column) += at(row - 1, column) + at(row, column - 1) - at(row - 1, column - 1);

  // sums inside the box of half-width radius around a grid point
  auto inside = [&](long slow, long fast, long radius) {
    long r0 = std::max(slow - radius, slow_low) - slow_low, r1 = std::min(slow + radius, slow_high) - slow_low;
    long c0 = std::max(fast - radius, fast_low) - fast_low, c1 = std::min(fast + radius, fast_high) - fast_low;
    if (r0 > r1 || c0 > c1) return 0;
    return at(r1 + 1, c1 + 1) - at(r0, c1 + 1) - at(r1 + 1, c0) + at(r0, c0);
  };

  long allowed = static_cast<long>(std::floor(half / grid_ps + 1e-9));
  result.met = true;
  double worst = -1;
  for (const std::array<double, 2>& rise : rises) {
    long slow = on_grid(rise[0]), fast = on_grid(rise[1]);
    if (inside(slow, fast, allowed) > 0) continue;
    result.met = false;

    // the nearest sum, by the larger of its two errors
    long low = allowed, high = reach;
    while (low + 1 < high) {
      long middle = (low + high) / 2;
      (inside(slow, fast, middle) > 0 ? high : low) = middle;
    }
    double error[2] = {high * grid_ps, high * grid_ps};
    bool found = false;
    for (long ds = -high; ds <= high && !found; ++ds)
      for (long df = -high; df <= high && !found; ++df) {
        if (std::max(std::labs(ds), std::labs(df)) != high) continue;
        if (inside(slow + ds, fast + df, 0) == 0) continue;
        error[0] = std::labs(ds) * grid_ps;
        error[1] = std::labs(df) * grid_ps;
        found = true;
      }
    for (int corner : {0, 1}) result.shortfall[corner] = std::max(result.shortfall[corner], error[corner] - half);
    if (std::max(error[0], error[1]) > worst) {
      worst = std::max(error[0], error[1]);
      result.worst_rise[0] = rise[0];
      result.worst_rise[1] = rise[1];
      result.worst_error[0] = error[0];
      result.worst_error[1] = error[1];
    }
  }
  for (double& shortfall : result.shortfall) shortfall = std::max(0.0, shortfall);
  return result;
}

}  // namespace gresik
