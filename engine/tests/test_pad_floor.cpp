#include <algorithm>
#include <array>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "check.h"
#include "gresik/delay.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

const std::string cases = GRESIK_CASES_DIR;

std::string kit_lib(const std::string& name) {
  const char* flow_home = std::getenv("FLOW_HOME");
  CHECK(flow_home != nullptr);
  return std::string(flow_home ? flow_home : "") + "/platforms/asap7/lib/NLDM/" + name;
}

struct Block {
  std::string instance, master;
  gresik::Group group;
  gresik::Box box;
  gresik::Point pin;
};

// blocks in a row along the bottom of the die, and the root cells in the
// channel above them
gresik::Problem pad_problem(const std::vector<Block>& blocks, long width = 160000, long root_x = 80000) {
  gresik::Problem problem;
  problem.design = "pad_case";
  problem.dbu = 1000;
  problem.die = {0, 0, width, 90000};
  problem.sites.push_back({"asap7sc7p5t", 54, 270});
  for (int i = 0; i * 270 + 270 <= 90000; ++i)
    problem.rows.push_back({"ROW_" + std::to_string(i), "asap7sc7p5t", 0, i * 270L,
                            i % 2 ? gresik::Orient::FS : gresik::Orient::N, static_cast<int>(width / 54), 54});
  problem.layers.push_back({"M4", 4, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M5", 5, gresik::Direction::Vertical, 128, 64});
  problem.layers.push_back({"M6", 6, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M7", 7, gresik::Direction::Vertical, 128, 64});
  problem.clock_layer_low = "M6";
  problem.clock_layer_high = "M7";

  problem.occupied["u_clk_mux"] = {root_x, 40230, root_x + 540, 40500};
  problem.occupied["u_clk_div"] = {root_x, 38070, root_x + 1080, 38340};
  problem.occupied["u_clk_half"] = {root_x + 1998, 36180, root_x + 2376, 36450};

  for (const auto& [name, tag] : {std::pair<std::string, std::string>{"slow", "SS"}, {"fast", "FF"}}) {
    gresik::Corner corner;
    corner.name = name;
    corner.derate = 0.05;
    corner.liberty_files = {kit_lib("asap7sc7p5t_AO_RVT_" + tag + "_nldm_211120.lib.gz"),
                            kit_lib("asap7sc7p5t_INVBUF_RVT_" + tag + "_nldm_220122.lib.gz"),
                            kit_lib("asap7sc7p5t_SEQ_RVT_" + tag + "_nldm_220123.lib"),
                            cases + "/blocks_" + name + ".lib", cases + "/pads_" + name + ".lib"};
    corner.layer_rc["M6"] = {0.0118619, 0.176146};
    corner.layer_rc["M7"] = {0.0125311, 0.14703};
    corner.via_resistance["M6"] = 0.0082;
    problem.corners.push_back(corner);
  }
  problem.modes = {{"func", 600}, {"ref", 800}};

  bool half = false;
  for (const Block& block : blocks) {
    gresik::Partition item;
    item.instance = block.instance;
    item.master = block.master;
    item.box = block.box;
    item.halo = 1000;
    item.group = block.group;
    item.clock_pin = {"clk", block.pin, "M5"};
    problem.partitions.push_back(item);
    problem.free_layers[block.master] = {"M6", "M7"};
    half |= block.group == gresik::Group::Half;
  }

  problem.starts.push_back({gresik::Group::Main, "u_clk_mux", "Y"});
  problem.root_stages.push_back({gresik::Group::Main, 0, "clk", "clk", gresik::StageKind::Port});
  problem.root_stages.push_back({gresik::Group::Main, 1, "u_clk_mux", "AO22x2_ASAP7_75t_R", gresik::StageKind::Mux});
  if (half) {
    problem.starts.push_back({gresik::Group::Half, "u_clk_half", "Y"});
    problem.root_stages.push_back(
        {gresik::Group::Half, 0, "u_clk_div", "DFFHQNx1_ASAP7_75t_R", gresik::StageKind::Divider});
    problem.root_stages.push_back(
        {gresik::Group::Half, 1, "u_clk_half", "BUFx4_ASAP7_75t_R", gresik::StageKind::GenCell});
  }
  problem.root_selects.push_back({"func", "u_clk_mux", "A2", 1});
  problem.root_selects.push_back({"ref", "u_clk_mux", "B2", 1});
  for (const char* mode : {"func", "ref"}) {
    problem.root_arrivals.push_back({gresik::Group::Main, "slow", mode, gresik::Side::Late, 42, 18});
    problem.root_arrivals.push_back({gresik::Group::Main, "slow", mode, gresik::Side::Early, 38, 18});
    problem.root_arrivals.push_back({gresik::Group::Main, "fast", mode, gresik::Side::Late, 22, 10});
    problem.root_arrivals.push_back({gresik::Group::Main, "fast", mode, gresik::Side::Early, 20, 10});
    if (!half) continue;
    problem.root_arrivals.push_back({gresik::Group::Half, "slow", mode, gresik::Side::Late, 194, 18});
    problem.root_arrivals.push_back({gresik::Group::Half, "slow", mode, gresik::Side::Early, 176, 18});
    problem.root_arrivals.push_back({gresik::Group::Half, "fast", mode, gresik::Side::Late, 90, 10});
    problem.root_arrivals.push_back({gresik::Group::Half, "fast", mode, gresik::Side::Early, 81, 10});
  }

  for (const auto& [master, cell_width] : std::vector<std::pair<std::string, long>>{
           {"BUFx4_ASAP7_75t_R", 378}, {"BUFx8_ASAP7_75t_R", 648}, {"BUFx12f_ASAP7_75t_R", 972}})
    problem.cells.push_back({master, gresik::CellKind::Buffer, cell_width, 270, "A", "Y"});
  for (const auto& [master, cell_width] : std::vector<std::pair<std::string, long>>{
           {"HB1xp67_ASAP7_75t_R", 216}, {"HB2xp67_ASAP7_75t_R", 270}, {"HB4xp67_ASAP7_75t_R", 378}})
    problem.cells.push_back({master, gresik::CellKind::Delay, cell_width, 270, "A", "Y"});

  problem.options = {
      {"grid_pitch", "2"},        {"span_wire_ps", "50"},    {"max_pin_slew_ps", "80"},  {"pin_slew_ps", "40"},
      {"pin_slew_band_ps", "20"}, {"offset_window_ps", "6"}, {"balance_band_ps", "5"},   {"hold_margin_ps", "5"},
      {"derate_charge", "0.1"},   {"reserve_slow_ps", "70"}, {"reserve_fast_ps", "40"},  {"dp_step_ps", "1"},
      {"wire_cost", "1"},         {"via_cost", "2"},         {"tolerance_ps", "2.5"},
  };
  return problem;
}

// a 20 um block with its pin in the middle of its top edge
Block block(const std::string& instance, const std::string& master, gresik::Group group, long x) {
  return {instance, master, group, {x, 5000, x + 20000, 25000}, {x + 10000, 25000}};
}

// each catalog cell timed driving another of its kind, slow and fast, with
// the pads among them: at most four times the least input capacitance per ps
struct Element {
  double delay[2] = {0, 0};
  double capacitance = 0;
  bool pad = false;
};

std::map<std::string, Element> elements(const gresik::Problem& problem) {
  std::map<std::string, Element> found;
  for (size_t c = 0; c < 2; ++c) {
    gresik::LibrarySet libraries;
    for (const std::string& file : problem.corners[c].liberty_files) libraries.add(gresik::read_liberty(file));
    for (const gresik::CatalogCell& cell : problem.cells) {
      double capacitance = libraries.find(cell.master)->pins.at(cell.input_pin).capacitance;
      double slew = 40, delay = 0;
      for (int i = 0; i < 4; ++i) {
        gresik::StageTiming timing = gresik::stage_timing(libraries, cell.master, cell.input_pin, cell.output_pin,
                                                          slew, 0, {{0, 0, capacitance}});
        slew = timing.load_slew[0];
        delay = timing.load_delay[0];
      }
      found[cell.master].delay[c] = delay;
      if (c == 0) found[cell.master].capacitance = capacitance;
    }
  }
  double least = 1e18;
  for (const auto& [master, element] : found) least = std::min(least, element.capacitance / element.delay[0]);
  for (auto& [master, element] : found) element.pad = element.capacitance / element.delay[0] <= 4 * least + 1e-12;
  return found;
}

std::array<double, 2> pad_floor(const std::map<std::string, Element>& catalog) {
  std::array<double, 2> floor = {1e18, 1e18};
  for (const auto& [master, element] : catalog)
    if (element.pad)
      for (int c : {0, 1}) floor[c] = std::min(floor[c], element.delay[c]);
  return floor;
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

double window_and_band(const gresik::Problem& problem) {
  CHECK(problem.options.count("offset_window_ps") && problem.options.count("balance_band_ps"));
  return problem.option("offset_window_ps", 0) + problem.option("balance_band_ps", 0);
}

gresik::Plan plan_at(gresik::Problem problem, int cells) {
  problem.options["pad_floor_cells"] = std::to_string(cells);
  return gresik::plan_trunk(problem);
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

// the case of test_pad_hoist_shared, which plans within window and band
// at one cell
gresik::Problem shared_case() {
  using gresik::Group;
  return pad_problem({block("u_early0", "blk_early", Group::Main, 5000),
                      block("u_early1", "blk_early", Group::Main, 30000),
                      block("u_early2", "blk_early", Group::Main, 55000),
                      block("u_early3", "blk_early", Group::Main, 80000),
                      block("u_half0", "blk_half", Group::Half, 110000),
                      block("u_half1", "blk_half", Group::Half, 135000)});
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
  gresik::Plan plan = gresik::plan_trunk(problem);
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
  std::string bare_chosen = plan_text(gresik::plan_trunk(bare), "bare_chosen");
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
  gresik::Plan plan = check::bad ? (on_feedback == 2 ? with_two : with_one) : gresik::plan_trunk(problem);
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
  gresik::Plan plan = gresik::plan_trunk(problem);
  CHECK(plan_text(plan, "chosen") == plan_text(single, "single"));

  std::map<std::string, Element> catalog = elements(problem);
  std::array<double, 2> floor = pad_floor(catalog);
  bool below_two = false;
  for (const auto& [instance, delay] : own_pads(plan, problem, catalog))
    below_two |= delay[0] < 2 * floor[0] - 1e-6 || delay[1] < 2 * floor[1] - 1e-6;
  CHECK(below_two);
}

TEST_MAIN
