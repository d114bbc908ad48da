#include "gresik/balance.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <memory>

namespace gresik {

// the cheapest state reaching a cell of one layer; element -1 marks a cell
// not reached
struct BalanceState {
  double slow = 0, fast = 0, capacitance = 0, area = 0;
  int element = -1, previous = -1;
};

namespace {

using State = BalanceState;

bool cheaper(double capacitance, double area, const State& b) {
  if (b.element < 0) return true;
  if (capacitance != b.capacitance) return capacitance < b.capacitance;
  return area < b.area;
}

}  // namespace

// The usable elements, their steps and the chain that a greedy pick builds
// are what the table and every query share.
struct BalanceTable::Shape {
  std::vector<int> usable;
  std::vector<int> step_slow, step_fast;
  int widest_slow = 0, widest_fast = 0;
};

BalanceTable::BalanceTable(std::vector<BalanceElement> elements, double step, int max_elements)
    : elements_(std::move(elements)), step_(step <= 0 ? 1.0 : step), max_elements_(std::max(0, max_elements)) {
  shape_ = std::make_unique<Shape>();
  Shape& shape = *shape_;
  shape.step_slow.resize(elements_.size());
  shape.step_fast.resize(elements_.size());
  for (size_t e = 0; e < elements_.size(); ++e) {
    shape.step_slow[e] = static_cast<int>(std::lround(std::max(0.0, elements_[e].slow) / step_));
    shape.step_fast[e] = static_cast<int>(std::lround(std::max(0.0, elements_[e].fast) / step_));
  }

  // elements that add no delay at this step can never help, and one that
  // lands on the same cell as an earlier one for no less capacitance and
  // area never wins a cell from it
  for (size_t e = 0; e < elements_.size(); ++e) {
    if (shape.step_slow[e] == 0 && shape.step_fast[e] == 0) continue;
    bool dominated = false;
    for (int other : shape.usable)
      dominated |= shape.step_slow[other] == shape.step_slow[e] && shape.step_fast[other] == shape.step_fast[e] &&
                   elements_[other].capacitance <= elements_[e].capacitance && elements_[other].area <= elements_[e].area;
    if (dominated) continue;
    shape.usable.push_back(static_cast<int>(e));
    shape.widest_slow = std::max(shape.widest_slow, shape.step_slow[e]);
    shape.widest_fast = std::max(shape.widest_fast, shape.step_fast[e]);
  }
}

BalanceTable::~BalanceTable() = default;

// layers of the program over [0, span_slow) x [0, span_fast), keyed slow
// first; a cell's state depends only on the cells below it at both corners,
// so a larger table holds the same state in every cell of a smaller one
void BalanceTable::grow(int span_slow, int span_fast) {
  if (span_slow <= span_slow_ && span_fast <= span_fast_) return;
  span_slow_ = std::max(span_slow, span_slow_ + span_slow_ / 4);
  span_fast_ = std::max(span_fast, span_fast_ + span_fast_ / 4);
  const Shape& shape = *shape_;
  size_t size = static_cast<size_t>(span_slow_) * span_fast_;
  layers_.assign(1, std::vector<State>(size));
  layers_[0][0].element = -2;

  for (int layer = 1; layer <= max_elements_ && !shape.usable.empty(); ++layer) {
    std::vector<State> here(size);
    const std::vector<State>& below = layers_[layer - 1];
    bool any = false;
    for (int key = 0; key < static_cast<int>(size); ++key) {
      const State& from = below[key];
      if (from.element == -1) continue;
      int slow_index = key / span_fast_, fast_index = key % span_fast_;
      for (int e : shape.usable) {
        int s = slow_index + shape.step_slow[e], f = fast_index + shape.step_fast[e];
        if (s >= span_slow_ || f >= span_fast_) continue;
        double capacitance = from.capacitance + elements_[e].capacitance;
        double area = from.area + elements_[e].area;
        State& slot = here[static_cast<size_t>(s) * span_fast_ + f];
        if (!cheaper(capacitance, area, slot)) continue;
        slot.slow = from.slow + elements_[e].slow;
        slot.fast = from.fast + elements_[e].fast;
        slot.capacitance = capacitance;
        slot.area = area;
        slot.element = e;
        slot.previous = key;
        any = true;
      }
    }
    if (!any) break;
    layers_.push_back(std::move(here));
  }
}

BalanceResult BalanceTable::query(double want_slow, double want_fast, double tolerance) {
  const Shape& shape = *shape_;

  // a sum past the wanted vector by more than a known chain's error can
  // never win, which bounds the region; the known chain is built greedily
  double empty_error = std::max(std::fabs(want_slow), std::fabs(want_fast));
  int greedy_slow = 0, greedy_fast = 0;
  {
    double slow = 0, fast = 0;
    for (int count = 0; count < max_elements_; ++count) {
      int pick = -1;
      double pick_error = empty_error;
      for (int e : shape.usable) {
        double error = std::max(std::fabs(slow + elements_[e].slow - want_slow),
                                std::fabs(fast + elements_[e].fast - want_fast));
        if (error < pick_error) {
          pick_error = error;
          pick = e;
        }
      }
      if (pick < 0) break;
      slow += elements_[pick].slow;
      fast += elements_[pick].fast;
      greedy_slow += shape.step_slow[pick];
      greedy_fast += shape.step_fast[pick];
      empty_error = pick_error;
    }
  }
  const int span_slow =
      static_cast<int>(std::ceil((std::max(0.0, want_slow) + empty_error) / step_)) + shape.widest_slow + 1;
  const int span_fast =
      static_cast<int>(std::ceil((std::max(0.0, want_fast) + empty_error) / step_)) + shape.widest_fast + 1;
  grow(span_slow, span_fast);

  auto error_of = [&](const State& state) {
    return std::max({std::fabs(state.slow - want_slow), std::fabs(state.fast - want_fast), tolerance});
  };

  // The greedy chain's cell holds a state whose sums lie within a step per
  // element of the chain's, so the best error is at most that much over the
  // greedy one, and a cell whose centre lies further from the want by more
  // than half a step per element can't hold the best. Cells are visited in
  // the order of the whole region, so ties fall as they would there.
  double reach = std::max(empty_error + max_elements_ * step_, tolerance) + max_elements_ * step_ / 2 + step_;
  int slow_low = std::max(0, static_cast<int>(std::floor((want_slow - reach) / step_)));
  int slow_high = std::min(span_slow - 1, static_cast<int>(std::ceil((want_slow + reach) / step_)));
  int fast_low = std::max(0, static_cast<int>(std::floor((want_fast - reach) / step_)));
  int fast_high = std::min(span_fast - 1, static_cast<int>(std::ceil((want_fast + reach) / step_)));
  if (greedy_slow >= span_slow || greedy_fast >= span_fast) {
    slow_low = fast_low = 0;
    slow_high = span_slow - 1;
    fast_high = span_fast - 1;
  }

  int best_layer = 0;
  size_t best_key = 0;
  double best_error = error_of(layers_[0][0]);
  for (int layer = 1; layer < static_cast<int>(layers_.size()); ++layer)
    for (int s = slow_low; s <= slow_high; ++s)
      for (int f = fast_low; f <= fast_high; ++f) {
        size_t key = static_cast<size_t>(s) * span_fast_ + f;
        const State& state = layers_[layer][key];
        if (state.element < 0) continue;
        const State& best = layers_[best_layer][best_key];
        double error = error_of(state);
        bool better = false;
        if (error < best_error - 1e-9) {
          better = true;
        } else if (error <= best_error + 1e-9) {
          if (state.capacitance < best.capacitance - 1e-12)
            better = true;
          else if (state.capacitance <= best.capacitance + 1e-12 && state.area < best.area - 1e-12)
            better = true;
        }
        if (better) {
          best_layer = layer;
          best_key = key;
          best_error = error;
        }
      }

  BalanceResult result;
  const State& best = layers_[best_layer][best_key];
  size_t key = best_key;
  for (int layer = best_layer; layer > 0; --layer) {
    const State& state = layers_[layer][key];
    result.chosen.push_back(state.element);
    key = static_cast<size_t>(state.previous);
  }
  std::sort(result.chosen.begin(), result.chosen.end());
  result.slow = best.slow;
  result.fast = best.fast;
  result.error = std::max(std::fabs(best.slow - want_slow), std::fabs(best.fast - want_fast));
  result.capacitance = best.capacitance;
  result.area = best.area;
  return result;
}

BalanceResult balance(const std::vector<BalanceElement>& elements, double want_slow, double want_fast, double step,
                      int max_elements, double tolerance) {
  return BalanceTable(elements, step, max_elements).query(want_slow, want_fast, tolerance);
}

}  // namespace gresik
