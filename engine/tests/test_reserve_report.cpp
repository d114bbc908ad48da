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

gresik::Problem one_stage_case() {
  gresik::Problem problem = reserve_case();
  problem.options.erase("reserve_ratio_low");
  problem.options.erase("reserve_ratio_high");
  return problem;
}

std::vector<gresik::BalanceElement> additions(const gresik::Problem& problem) {
  CornerLibraries libraries = corner_libraries(problem);
  std::vector<gresik::BalanceElement> elements = pad_elements(problem, libraries);
  for (const gresik::BalanceElement& trim : trim_elements(problem, libraries)) elements.push_back(trim);
  return elements;
}

// the sample of the specification: ratios in steps of 0.05, fast rises in
// steps of 2 ps and the magnitude, moved onto the slow magnitude where they
// exceed it
std::vector<std::array<double, 2>> sample(const gresik::RiseRange& range) {
  std::vector<std::array<double, 2>> rises;
  for (int k = 0; range.ratio_low + 0.05 * k <= range.ratio_high + 1e-9; ++k) {
    std::vector<double> fasts;
    for (double fast = 2; fast < range.fast - 1e-9; fast += 2) fasts.push_back(fast);
    fasts.push_back(range.fast);
    for (double fast : fasts) rises.push_back(rise_at(range.ratio_low + 0.05 * k, fast, range));
  }
  return rises;
}

}  // namespace

// A first plan with the one-stage reserve, the default, states the range of
// rises that its reserve takes back: up to a magnitude at each corner, at
// slow-to-fast ratios from a low to a high end. Every rise of that range on
// the specification's sample must be taken back by the plan's removable
// elements, with one or two balance elements put back, within half the
// balance band at both corners. The bad twin checks rises up to the whole
// reserve plus 10 ps at each corner, which nothing takes back.
TEST(test_reserve_range_reported) {
  gresik::Problem problem = one_stage_case();
  gresik::Plan plan = gresik::plan_trunk(problem);
  std::vector<gresik::RemovableElement> reserve = plan_reserve(plan);
  std::array<double, 2> whole = whole_reserve(reserve);
  std::cout << reserve.size() << " removable elements, whole reserve " << whole[0] << " / " << whole[1] << " ps\n";

  std::vector<double> reported = plan_records(plan, check::scratch()).figures("reserve_range", 4);
  if (reported.size() != 4) return;
  std::cout << "reported range " << reported[0] << " ps slow, " << reported[1] << " ps fast, ratios " << reported[2]
            << " to " << reported[3] << "\n";
  CHECK(reported[0] > 0 && reported[1] > 0);
  CHECK(reported[2] > 0 && reported[2] <= reported[3]);
  CHECK(reported[0] <= problem.option("reserve_slow_ps", 70) + 1e-6);
  CHECK(reported[1] <= problem.option("reserve_fast_ps", 40) + 1e-6);

  gresik::RiseRange range;
  range.slow = check::bad ? whole[0] + 10 : reported[0];
  range.fast = check::bad ? whole[1] + 10 : reported[1];
  range.ratio_low = reported[2];
  range.ratio_high = reported[3];
  double half = problem.option("balance_band_ps", 0) / 2;
  CHECK(half > 0);
  Absorber absorber(reserve, additions(problem));
  int missed = 0, checked = 0;
  for (const std::array<double, 2>& rise : sample(range)) {
    ++checked;
    Absorber::Nearest left = absorber.nearest(rise, half);
    if (left.worst <= half + 1e-9) continue;
    if (++missed <= 5)
      std::cout << "rise " << rise[0] << " / " << rise[1] << " ps is left " << left.error[0] << " / "
                << left.error[1] << " ps\n";
  }
  std::cout << checked << " rises checked, " << missed << " not taken back\n";
  CHECK(checked > 0);
  CHECK(missed == 0);
}

// A range that the reserve can't cover, rises at ratios 1.3 to 2.1 up to
// 20 ps beyond the largest reserve the planner may try at each corner (four
// trims of the longest length and five delay cells), stops the first plan
// with GCTS-10 and the shortfall at both corners. The bad twin asks for the
// same magnitude with the default one-stage reserve, which must be planned
// and its range reported, not refused.
TEST(test_reserve_range_short) {
  gresik::Problem problem = check::bad ? one_stage_case() : reserve_case();
  CornerLibraries libraries = corner_libraries(problem);
  gresik::BalanceElement trim = trim_element(problem, libraries, longest_trim_um(problem, libraries),
                                             width_factor(problem));
  std::array<double, 2> steepest = {0, 1};
  for (const gresik::BalanceElement& pad : pad_elements(problem, libraries))
    for (const gresik::CatalogCell& cell : problem.cells)
      if (cell.master == pad.name && cell.kind == gresik::CellKind::Delay &&
          pad.slow / pad.fast > steepest[0] / steepest[1])
        steepest = {pad.slow, pad.fast};
  std::array<double, 2> largest = {4 * trim.slow + 5 * steepest[0], 4 * trim.fast + 5 * steepest[1]};
  problem.options["reserve_slow_ps"] = std::to_string(std::ceil(largest[0] + 20));
  problem.options["reserve_fast_ps"] = std::to_string(std::ceil(largest[1] + 20));
  std::cout << "largest reserve " << largest[0] << " / " << largest[1] << " ps, range asked "
            << problem.options["reserve_slow_ps"] << " / " << problem.options["reserve_fast_ps"] << " ps\n";

  std::string message = ERROR_OF(10, gresik::plan_trunk(problem));
  std::cout << message << "\n";
  CHECK(check::contains(message, "slow") && check::contains(message, "fast"));
}

TEST_MAIN
