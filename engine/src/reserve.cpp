#include <algorithm>
#include <cmath>
#include <cstdint>
#include <functional>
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

namespace {

// every removal less nothing, one or two additions, on a grid of 0.25 ps
// over a window wide enough to find the nearest sum of any rise up to slow
// and fast
class ReachGrid {
 public:
  ReachGrid(const std::vector<RemovableElement>& reserve, const std::vector<BalanceElement>& additions, double slow,
            double fast) {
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

    reach_ = on_grid(std::max(slow, fast)) + 1;
    slow_low_ = -reach_;
    slow_high_ = on_grid(slow) + reach_;
    fast_low_ = -reach_;
    fast_high_ = on_grid(fast) + reach_;
    columns_ = fast_high_ - fast_low_ + 1;
    long rows = slow_high_ - slow_low_ + 1;
    count_.assign(static_cast<size_t>((rows + 1) * (columns_ + 1)), 0);
    for (const std::array<double, 2>& removed : removals.items())
      for (const std::array<double, 2>& put_back : added.items()) {
        long s = on_grid(removed[0] - put_back[0]), f = on_grid(removed[1] - put_back[1]);
        if (s < slow_low_ || s > slow_high_ || f < fast_low_ || f > fast_high_) continue;
        at(s - slow_low_ + 1, f - fast_low_ + 1) = 1;
      }
    for (long row = 1; row <= rows; ++row)
      for (long column = 1; column <= columns_; ++column)
        at(row, column) += at(row - 1, column) + at(row, column - 1) - at(row - 1, column - 1);
  }

  long reach() const { return reach_; }

  // sums inside the box of half-width radius around a grid point
  int inside(long slow, long fast, long radius) const {
    long r0 = std::max(slow - radius, slow_low_) - slow_low_, r1 = std::min(slow + radius, slow_high_) - slow_low_;
    long c0 = std::max(fast - radius, fast_low_) - fast_low_, c1 = std::min(fast + radius, fast_high_) - fast_low_;
    if (r0 > r1 || c0 > c1) return 0;
    return value(r1 + 1, c1 + 1) - value(r0, c1 + 1) - value(r1 + 1, c0) + value(r0, c0);
  }

 private:
  std::vector<int32_t> count_;
  long reach_ = 0, slow_low_ = 0, slow_high_ = 0, fast_low_ = 0, fast_high_ = 0, columns_ = 0;
  int32_t& at(long row, long column) { return count_[static_cast<size_t>(row * (columns_ + 1) + column)]; }
  int32_t value(long row, long column) const { return count_[static_cast<size_t>(row * (columns_ + 1) + column)]; }
};

}  // namespace

ReserveCheck check_reserve(const std::vector<RemovableElement>& reserve,
                           const std::vector<BalanceElement>& additions, const RiseRange& range, double band) {
  ReserveCheck result;
  std::vector<std::array<double, 2>> rises = sample_rises(range);
  result.rises = static_cast<int>(rises.size());
  double half = std::max(0.0, band / 2);
  ReachGrid grid(reserve, additions, range.slow, range.fast);
  long reach = grid.reach();

  long allowed = static_cast<long>(std::floor(half / grid_ps + 1e-9));
  result.met = true;
  double worst = -1;
  for (const std::array<double, 2>& rise : rises) {
    long slow = on_grid(rise[0]), fast = on_grid(rise[1]);
    if (grid.inside(slow, fast, allowed) > 0) continue;
    result.met = false;

    // the nearest sum, by the larger of its two errors
    long low = allowed, high = reach;
    while (low + 1 < high) {
      long middle = (low + high) / 2;
      (grid.inside(slow, fast, middle) > 0 ? high : low) = middle;
    }
    double error[2] = {high * grid_ps, high * grid_ps};
    bool found = false;
    for (long ds = -high; ds <= high && !found; ++ds)
      for (long df = -high; df <= high && !found; ++df) {
        if (std::max(std::labs(ds), std::labs(df)) != high) continue;
        if (grid.inside(slow + ds, fast + df, 0) == 0) continue;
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

RiseRange covered_range(const std::function<bool(double, double)>& absorbed, double slow, double fast,
                        double ratio) {
  RiseRange covered{0, 0, 0, 0};
  if (slow <= 0 || fast <= 0) return covered;

  // along each ratio, the largest fast rise up to which every sample is taken back
  constexpr double ratio_first = 1.0, ratio_step = 0.05;
  constexpr int ratio_count = 41;
  std::vector<double> reach(ratio_count, 0.0);
  for (int k = 0; k < ratio_count; ++k) {
    double ratio = ratio_first + ratio_step * k;
    for (const std::array<double, 2>& rise : sample_rises({slow, fast, ratio, ratio})) {
      if (!absorbed(rise[0], rise[1])) break;
      reach[k] = rise[1];
    }
  }

  // the run of ratios with the largest product of width and least reach,
  // among those that hold the given ratio when any rise there is taken back
  int held = static_cast<int>(std::lround((ratio - ratio_first) / ratio_step));
  if (held < 0 || held >= ratio_count || reach[held] <= 0) held = -1;
  double best = 0;
  for (int low = 0; low < ratio_count; ++low) {
    if (held >= 0 && low > held) break;
    double least = std::numeric_limits<double>::infinity();
    for (int high = low; high < ratio_count; ++high) {
      least = std::min(least, reach[high]);
      if (least <= 0) break;
      if (high < held) continue;
      double area = (high - low + 1) * least;
      if (area > best + 1e-9) {
        best = area;
        covered.ratio_low = ratio_first + ratio_step * low;
        covered.ratio_high = ratio_first + ratio_step * high;
        covered.fast = least;
        covered.slow = std::min(slow, covered.ratio_high * least);
      }
    }
  }

  // a reach cut by the slow magnitude lies off the 2 ps grid of the other ratios
  auto every = [&](const RiseRange& range) {
    for (const std::array<double, 2>& rise : sample_rises(range))
      if (!absorbed(rise[0], rise[1])) return false;
    return true;
  };
  while (covered.fast > 0 && !every(covered)) {
    covered.fast = std::floor(covered.fast / 2 - 1e-9) * 2;
    covered.slow = std::min(slow, covered.ratio_high * covered.fast);
  }
  if (covered.fast <= 0) covered = RiseRange{0, 0, 0, 0};
  return covered;
}

}  // namespace gresik
