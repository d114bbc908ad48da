#include <algorithm>
#include <array>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "check.h"
#include "plan_records.h"
#include "pad_cases.h"
#include "gresik/delay.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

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

double window_and_band(const gresik::Problem& problem) {
  CHECK(problem.options.count("offset_window_ps") && problem.options.count("balance_band_ps"));
  return problem.option("offset_window_ps", 0) + problem.option("balance_band_ps", 0);
}

gresik::Plan plan_at(gresik::Problem problem, int cells) {
  problem.options["pad_floor_cells"] = std::to_string(cells);
  return shared_plan_of(problem);
}

// two plans are the same when their plan files are
std::string plan_text(const gresik::Plan& plan, const std::string& name) {
  static std::string folder = check::scratch();
  std::string path = folder + "/" + name + ".txt";
  gresik::write_plan(plan, path);
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  CHECK(!text.str().empty());
  return text.str();
}

// (slow, fast) delay of each branch's own pads, by instance
std::map<std::string, std::array<double, 2>> own_pads(const gresik::Plan& plan, const gresik::Problem& problem,
                                                      const std::map<std::string, Element>& catalog) {
  std::map<std::string, int> net_segment(plan.nets.begin(), plan.nets.end());
  std::map<std::string, int> sink_segment;
  for (const gresik::PlanConn& conn : plan.conns)
    for (const gresik::Partition& partition : problem.partitions)
      if (conn.instance == partition.instance && conn.pin == partition.clock_pin.pin)
        sink_segment[partition.instance] = net_segment.at(conn.net);
  CHECK(sink_segment.size() == problem.partitions.size());

  std::map<std::string, std::array<double, 2>> found;
  for (const auto& [instance, segment] : sink_segment) {
    found[instance] = {0, 0};
    for (const gresik::PlanCell& cell : plan.cells) {
      if (cell.segment != segment || cell.role != gresik::CellRole::Pad) continue;
      if (!catalog.at(cell.master).pad) check::fail(__FILE__, __LINE__, instance + " has a pad of " + cell.master);
      for (int c : {0, 1}) found[instance][c] += catalog.at(cell.master).delay[c];
    }
  }
  return found;
}

// three main blocks, one of them about 70 ps slower inside at the slow
// corner and 35 ps at the fast, and one half-rate block. One cell of floor
// plans about 15 ps of skew here, against 11 ps of window and band.
gresik::Problem mixed_case() {
  using gresik::Group;
  return pad_problem({block("u_early0", "blk_early", Group::Main, 5000),
                      block("u_late0", "blk_late", Group::Main, 30000),
                      block("u_early1", "blk_early", Group::Main, 55000),
                      block("u_half0", "blk_half", Group::Half, 110000)});
}

}  // namespace

// Where one cell plans more skew than window and band, the planner keeps
// the floor that plans less, here two cells. The bad twin fixes the floor at
// one cell through pad_floor_cells.
TEST(test_pad_floor_two_cells) {
  gresik::Problem problem = mixed_case();
  double limit = window_and_band(problem);
  double one = planned_skew(plan_at(problem, 1)), two = planned_skew(plan_at(problem, 2));
  std::cout << "planned skew " << one << " ps at one cell, " << two << " ps at two, limit " << limit << " ps\n";
  CHECK(one > limit);
  CHECK(two < one);

  if (check::bad) problem.options["pad_floor_cells"] = "1";
  gresik::Plan plan = shared_plan_of(problem);
  double chosen = planned_skew(plan);
  std::cout << "chosen plan: " << chosen << " ps\n";
  CHECK_NEAR(chosen, std::min(one, two), 1e-6);

  std::map<std::string, Element> catalog = elements(problem);
  std::array<double, 2> floor = pad_floor(catalog);
  for (const auto& [instance, delay] : own_pads(plan, problem, catalog)) {
    std::cout << instance << ": own pads " << delay[0] << " / " << delay[1] << " ps\n";
    for (int c : {0, 1})
      if (delay[c] < 2 * floor[c] - 1e-6)
        check::fail(__FILE__, __LINE__, instance + " keeps less than two cells of floor at corner " + std::to_string(c));
  }
}

// Feedback of 5 ps slow and 2 ps fast on the half-rate block turns the
// choice round: with it, one cell would plan within window and band. The
// floor must still be the one chosen without feedback. The bad twin makes
// the choice on the problem with its feedback.
TEST(test_pad_floor_feedback) {
  gresik::Problem bare = mixed_case();
  std::string bare_one = plan_text(plan_at(bare, 1), "bare_one");
  std::string bare_two = plan_text(plan_at(bare, 2), "bare_two");
  std::string bare_chosen = plan_text(shared_plan_of(bare), "bare_chosen");
  CHECK(bare_one != bare_two);
  CHECK(bare_chosen == bare_one || bare_chosen == bare_two);
  int cells = bare_chosen == bare_two ? 2 : 1;

  gresik::Problem problem = bare;
  for (const char* mode : {"func", "ref"}) {
    problem.feedback.push_back({"u_half0", "slow", mode, 5});
    problem.feedback.push_back({"u_half0", "fast", mode, 2});
  }
  gresik::Plan with_one = plan_at(problem, 1), with_two = plan_at(problem, 2);
  double limit = window_and_band(problem);
  double one = planned_skew(with_one), two = planned_skew(with_two);
  int on_feedback = one > limit && two < one ? 2 : 1;
  std::cout << "without feedback " << cells << " cells; with it " << one << " ps at one cell, " << two
            << " ps at two, which would choose " << on_feedback << "\n";
  CHECK(on_feedback != cells);

  std::string expected = plan_text(cells == 2 ? with_two : with_one, "expected");
  std::string other = plan_text(cells == 2 ? with_one : with_two, "other");
  CHECK(expected != other);
  gresik::Plan plan = check::bad ? (on_feedback == 2 ? with_two : with_one) : shared_plan_of(problem);
  CHECK(plan_text(plan, "chosen") == expected);
}

// Where one cell plans within window and band, the floor stays one cell and
// some branch keeps less than two cells of pad delay. The bad twin fixes the
// floor at two cells through pad_floor_cells.
TEST(test_pad_floor_stays_one) {
  gresik::Problem problem = shared_case();
  gresik::Plan single = plan_at(problem, 1);
  double limit = window_and_band(problem), one = planned_skew(single);
  std::cout << "planned skew " << one << " ps at one cell, limit " << limit << " ps\n";
  CHECK(one <= limit);

  if (check::bad) problem.options["pad_floor_cells"] = "2";
  gresik::Plan plan = shared_plan_of(problem);
  CHECK(plan_text(plan, "chosen") == plan_text(single, "single"));

  std::map<std::string, Element> catalog = elements(problem);
  std::array<double, 2> floor = pad_floor(catalog);
  bool below_two = false;
  for (const auto& [instance, delay] : own_pads(plan, problem, catalog))
    below_two |= delay[0] < 2 * floor[0] - 1e-6 || delay[1] < 2 * floor[1] - 1e-6;
  CHECK(below_two);
}

TEST_MAIN
