#include <algorithm>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "check.h"
#include "plan_records.h"

// only pad_problem and block of the shared cases are used here
#pragma GCC diagnostic ignored "-Wunused-function"
#include "pad_cases.h"
#include "gresik/balance.h"
#include "gresik/model.h"

namespace {

// a wire that takes out 0.5 ps slow and 0.4 ps fast per step, and delay
// cells of ratio 2.1
std::vector<gresik::RemovableElement> small_reserve(bool with_wire) {
  gresik::RemovableElement wire{"wire", {}};
  for (int step = 1; step <= 60; ++step) wire.removals.push_back({0.5 * step, 0.4 * step});
  gresik::RemovableElement cell{"cell", {{10.5, 5}}};
  std::vector<gresik::RemovableElement> reserve = {cell, cell, cell};
  if (with_wire) reserve.push_back(wire);
  return reserve;
}

// the first arrangement's cell list and fitted layer figures on a die wide
// enough for the longest trims, with the rise range of the review
gresik::Problem ranged_case() {
  using gresik::Group;
  gresik::Problem problem = pad_problem({block("u_main0", "blk_early", Group::Main, 5000),
                                         block("u_main1", "blk_early", Group::Main, 30000),
                                         block("u_half0", "blk_half", Group::Half, 110000),
                                         block("u_half1", "blk_half", Group::Half, 135000)},
                                        600000, 300000);
  problem.modes = {{"func", 675}, {"ref", 1000}};
  problem.cells.clear();
  for (const auto& [master, width] : std::vector<std::pair<std::string, long>>{
           {"BUFx4_ASAP7_75t_R", 378}, {"BUFx8_ASAP7_75t_R", 648}, {"BUFx12f_ASAP7_75t_R", 972},
           {"BUFx16f_ASAP7_75t_R", 1296}, {"BUFx24_ASAP7_75t_R", 1728}})
    problem.cells.push_back({master, gresik::CellKind::Buffer, width, 270, "A", "Y"});
  for (const auto& [master, width] : std::vector<std::pair<std::string, long>>{
           {"HB1xp67_ASAP7_75t_R", 216}, {"HB2xp67_ASAP7_75t_R", 270}, {"HB4xp67_ASAP7_75t_R", 378}})
    problem.cells.push_back({master, gresik::CellKind::Delay, width, 270, "A", "Y"});
  for (gresik::Corner& corner : problem.corners) {
    corner.layer_rc["M6"] = {0.01188, 0.10147};
    corner.layer_rc["M7"] = {0.01188, 0.10147};
  }
  problem.options["trunk_width_factor"] = "1";
  problem.options["span_wire_ps"] = "40";
  problem.options["offset_window_ps"] = "3.857";
  problem.options["balance_band_ps"] = "3.857";
  problem.options["reserve_ratio_low"] = "1.3";
  problem.options["reserve_ratio_high"] = "2.1";
  return problem;
}

}  // namespace

// Rises up to (20, 10) ps at ratios 1.3 to 2.1 are met by three cells and a
// wire that can be shortened in small steps. The bad twin leaves the wire
// out, so rises at 1.3 can't be met.
TEST(test_reserve_check_small) {
  gresik::RiseRange range{20, 10, 1.3, 2.1};
  std::vector<gresik::BalanceElement> additions = {{"pad", 25, 12, 0.6, 0.1}};
  gresik::ReserveCheck result = gresik::check_reserve(small_reserve(!check::bad), additions, range, 4);
  std::cout << result.rises << " rises, shortfall " << result.shortfall[0] << " / " << result.shortfall[1]
            << " ps, worst at (" << result.worst_rise[0] << ", " << result.worst_rise[1] << ")\n";
  CHECK(result.rises > 50);
  CHECK(result.met);
  CHECK(result.shortfall[0] == 0 && result.shortfall[1] == 0);
}

// Every trim of the plan joins two of its cells, and every reserve cell but
// the closing buffer has a way out. The bad twin also asks the closing
// buffer for one.
TEST(test_plan_trim_records) {
  gresik::Plan plan = shared_plan_of(ranged_case());
  std::map<std::string, const gresik::PlanCell*> cells;
  for (const gresik::PlanCell& cell : plan.cells) cells[cell.name] = &cell;
  CHECK(!plan.trims.empty());
  std::set<std::string> trimmed;
  for (const gresik::PlanTrim& trim : plan.trims) {
    std::cout << trim.name << " " << trim.driver << " to " << trim.load << ", " << trim.length << " dbu\n";
    CHECK(cells.count(trim.driver) && cells.count(trim.load));
    CHECK(trim.length > 0);
    if (trim.role == gresik::CellRole::Reserve) trimmed.insert(trim.driver);
  }

  std::set<std::string> removable;
  for (const gresik::PlanRemoval& removal : plan.removals) removable.insert(removal.element);
  std::vector<std::string> reserve;
  for (const gresik::PlanCell& cell : plan.cells)
    if (cell.role == gresik::CellRole::Reserve) reserve.push_back(cell.name);
  CHECK(reserve.size() >= 2);
  for (size_t k = 0; k < reserve.size(); ++k) {
    bool closing = k + 1 == reserve.size();
    bool listed = removable.count(reserve[k]) > 0;
    for (const gresik::PlanTrim& trim : plan.trims) listed |= trim.driver == reserve[k] && removable.count(trim.name);
    if (closing && check::bad) listed = !listed;
    if (listed == closing) check::fail(__FILE__, __LINE__, reserve[k] + (closing ? " is" : " is not") + " removable");
  }
}

TEST_MAIN
