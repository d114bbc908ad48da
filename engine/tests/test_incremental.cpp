#include <cmath>
#include <map>
#include <set>
#include <string>
#include <utility>

#include "check.h"
#include "plan_records.h"
#include "pad_cases.h"
#include "gresik/incremental.h"
#include "gresik/model.h"

namespace {

// a trunk of two groups: the main root feeds a merge with u_link0 and u_link1
// below, the half-rate root feeds u_crypto0 and u_crypto1 behind a reserve
gresik::Plan small_plan() {
  gresik::Plan plan;
  plan.target = {{"slow", 700}, {"fast", 400}};
  plan.segments = {{0, -1, gresik::Group::Main, "root"},
                   {1, 0, gresik::Group::Main, "gcts_main_buf_0"},
                   {2, 0, gresik::Group::Main, "gcts_main_buf_0"},
                   {3, -1, gresik::Group::Half, "root"},
                   {4, 3, gresik::Group::Half, "gcts_half_reserve_0"},
                   {5, 3, gresik::Group::Half, "gcts_half_reserve_0"}};
  auto cell = [&](const std::string& name, int segment, gresik::CellRole role) {
    plan.cells.push_back({name, "BUFx4_ASAP7_75t_R", {0, 0}, gresik::Orient::N, segment, role});
  };
  cell("gcts_main_buf_0", 0, gresik::CellRole::Buffer);
  cell("gcts_main_buf_1", 1, gresik::CellRole::Buffer);
  cell("gcts_main_buf_2", 2, gresik::CellRole::Buffer);
  cell("gcts_half_reserve_0", 3, gresik::CellRole::Reserve);
  cell("gcts_half_buf_1", 4, gresik::CellRole::Buffer);
  cell("gcts_half_buf_2", 5, gresik::CellRole::Buffer);
  plan.nets = {{"gcts_net_main_0", 0}, {"gcts_net_main_1", 0}, {"gcts_net_main_2", 1}, {"gcts_net_main_3", 2},
               {"gcts_net_half_0", 3}, {"gcts_net_half_1", 3}, {"gcts_net_half_2", 4}, {"gcts_net_half_3", 5}};
  plan.conns = {{"gcts_net_main_0", "u_clk_mux", "Y"},        {"gcts_net_main_0", "gcts_main_buf_0", "A"},
                {"gcts_net_main_1", "gcts_main_buf_0", "Y"},  {"gcts_net_main_1", "gcts_main_buf_1", "A"},
                {"gcts_net_main_1", "gcts_main_buf_2", "A"},  {"gcts_net_main_2", "gcts_main_buf_1", "Y"},
                {"gcts_net_main_2", "u_link0", "clk"},        {"gcts_net_main_3", "gcts_main_buf_2", "Y"},
                {"gcts_net_main_3", "u_link1", "clk"},        {"gcts_net_half_0", "u_clk_half", "Y"},
                {"gcts_net_half_0", "gcts_half_reserve_0", "A"}, {"gcts_net_half_1", "gcts_half_reserve_0", "Y"},
                {"gcts_net_half_1", "gcts_half_buf_1", "A"},  {"gcts_net_half_1", "gcts_half_buf_2", "A"},
                {"gcts_net_half_2", "gcts_half_buf_1", "Y"},  {"gcts_net_half_2", "u_crypto0", "clk"},
                {"gcts_net_half_3", "gcts_half_buf_2", "Y"},  {"gcts_net_half_3", "u_crypto1", "clk"}};
  return plan;
}

void add_prediction(gresik::Plan& plan, const std::string& instance, const std::string& corner, double insertion) {
  for (gresik::Side side : {gresik::Side::Late, gresik::Side::Early})
    plan.predictions.push_back({instance, corner, "func", side, 300, 40, insertion, 300 + insertion});
}

// two blk_main and two blk_half instances at both corners of the engine cases
gresik::Problem views_problem() {
  gresik::Problem problem;
  for (const char* name : {"slow", "fast"}) {
    gresik::Corner corner;
    corner.name = name;
    corner.liberty_files = {cases + "/blocks_" + std::string(name) + ".lib"};
    problem.corners.push_back(corner);
  }
  problem.modes = {{"func", 600}};
  auto partition = [&](const std::string& instance, const std::string& master, gresik::Group group) {
    gresik::Partition item;
    item.instance = instance;
    item.master = master;
    item.group = group;
    item.clock_pin = {"clk", {0, 0}, "M4"};
    problem.partitions.push_back(item);
  };
  partition("u_link0", "blk_main", gresik::Group::Main);
  partition("u_link1", "blk_main", gresik::Group::Main);
  partition("u_crypto0", "blk_half", gresik::Group::Half);
  partition("u_crypto1", "blk_half", gresik::Group::Half);
  return problem;
}

}  // namespace

// every segment is owned by the instances below it
TEST(test_incremental_owners) {
  gresik::Plan plan = small_plan();
  if (check::bad) plan.segments[2].parent = 1;
  auto owners = gresik::segment_owners(plan);
  CHECK((owners[0] == std::set<std::string>{"u_link0", "u_link1"}));
  CHECK((owners[1] == std::set<std::string>{"u_link0"}));
  CHECK((owners[2] == std::set<std::string>{"u_link1"}));
  CHECK((owners[3] == std::set<std::string>{"u_crypto0", "u_crypto1"}));
  CHECK((owners[5] == std::set<std::string>{"u_crypto1"}));
}

// both half-rate instances take the whole half-rate group, reserve included;
// one of them takes only its own branch
TEST(test_incremental_removal) {
  gresik::Plan plan = small_plan();
  std::set<std::string> resolve = {"u_crypto0", "u_crypto1"};
  if (check::bad) resolve = {"u_crypto0", "u_link1"};
  gresik::RemovalScope scope = gresik::removal_scope(plan, resolve);
  CHECK((scope.removed_segments == std::set<int>{3, 4, 5}));
  CHECK((scope.subtrees == std::vector<int>{3}));
  CHECK(scope.removed_cells.count("gcts_half_reserve_0") == 1);
  CHECK(scope.removed_cells.count("gcts_main_buf_0") == 0);
  CHECK(scope.removed_nets.count("gcts_net_half_0") == 1);
  CHECK(scope.removed_nets.count("gcts_net_main_1") == 0);

  gresik::RemovalScope one = gresik::removal_scope(plan, {"u_crypto0"});
  CHECK((one.removed_segments == std::set<int>{4}));
  CHECK((one.removed_cells == std::set<std::string>{"gcts_half_buf_1"}));
  CHECK((one.removed_nets == std::set<std::string>{"gcts_net_half_2"}));
}

// design review U3: a copy whose view moved beyond the model share must be named
TEST(test_u3_changed_not_named) {
  gresik::Problem problem = views_problem();
  problem.resolve = {"u_crypto0"};
  if (check::bad) problem.resolve.push_back("u_crypto1");
  gresik::Plan previous = small_plan();
  for (const char* link : {"u_link0", "u_link1"}) {
    add_prediction(previous, link, "slow", 254.0);
    add_prediction(previous, link, "fast", 142.2);
  }
  // blk_half gives 201 ps slow at 40 ps; the previous views gave 30 ps less
  for (const char* crypto : {"u_crypto0", "u_crypto1"}) {
    add_prediction(previous, crypto, "slow", 171.0);
    add_prediction(previous, crypto, "fast", 100.0);
  }
  auto changes = gresik::insertion_changes(problem, previous);
  CHECK(changes.size() == 4);
  std::string message = ERROR_OF(8, gresik::plan_incremental(problem, previous));
  CHECK(check::contains(message, "u_crypto1 is not named in -instances"));
  CHECK(check::contains(message, "corner slow"));
}

// a move within the model share is no change
TEST(test_incremental_within_share) {
  gresik::Problem problem = views_problem();
  gresik::Plan previous = small_plan();
  double moved = check::bad ? 4.0 : 2.0;
  add_prediction(previous, "u_link0", "slow", 254.0 - moved);
  for (const char* name : {"u_link1", "u_crypto0", "u_crypto1"}) add_prediction(previous, name, "slow", 0);
  for (const gresik::InsertionChange& change : gresik::insertion_changes(problem, previous))
    if (change.instance == "u_link0") CHECK(std::fabs(change.difference) <= 3.0);
}

// One main branch of the pad case planned again below a kept cell: the
// sub-plan's first net is the kept net of that cell, and every pin stays in
// exactly one conn record of the merged plan. The bad twin repeats the kept
// cell's output record, as a merge that copied the sub-plan's driver would.
TEST(test_incremental_pins_once) {
  gresik::Problem problem = shared_case();
  gresik::Plan previous = shared_plan_of(problem);
  problem.resolve = {"u_early1"};
  gresik::RemovalScope scope = gresik::removal_scope(previous, {"u_early1"});
  CHECK(scope.subtrees.size() == 1);

  // kept cells as placed, and an arrival at the kept driver set by hand,
  // since no timer runs here
  for (const gresik::PlanCell& cell : previous.cells) {
    if (scope.removed_cells.count(cell.name)) continue;
    for (const gresik::CatalogCell& catalog : problem.cells)
      if (catalog.master == cell.master)
        problem.occupied[cell.name] = {cell.origin.x, cell.origin.y, cell.origin.x + catalog.width,
                                       cell.origin.y + catalog.height};
  }
  for (int id : scope.subtrees)
    for (const gresik::Corner& corner : problem.corners)
      for (const gresik::Mode& mode : problem.modes)
        for (gresik::Side side : {gresik::Side::Late, gresik::Side::Early}) {
          bool slow = corner.name == "slow";
          problem.attach.push_back({id, corner.name, mode.name, side, slow ? 60.0 : 30.0, slow ? 20.0 : 10.0});
        }

  gresik::Plan merged = gresik::plan_incremental(problem, previous);
  std::string driver;
  for (const gresik::PlanSegment& segment : previous.segments)
    if (segment.id == scope.subtrees.front()) driver = segment.driver;
  CHECK(!driver.empty() && driver != "root");
  if (check::bad)
    for (const gresik::PlanConn& conn : merged.conns)
      if (conn.instance == driver && conn.pin == "Y") {
        merged.conns.push_back(conn);
        break;
      }

  std::map<std::pair<std::string, std::string>, int> records;
  for (const gresik::PlanConn& conn : merged.conns) ++records[{conn.instance, conn.pin}];
  std::cout << merged.conns.size() << " conn records, branch driven by " << driver << "\n";
  CHECK(records.count({driver, "Y"}) == 1);
  CHECK(records.count({"u_early1", "clk"}) == 1);
  for (const auto& [pin, count] : records)
    if (count != 1)
      check::fail(__FILE__, __LINE__, pin.first + "/" + pin.second + " is in " + std::to_string(count) + " conn records");
}

TEST_MAIN
