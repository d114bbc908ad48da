#include <algorithm>
#include <array>
#include <cmath>
#include <filesystem>
#include <iostream>
#include <map>
#include <set>
#include <tuple>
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

// every (slow, fast) delay a removal can take out, at most one way of each
// element, on a grid of 0.25 ps
std::vector<std::array<double, 2>> removal_sums(const std::vector<gresik::RemovableElement>& reserve) {
  std::map<std::pair<long, long>, std::array<double, 2>> sums = {{{0, 0}, {0, 0}}};
  for (const gresik::RemovableElement& element : reserve) {
    std::map<std::pair<long, long>, std::array<double, 2>> before = sums;
    for (const std::array<double, 2>& way : element.removals)
      for (const auto& [key, sum] : before) {
        std::array<double, 2> next = {sum[0] + way[0], sum[1] + way[1]};
        sums.emplace(std::make_pair(std::lround(next[0] * 4), std::lround(next[1] * 4)), next);
      }
  }
  std::vector<std::array<double, 2>> found;
  for (const auto& [key, sum] : sums) found.push_back(sum);
  return found;
}

// (slow, fast) delay of each half-rate branch's own pads and trims, by the
// chain stage figures of its cells and the trims' elements
std::map<std::string, std::array<double, 2>> own_delay(const gresik::Problem& problem, const gresik::Plan& plan,
                                                       const CornerLibraries& libraries) {
  std::map<std::string, int> net_segment(plan.nets.begin(), plan.nets.end());
  std::map<std::string, const gresik::CatalogCell*> catalog;
  for (const gresik::CatalogCell& cell : problem.cells) catalog[cell.master] = &cell;
  std::map<std::string, std::array<double, 2>> found;
  for (const gresik::Partition& partition : problem.partitions) {
    if (partition.group != gresik::Group::Half) continue;
    int segment = -1;
    for (const gresik::PlanConn& conn : plan.conns)
      if (conn.instance == partition.instance && conn.pin == partition.clock_pin.pin && net_segment.count(conn.net))
        segment = net_segment.at(conn.net);
    if (segment < 0) {
      check::fail(__FILE__, __LINE__, partition.instance + " is on no net of the plan");
      continue;
    }
    std::array<double, 2>& delay = found[partition.instance];
    delay = {0, 0};
    std::set<std::string> drivers;
    for (const gresik::PlanTrim& trim : plan.trims) {
      if (trim.segment != segment || trim.role != gresik::CellRole::Pad) continue;
      drivers.insert(trim.driver);
      gresik::BalanceElement element = trim_element(problem, libraries, static_cast<double>(trim.length) / problem.dbu,
                                                    width_factor(problem));
      delay[0] += element.slow;
      delay[1] += element.fast;
    }
    for (const gresik::PlanCell& cell : plan.cells) {
      if (cell.segment != segment || cell.role != gresik::CellRole::Pad || drivers.count(cell.name)) continue;
      const gresik::CatalogCell& master = *catalog.at(cell.master);
      Stage stage = chain_stage(problem, libraries, master, cell_width_um(problem, master), width_factor(problem));
      delay[0] += stage.delay[0];
      delay[1] += stage.delay[1];
    }
  }
  return found;
}

// The reduced first arrangement's problem as the tool wrote it, with each
// Liberty file found again by its name: the partitions' views among the
// cases, every other file in the kit.
gresik::Problem first_arrangement() {
  gresik::Problem problem = gresik::read_problem(cases + "/chip_a_reduced_problem.txt");
  for (gresik::Corner& corner : problem.corners)
    for (std::string& file : corner.liberty_files) {
      std::string name = std::filesystem::path(file).filename().string();
      file = std::filesystem::exists(cases + "/" + name) ? cases + "/" + name : kit_lib(name);
      if (!std::filesystem::exists(file)) check::fail(__FILE__, __LINE__, "no Liberty file " + name);
    }
  return problem;
}

// the widest spread of predicted latency at any corner, mode and side
double planned_skew(const gresik::Plan& plan) {
  std::map<std::tuple<std::string, std::string, gresik::Side>, std::pair<double, double>> range;
  for (const gresik::Prediction& prediction : plan.predictions) {
    auto key = std::make_tuple(prediction.corner, prediction.mode, prediction.side);
    auto found = range.find(key);
    if (found == range.end())
      range[key] = {prediction.latency, prediction.latency};
    else
      found->second = {std::min(found->second.first, prediction.latency),
                       std::max(found->second.second, prediction.latency)};
  }
  CHECK(!range.empty());
  double widest = 0;
  for (const auto& [key, span] : range) widest = std::max(widest, span.second - span.first);
  return widest;
}

// A reserve sized for rises at ratios 1.3 to 2.1 up to a small magnitude
// must leave the plan's skew within the shares of the skew bar that the
// specification's Budgets give the plan itself, the offset window of the
// schedule and the balance band, 4 ps each at the 675 ps period, so 8 ps.
// The bad twin holds the plan to no skew at all.
void small_rise(double slow, double fast) {
  gresik::Problem problem = first_arrangement();
  problem.options["reserve_ratio_low"] = "1.3";
  problem.options["reserve_ratio_high"] = "2.1";
  problem.options["reserve_slow_ps"] = std::to_string(slow);
  problem.options["reserve_fast_ps"] = std::to_string(fast);
  double limit = check::bad ? 0 : 8;

  gresik::Plan plan = shared_plan_of(problem);
  double skew = planned_skew(plan);
  std::cout << "rises up to " << slow << " / " << fast << " ps: planned skew " << skew << " ps, limit " << limit
            << " ps (window and band of the problem " << problem.option("offset_window_ps", 0) << " and "
            << problem.option("balance_band_ps", 0) << " ps)\n";
  if (skew > limit)
    check::fail(__FILE__, __LINE__, "planned skew " + std::to_string(skew) + " ps exceeds " + std::to_string(limit));
}

}  // namespace

// A first plan with the one-stage reserve, the default, states the range of
// rises that its reserve takes back: up to a magnitude at each corner, at
// slow-to-fast ratios from a low to a high end. A rise is taken back when
// every half-rate branch can be given new pads of its own for what is left,
// as incremental mode gives them: for some removal from the reserve (at
// most one way of each element), the branch's own pads less the rise plus
// the removal must be met by pads and trims within half the balance band at
// both corners and keep at least one pad element's floor, within a quarter
// of the band. Every rise of the range on the specification's sample must be taken
// back. A branch's own pads are timed here by their chain stage figures. The
// bad twin checks rises up to the whole reserve and the largest branch's own
// pads plus 10 ps at each corner, which nothing takes back.
TEST(test_reserve_range_reported) {
  gresik::Problem problem = one_stage_case();
  gresik::Plan plan = shared_plan_of(problem);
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

  CornerLibraries libraries = corner_libraries(problem);
  std::map<std::string, std::array<double, 2>> own = own_delay(problem, plan, libraries);
  std::array<double, 2> largest = {0, 0};
  for (const auto& [instance, delay] : own) {
    std::cout << instance << ": own pads " << delay[0] << " / " << delay[1] << " ps\n";
    for (int c : {0, 1}) largest[c] = std::max(largest[c], delay[c]);
  }
  CHECK(!own.empty());

  gresik::RiseRange range;
  range.slow = check::bad ? whole[0] + largest[0] + 10 : reported[0];
  range.fast = check::bad ? whole[1] + largest[1] + 10 : reported[1];
  range.ratio_low = reported[2];
  range.ratio_high = reported[3];
  std::vector<gresik::BalanceElement> elements = additions(problem);
  std::array<double, 2> floor = {1e18, 1e18};
  for (const gresik::BalanceElement& pad : pad_elements(problem, libraries))
    for (int c : {0, 1}) floor[c] = std::min(floor[c], c ? pad.fast : pad.slow);
  double band = problem.option("balance_band_ps", 0), step = problem.option("dp_step_ps", 1);
  CHECK(band > 0);
  std::vector<std::array<double, 2>> removals = removal_sums(reserve);

  int missed = 0, checked = 0;
  for (const std::array<double, 2>& rise : sample(range)) {
    ++checked;
    for (const auto& [instance, delay] : own) {
      bool taken = false;
      double nearest = 1e18;
      for (const std::array<double, 2>& removed : removals) {
        double want[2] = {delay[0] - rise[0] + removed[0], delay[1] - rise[1] + removed[1]};
        if (want[0] < floor[0] - band / 4 || want[1] < floor[1] - band / 4) continue;
        gresik::BalanceResult built = gresik::balance(elements, want[0], want[1], step);
        nearest = std::min(nearest, built.error);
        if (built.error <= band / 2 + 1e-9) {
          taken = true;
          break;
        }
      }
      if (taken) continue;
      if (++missed <= 5)
        std::cout << "rise " << rise[0] << " / " << rise[1] << " ps is not taken back on " << instance
                  << (nearest < 1e17 ? ", nearest error " + std::to_string(nearest) + " ps" : ", below the floor")
                  << "\n";
    }
  }
  std::cout << checked << " rises checked, " << missed << " branch cases not taken back\n";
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

  // the one-stage reserve keeps its own magnitude, because a pad chain
  // balanced for the range asked here takes over half an hour to plan
  if (!check::bad) {
    problem.options["reserve_slow_ps"] = std::to_string(std::ceil(largest[0] + 20));
    problem.options["reserve_fast_ps"] = std::to_string(std::ceil(largest[1] + 20));
  }
  std::cout << "largest reserve " << largest[0] << " / " << largest[1] << " ps, range asked "
            << problem.options["reserve_slow_ps"] << " / " << problem.options["reserve_fast_ps"] << " ps\n";

  std::string message = ERROR_OF(10, shared_plan_of(problem));
  std::cout << message << "\n";
  CHECK(check::contains(message, "slow") && check::contains(message, "fast"));
}

TEST(test_reserve_small_rise_23) { small_rise(23, 16); }

TEST(test_reserve_small_rise_30) { small_rise(30, 20); }

TEST(test_reserve_small_rise_50) { small_rise(50, 35); }

TEST_MAIN
