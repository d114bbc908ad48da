#include <algorithm>
#include <array>
#include <cmath>
#include <iostream>
#include <string>
#include <vector>

#include "check.h"
#include "plan_records.h"
#include "reserve_cases.h"
#include "gresik/balance.h"
#include "gresik/model.h"

namespace {

const gresik::Plan& reserve_plan() {
  static const gresik::Plan plan = shared_plan_of(reserve_case());
  return plan;
}

std::vector<gresik::BalanceElement> additions(const gresik::Problem& problem) {
  CornerLibraries libraries = corner_libraries(problem);
  std::vector<gresik::BalanceElement> elements = pad_elements(problem, libraries);
  for (const gresik::BalanceElement& trim : trim_elements(problem, libraries)) elements.push_back(trim);
  return elements;
}

void print_reserve(const std::vector<gresik::RemovableElement>& reserve) {
  for (const gresik::RemovableElement& element : reserve) {
    std::array<double, 2> whole = whole_reserve({element});
    std::cout << "reserve element " << element.name << ": " << element.removals.size() << " ways, whole "
              << whole[0] << " / " << whole[1] << " ps\n";
  }
}

// a sizing candidate of the specification: a number of trims of one length,
// here the longest, and n delay cells of the largest slow-to-fast ratio
std::vector<gresik::RemovableElement> candidate(const gresik::Problem& problem, int trims, int cells) {
  CornerLibraries libraries = corner_libraries(problem);
  std::vector<gresik::RemovableElement> reserve;
  double longest = longest_trim_um(problem, libraries), pitch = problem.option("grid_pitch", 2);
  gresik::BalanceElement whole = trim_element(problem, libraries, longest, width_factor(problem));
  for (int k = 0; k < trims; ++k) {
    gresik::RemovableElement trim{"trim" + std::to_string(k), {}};
    for (double left = 0; left < longest - 1e-9; left += pitch) {
      gresik::BalanceElement rest = trim_element(problem, libraries, left, width_factor(problem));
      trim.removals.push_back({whole.slow - rest.slow, whole.fast - rest.fast});
    }
    trim.removals.push_back({whole.slow, whole.fast});
    reserve.push_back(trim);
  }

  const gresik::BalanceElement* steepest = nullptr;
  std::vector<gresik::BalanceElement> pads = pad_elements(problem, libraries);
  for (const gresik::BalanceElement& pad : pads) {
    bool delay_cell = false;
    for (const gresik::CatalogCell& cell : problem.cells)
      delay_cell |= cell.master == pad.name && cell.kind == gresik::CellKind::Delay;
    if (delay_cell && (!steepest || pad.slow / pad.fast > steepest->slow / steepest->fast)) steepest = &pad;
  }
  CHECK(steepest != nullptr);
  for (int n = 0; n < cells && steepest; ++n)
    reserve.push_back({"cell" + std::to_string(n), {{steepest->slow, steepest->fast}}});
  return reserve;
}

}  // namespace

// The planner's reserve must take back rises of the half-rate partitions at
// slow-to-fast ratios 1.3, 1.5 and 2.1 up to the stated magnitude, leaving
// what one or two balance elements put back within half the balance band at
// both corners. The search here is exact and independent of check_reserve,
// which must agree. The bad twin drops the trims from the reserve, leaving
// cells of ratio 1.9 and more, which can't follow a rise at 1.3.
TEST(test_u1_reserve_absorbs) {
  gresik::Problem problem = reserve_case();
  std::vector<gresik::RemovableElement> reserve = plan_reserve(reserve_plan());
  print_reserve(reserve);
  CHECK(!reserve.empty());
  if (check::bad)
    reserve.erase(std::remove_if(reserve.begin(), reserve.end(),
                                 [](const gresik::RemovableElement& element) { return element.removals.size() > 1; }),
                  reserve.end());

  std::vector<gresik::BalanceElement> added = additions(problem);
  double half = problem.option("balance_band_ps", 0) / 2;
  CHECK(half > 0);
  gresik::RiseRange range;
  range.slow = problem.option("reserve_slow_ps", 70);
  range.fast = problem.option("reserve_fast_ps", 40);
  Absorber absorber(reserve, added);
  for (double ratio : {1.3, 1.5, 2.1}) {
    for (double fast : {4.0, 10.0, 20.0, 30.0, 40.0}) {
      std::array<double, 2> rise = rise_at(ratio, fast, range);
      Absorber::Nearest left = absorber.nearest(rise, half);
      std::cout << "ratio " << ratio << ", rise " << rise[0] << " / " << rise[1] << " ps: left " << left.error[0]
                << " / " << left.error[1] << " ps\n";
      if (left.worst > half + 1e-9)
        check::fail(__FILE__, __LINE__,
                    "rise " + std::to_string(rise[0]) + " / " + std::to_string(rise[1]) + " at ratio " +
                        std::to_string(ratio) + " leaves " + std::to_string(left.worst) + " ps");
    }
    gresik::RiseRange one = range;
    one.ratio_low = one.ratio_high = ratio;
    gresik::ReserveCheck checked = gresik::check_reserve(reserve, added, one, 2 * half);
    std::cout << "check_reserve at ratio " << ratio << ": " << (checked.met ? "met" : "not met") << " over "
              << checked.rises << " rises, shortfall " << checked.shortfall[0] << " / " << checked.shortfall[1]
              << " ps\n";
    CHECK(checked.rises > 0);
    CHECK(checked.met);
  }
}

// A rise larger than the whole reserve can't be absorbed. Whatever is put
// back only adds delay, so the error left at each corner is at least the
// rise less the whole reserve there, and taking out the whole reserve leaves
// exactly that. The least worst-corner error is then the slow one, 15 ps.
// check_reserve must report the rise and the shortfalls. The bad twin asks
// for the same on a rise of half the reserve. The GCTS-9 stop itself is not
// tested here, because incremental mode has no entry in the engine's
// interface (plan_trunk alone, with no previous plan in the problem format).
TEST(test_u1_beyond_reserve) {
  gresik::Problem problem = reserve_case();
  std::vector<gresik::RemovableElement> reserve = plan_reserve(reserve_plan());
  CHECK(!reserve.empty());
  std::array<double, 2> whole = whole_reserve(reserve);
  std::array<double, 2> rise = {whole[0] + 15, whole[1] + 10};
  if (check::bad) rise = {whole[0] / 2, whole[1] / 2};
  std::cout << "whole reserve " << whole[0] << " / " << whole[1] << " ps, rise " << rise[0] << " / " << rise[1]
            << " ps\n";
  std::vector<gresik::BalanceElement> added = additions(problem);
  double half = problem.option("balance_band_ps", 0) / 2;

  gresik::RiseRange range;
  range.slow = rise[0];
  range.fast = rise[1];
  range.ratio_low = range.ratio_high = rise[0] / rise[1];
  gresik::ReserveCheck checked = gresik::check_reserve(reserve, added, range, 2 * half);
  std::cout << "check_reserve: " << (checked.met ? "met" : "not met") << ", shortfall " << checked.shortfall[0]
            << " / " << checked.shortfall[1] << " ps at rise " << checked.worst_rise[0] << " / "
            << checked.worst_rise[1] << " ps\n";
  CHECK(!checked.met);
  CHECK_NEAR(checked.worst_rise[0], rise[0], 1e-6);
  CHECK_NEAR(checked.worst_rise[1], rise[1], 1e-6);

  // sums are counted on a grid of 0.25 ps
  CHECK_NEAR(std::max(checked.shortfall[0], checked.shortfall[1]), 15 - half, 0.25);
  CHECK(checked.shortfall[0] >= 15 - half - 0.25);
  CHECK(checked.shortfall[1] >= 10 - half - 0.25);
}

// The rises that the range check samples: every ratio from the low to the
// high end in steps of 0.05, every fast rise from 2 ps to the magnitude in
// steps of 2 ps and the magnitude itself, moved onto the slow magnitude at
// the same ratio where they exceed it. The bad twin expects steps of 0.1.
TEST(test_reserve_sample) {
  gresik::RiseRange range;
  range.slow = 70;
  range.fast = 41;
  double ratio_step = check::bad ? 0.1 : 0.05;
  std::vector<std::array<double, 2>> expected;
  for (int k = 0; 1.3 + ratio_step * k <= 2.1 + 1e-9; ++k) {
    std::vector<double> fasts;
    for (double fast = 2; fast < range.fast - 1e-9; fast += 2) fasts.push_back(fast);
    fasts.push_back(range.fast);
    for (double fast : fasts) expected.push_back(rise_at(1.3 + ratio_step * k, fast, range));
  }

  std::vector<std::array<double, 2>> sample = gresik::sample_rises(range);
  std::cout << sample.size() << " rises sampled\n";
  // rises are counted on the 0.25 ps grid, where two of them can fall together
  auto covers = [](const std::vector<std::array<double, 2>>& rises, const std::array<double, 2>& rise) {
    for (const std::array<double, 2>& other : rises)
      if (std::lround(other[0] / 0.25) == std::lround(rise[0] / 0.25) &&
          std::lround(other[1] / 0.25) == std::lround(rise[1] / 0.25))
        return true;
    return false;
  };
  for (const std::array<double, 2>& rise : expected)
    if (!covers(sample, rise))
      check::fail(__FILE__, __LINE__, "sample lacks " + std::to_string(rise[0]) + " / " + std::to_string(rise[1]));
  for (const std::array<double, 2>& rise : sample) {
    if (!covers(expected, rise))
      check::fail(__FILE__, __LINE__, "sample holds " + std::to_string(rise[0]) + " / " + std::to_string(rise[1]));
    CHECK(rise[0] <= range.slow + 1e-9 && rise[1] <= range.fast + 1e-9);
  }
}

// The first plan checks the stated range. A fast magnitude that no sizing
// candidate reaches, with the slow magnitude kept below what the largest
// candidate (four trims of the longest length and five delay cells)
// removes, must stop the plan with GCTS-10 and the shortfall of that
// candidate, which no smaller one betters. Only the worse
// corner's figure is checked, since the specification leaves the other
// corner's error free wherever the worse corner sets the least error. The
// bad twin keeps the default range, which the plan must meet.
TEST(test_u1_reserve_range) {
  gresik::Problem problem = reserve_case();
  std::vector<gresik::RemovableElement> largest = candidate(problem, 4, 5);
  std::array<double, 2> whole = whole_reserve(largest);
  double half = problem.option("balance_band_ps", 0) / 2;
  gresik::RiseRange range;
  range.slow = std::floor(whole[0] - 10);
  range.fast = std::ceil(range.slow / range.ratio_low) + 2;
  std::cout << "largest candidate removes " << whole[0] << " / " << whole[1] << " ps, range " << range.slow
            << " ps slow\n";
  CHECK(range.slow / range.ratio_low > whole[1] + 10);

  // Whatever is put back only adds delay, so the fast error is at least the
  // rise less the whole candidate, and taking out the whole candidate
  // leaves that with a slow error of 10 ps. The rise at the low ratio and
  // the slow magnitude, the sample's largest fast rise, sets the figure.
  std::array<double, 2> rise = rise_at(range.ratio_low, range.fast, range);
  CHECK(std::fabs(rise[0] - whole[0]) <= rise[1] - whole[1]);
  double shortfall = rise[1] - whole[1] - half;
  std::cout << "expected shortfall " << shortfall << " ps at the worse corner\n";

  if (!check::bad) {
    problem.options["reserve_slow_ps"] = std::to_string(range.slow);
    problem.options["reserve_fast_ps"] = std::to_string(range.fast);
  }
  std::string message = ERROR_OF(10, shared_plan_of(problem));
  std::cout << message << "\n";
  bool named = false;
  for (double figure : figures(message)) named |= std::fabs(figure - shortfall) <= 0.5;
  if (!named) check::fail(__FILE__, __LINE__, "GCTS-10 does not give the shortfall " + std::to_string(shortfall));
  CHECK(check::contains(message, "slow") && check::contains(message, "fast"));
}

TEST_MAIN
