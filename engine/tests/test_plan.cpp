#include <cmath>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <tuple>

#include "check.h"
#include "plan_records.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

const std::string cases = GRESIK_CASES_DIR;

std::string kit_lib(const std::string& name) {
  const char* flow_home = std::getenv("FLOW_HOME");
  CHECK(flow_home != nullptr);
  return std::string(flow_home ? flow_home : "") + "/platforms/asap7/lib/NLDM/" + name;
}

// four partitions around a cross of channels, two per group, one mirrored
// copy of each kind, and the root at the top edge
gresik::Problem small_problem() {
  gresik::Problem problem;
  problem.design = "plan_case";
  problem.dbu = 1000;
  problem.die = {0, 0, 120000, 90000};
  problem.sites.push_back({"asap7sc7p5t", 54, 270});
  for (int i = 0; i * 270 + 270 <= 90000; ++i)
    problem.rows.push_back({"ROW_" + std::to_string(i), "asap7sc7p5t", 0, i * 270L,
                            i % 2 ? gresik::Orient::FS : gresik::Orient::N, 2222, 54});
  problem.layers.push_back({"M4", 4, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M5", 5, gresik::Direction::Vertical, 128, 64});
  problem.layers.push_back({"M6", 6, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M7", 7, gresik::Direction::Vertical, 128, 64});
  problem.clock_layer_low = "M6";
  problem.clock_layer_high = "M7";

  problem.occupied["u_clk_mux"] = {59994, 86130, 60534, 86400};
  problem.occupied["u_clk_div"] = {59994, 80190, 61074, 80460};
  problem.occupied["u_clk_half"] = {61992, 76140, 62370, 76410};
  problem.blockages.push_back({50000, 40000, 54000, 44000});

  for (const auto& [name, tag] : {std::pair<std::string, std::string>{"slow", "SS"}, {"fast", "FF"}}) {
    gresik::Corner corner;
    corner.name = name;
    corner.derate = 0.05;
    corner.liberty_files = {kit_lib("asap7sc7p5t_AO_RVT_" + tag + "_nldm_211120.lib.gz"),
                            kit_lib("asap7sc7p5t_INVBUF_RVT_" + tag + "_nldm_220122.lib.gz"),
                            kit_lib("asap7sc7p5t_SEQ_RVT_" + tag + "_nldm_220123.lib"),
                            cases + "/blocks_" + name + ".lib"};
    corner.layer_rc["M6"] = {0.0118619, 0.176146};
    corner.layer_rc["M7"] = {0.0125311, 0.14703};
    corner.via_resistance["M6"] = 0.0082;
    problem.corners.push_back(corner);
  }
  problem.modes = {{"func", 600}, {"ref", 800}};

  auto partition = [&](const std::string& instance, const std::string& master, gresik::Box box, gresik::Orient orient,
                       gresik::Group group, gresik::Point pin, const std::string& layer) {
    gresik::Partition item;
    item.instance = instance;
    item.master = master;
    item.box = box;
    item.orient = orient;
    item.halo = 1000;
    item.group = group;
    item.clock_pin = {"clk", pin, layer};
    problem.partitions.push_back(item);
  };
  // blk_main has its clock pin at the middle of its left edge, blk_half at the middle of its bottom edge
  partition("u_link0", "blk_main", {10000, 10000, 40000, 40000}, gresik::Orient::N, gresik::Group::Main,
            {10000, 25000}, "M4");
  partition("u_link1", "blk_main", {80000, 10000, 110000, 40000}, gresik::Orient::FN, gresik::Group::Main,
            {110000, 25000}, "M4");
  partition("u_crypto0", "blk_half", {10000, 50000, 40000, 80000}, gresik::Orient::N, gresik::Group::Half,
            {25000, 50000}, "M5");
  partition("u_crypto1", "blk_half", {80000, 50000, 110000, 80000}, gresik::Orient::FS, gresik::Group::Half,
            {95000, 80000}, "M5");
  problem.free_layers["blk_main"] = {"M6", "M7"};
  problem.free_layers["blk_half"] = {"M6", "M7"};

  problem.starts.push_back({gresik::Group::Main, "u_clk_mux", "Y"});
  problem.starts.push_back({gresik::Group::Half, "u_clk_half", "Y"});
  problem.root_stages.push_back({gresik::Group::Main, 0, "clk", "clk", gresik::StageKind::Port});
  problem.root_stages.push_back({gresik::Group::Main, 1, "u_clk_mux", "AO22x2_ASAP7_75t_R", gresik::StageKind::Mux});
  problem.root_stages.push_back(
      {gresik::Group::Half, 0, "u_clk_div", "DFFHQNx1_ASAP7_75t_R", gresik::StageKind::Divider});
  problem.root_stages.push_back({gresik::Group::Half, 1, "u_clk_half", "BUFx4_ASAP7_75t_R", gresik::StageKind::GenCell});
  problem.root_selects.push_back({"func", "u_clk_mux", "A2", 1});
  problem.root_selects.push_back({"ref", "u_clk_mux", "B2", 1});

  // root arrivals: main at the mux output, half after the divider and its buffer
  for (const char* mode : {"func", "ref"}) {
    problem.root_arrivals.push_back({gresik::Group::Main, "slow", mode, gresik::Side::Late, 42, 18});
    problem.root_arrivals.push_back({gresik::Group::Main, "slow", mode, gresik::Side::Early, 38, 18});
    problem.root_arrivals.push_back({gresik::Group::Half, "slow", mode, gresik::Side::Late, 194, 18});
    problem.root_arrivals.push_back({gresik::Group::Half, "slow", mode, gresik::Side::Early, 176, 18});
    problem.root_arrivals.push_back({gresik::Group::Main, "fast", mode, gresik::Side::Late, 22, 10});
    problem.root_arrivals.push_back({gresik::Group::Main, "fast", mode, gresik::Side::Early, 20, 10});
    problem.root_arrivals.push_back({gresik::Group::Half, "fast", mode, gresik::Side::Late, 101, 10});
    problem.root_arrivals.push_back({gresik::Group::Half, "fast", mode, gresik::Side::Early, 91, 10});
  }

  for (const auto& [master, width] : std::vector<std::pair<std::string, long>>{
           {"BUFx4_ASAP7_75t_R", 378}, {"BUFx8_ASAP7_75t_R", 648}, {"BUFx12f_ASAP7_75t_R", 972}})
    problem.cells.push_back({master, gresik::CellKind::Buffer, width, 270, "A", "Y"});
  for (const auto& [master, width] : std::vector<std::pair<std::string, long>>{
           {"HB1xp67_ASAP7_75t_R", 216}, {"HB2xp67_ASAP7_75t_R", 270}, {"HB4xp67_ASAP7_75t_R", 378}})
    problem.cells.push_back({master, gresik::CellKind::Delay, width, 270, "A", "Y"});

  for (const char* mode : {"func", "ref"}) {
    problem.paths.push_back({"u_link0", "u_crypto0", "slow", mode, 110, 55});
    problem.paths.push_back({"u_crypto0", "u_link0", "slow", mode, 140, 45});
    problem.paths.push_back({"u_link0", "u_crypto0", "fast", mode, 230, 28});
    problem.paths.push_back({"u_link1", "u_crypto1", "slow", mode, 90, 30});
    problem.paths.push_back({"u_link1", "u_crypto1", "fast", mode, 180, 14});
    problem.paths.push_back({"u_link0", "u_link1", "slow", mode, 70, 40});
    problem.paths.push_back({"u_link0", "u_link1", "fast", mode, 150, 20});
  }

  const std::map<std::string, std::string> options = {
      {"grid_pitch", "2"},        {"span_wire_ps", "50"},    {"max_pin_slew_ps", "80"},  {"pin_slew_ps", "40"},
      {"pin_slew_band_ps", "20"}, {"offset_window_ps", "6"}, {"balance_band_ps", "5"},   {"hold_margin_ps", "5"},
      {"derate_charge", "0.1"},   {"reserve_slow_ps", "70"}, {"reserve_fast_ps", "40"},  {"dp_step_ps", "1"},
      {"wire_cost", "1"},         {"via_cost", "2"},         {"tolerance_ps", "2.5"},
  };
  problem.options = options;
  return problem;
}

std::string read_text(const std::string& path) {
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

// one plan of the small problem, shared by the tests of this file and their bad twins
const gresik::Plan& small_plan() {
  static const gresik::Plan plan = shared_plan_of(small_problem());
  return plan;
}

}  // namespace

TEST(test_plan_connected) {
  gresik::Problem problem = small_problem();
  const gresik::Plan& plan = small_plan();

  std::map<std::string, const gresik::PlanCell*> cells;
  for (const gresik::PlanCell& cell : plan.cells) {
    CHECK(!cells.count(cell.name));
    cells[cell.name] = &cell;
  }
  std::map<std::string, const gresik::CatalogCell*> catalog;
  for (const gresik::CatalogCell& cell : problem.cells) catalog[cell.master] = &cell;
  for (const gresik::PlanCell& cell : plan.cells)
    if (!catalog.count(cell.master)) check::fail(__FILE__, __LINE__, cell.name + " uses " + cell.master + ", not in the catalog");

  // the driver of every net comes first, and every pin sits on one net
  std::map<std::string, std::pair<std::string, std::string>> driver;
  std::map<std::pair<std::string, std::string>, std::string> net_of;
  for (const gresik::PlanConn& conn : plan.conns) {
    if (!driver.count(conn.net)) driver[conn.net] = {conn.instance, conn.pin};
    auto pin = std::make_pair(conn.instance, conn.pin);
    if (net_of.count(pin) && net_of[pin] != conn.net)
      check::fail(__FILE__, __LINE__, conn.instance + "/" + conn.pin + " is on two nets");
    net_of[pin] = conn.net;
  }

  // every cell has its input and its output connected
  for (const gresik::PlanCell& cell : plan.cells) {
    const gresik::CatalogCell* kind = catalog.count(cell.master) ? catalog[cell.master] : nullptr;
    if (!kind) continue;
    CHECK(net_of.count({cell.name, kind->input_pin}));
    CHECK(net_of.count({cell.name, kind->output_pin}));
    if (net_of.count({cell.name, kind->output_pin}))
      CHECK((driver[net_of[{cell.name, kind->output_pin}]] == std::make_pair(cell.name, kind->output_pin)));
  }

  // from each clock pin back to its own group's start
  std::map<gresik::Group, std::pair<std::string, std::string>> starts;
  for (const gresik::GroupStart& start : problem.starts) starts[start.group] = {start.instance, start.pin};
  std::vector<gresik::Partition> sinks = problem.partitions;
  if (check::bad) {
    sinks.push_back(sinks.back());
    sinks.back().instance = "u_ghost";
  }
  for (const gresik::Partition& sink : sinks) {
    auto pin = std::make_pair(sink.instance, sink.clock_pin.pin);
    if (!net_of.count(pin)) {
      check::fail(__FILE__, __LINE__, sink.instance + " clock pin is not connected");
      continue;
    }
    std::set<std::string> seen;
    std::pair<std::string, std::string> at = driver[net_of[pin]];
    while (cells.count(at.first) && !seen.count(at.first)) {
      seen.insert(at.first);
      const gresik::CatalogCell* kind = catalog[cells[at.first]->master];
      if (!kind || !net_of.count({at.first, kind->input_pin})) break;
      at = driver[net_of[{at.first, kind->input_pin}]];
    }
    if (at != starts[sink.group])
      check::fail(__FILE__, __LINE__, sink.instance + " traces back to " + at.first + "/" + at.second);
  }
}

TEST(test_plan_legal) {
  gresik::Problem problem = small_problem();
  const gresik::Plan& plan = small_plan();
  std::map<std::string, long> width_of;
  for (const gresik::CatalogCell& cell : problem.cells) width_of[cell.master] = cell.width;

  std::vector<std::pair<std::string, gresik::Box>> keep_out;
  for (const gresik::Partition& partition : problem.partitions)
    keep_out.push_back({partition.instance, {partition.box.x0 - partition.halo, partition.box.y0 - partition.halo,
                                             partition.box.x1 + partition.halo, partition.box.y1 + partition.halo}});
  for (const gresik::Box& blockage : problem.blockages) keep_out.push_back({"blockage", blockage});
  for (const auto& [name, box] : problem.occupied) keep_out.push_back({name, box});
  if (check::bad && !plan.cells.empty())
    keep_out.push_back({"a box the engine never saw", {plan.cells[0].origin.x, plan.cells[0].origin.y,
                                                      plan.cells[0].origin.x + 1, plan.cells[0].origin.y + 1}});

  std::vector<std::pair<std::string, gresik::Box>> placed;
  for (const gresik::PlanCell& cell : plan.cells) {
    long width = width_of.count(cell.master) ? width_of[cell.master] : 0;
    gresik::Box box{cell.origin.x, cell.origin.y, cell.origin.x + width, cell.origin.y + 270};

    const gresik::Row* row = nullptr;
    for (const gresik::Row& candidate : problem.rows)
      if (candidate.y == box.y0) row = &candidate;
    if (!row) {
      check::fail(__FILE__, __LINE__, cell.name + " is on no row");
      continue;
    }
    CHECK(cell.orient == row->orient);
    CHECK((box.x0 - row->x) % row->step == 0);
    CHECK(box.x0 >= row->x && box.x1 <= row->x + row->count * row->step);

    for (const auto& [name, other] : keep_out)
      if (box.overlaps(other)) check::fail(__FILE__, __LINE__, cell.name + " overlaps " + name);
    for (const auto& [name, other] : placed)
      if (box.overlaps(other)) check::fail(__FILE__, __LINE__, cell.name + " overlaps " + name);
    placed.push_back({cell.name, box});
  }
  std::cout << plan.cells.size() << " cells placed\n";
}

TEST(test_plan_deterministic) {
  std::string folder = check::scratch();
  gresik::write_plan(small_plan(), folder + "/first.txt");

  gresik::Problem problem = small_problem();
  if (check::bad) problem.partitions[0].clock_pin.position.y += 2000;
  gresik::write_plan(gresik::plan_trunk(problem), folder + "/second.txt");

  std::string first = read_text(folder + "/first.txt"), second = read_text(folder + "/second.txt");
  CHECK(!first.empty());
  CHECK(first == second);
}

TEST(test_plan_predictions) {
  gresik::Problem problem = small_problem();
  const gresik::Plan& plan = small_plan();
  std::vector<gresik::Mode> modes = problem.modes;
  if (check::bad) modes.push_back({"test", 1000});

  std::map<std::string, gresik::LibrarySet> libraries;
  for (const gresik::Corner& corner : problem.corners)
    for (const std::string& file : corner.liberty_files) libraries[corner.name].add(gresik::read_liberty(file));

  std::map<std::tuple<std::string, std::string, std::string, gresik::Side>, const gresik::Prediction*> found;
  for (const gresik::Prediction& prediction : plan.predictions) {
    auto key = std::make_tuple(prediction.instance, prediction.corner, prediction.mode, prediction.side);
    CHECK(!found.count(key));
    found[key] = &prediction;
  }
  CHECK(plan.target.size() == problem.corners.size());

  for (const gresik::Partition& partition : problem.partitions)
    for (const gresik::Corner& corner : problem.corners) {
      CHECK(plan.target.count(corner.name));
      for (const gresik::Mode& mode : modes)
        for (gresik::Side side : {gresik::Side::Late, gresik::Side::Early}) {
          auto key = std::make_tuple(partition.instance, corner.name, mode.name, side);
          if (!found.count(key)) {
            check::fail(__FILE__, __LINE__, "no prediction for " + partition.instance + " " + corner.name + " " +
                                                mode.name + (side == gresik::Side::Late ? " late" : " early"));
            continue;
          }
          const gresik::Prediction& prediction = *found[key];
          CHECK_NEAR(prediction.latency, prediction.arrival + prediction.insertion, 0.01);
          CHECK(prediction.arrival > 0 && prediction.slew > 0);

          // the insertion delay is the max arc at the slew the trunk delivers
          double insertion = gresik::insertion_delay(libraries[corner.name], partition.master, partition.clock_pin.pin,
                                                     prediction.slew);
          CHECK_NEAR(prediction.insertion, insertion, 0.1);
        }
    }
}

TEST(test_s3_pin_slew_band) {
  gresik::Problem problem = small_problem();
  const gresik::Plan& plan = small_plan();
  // the option gives the whole width of the band, centred on the target
  double width = check::bad ? 1 : problem.option("pin_slew_band_ps", 0);
  double low = problem.option("pin_slew_ps", 0) - width / 2, high = problem.option("pin_slew_ps", 0) + width / 2;

  int seen = 0;
  for (const gresik::Prediction& prediction : plan.predictions) {
    if (prediction.corner != problem.corners[0].name || prediction.side != gresik::Side::Late) continue;
    ++seen;
    if (prediction.slew < low || prediction.slew > high)
      check::fail(__FILE__, __LINE__, prediction.instance + " " + prediction.mode + " pin slew " +
                                          std::to_string(prediction.slew) + " ps, outside " + std::to_string(low) +
                                          " to " + std::to_string(high) + " ps");
  }
  CHECK(seen == static_cast<int>(problem.partitions.size() * problem.modes.size()));
}

// the plan's own prediction must meet the skew bar for every instance it did not excuse
TEST(test_plan_predicted_skew) {
  gresik::Problem problem = small_problem();
  const gresik::Plan& plan = small_plan();
  std::set<std::string> excused;
  for (const auto& [instance, reason] : plan.unfixable) excused.insert(instance);
  CHECK(excused.empty());

  std::map<std::tuple<std::string, std::string, gresik::Side>, std::pair<double, double>> spread;
  for (const gresik::Prediction& prediction : plan.predictions) {
    if (excused.count(prediction.instance)) continue;
    auto key = std::make_tuple(prediction.corner, prediction.mode, prediction.side);
    auto& [low, high] = spread.try_emplace(key, 1e18, -1e18).first->second;
    low = std::min(low, prediction.latency);
    high = std::max(high, prediction.latency);
  }
  CHECK(!spread.empty());
  for (const auto& [key, range] : spread) {
    double period = 0;
    for (const gresik::Mode& mode : problem.modes)
      if (mode.name == std::get<1>(key)) period = mode.period;
    double bar = check::bad ? 0 : 0.04 * period;
    double skew = range.second - range.first;
    std::cout << std::get<0>(key) << " " << std::get<1>(key)
              << (std::get<2>(key) == gresik::Side::Late ? " late" : " early") << ": predicted skew " << skew
              << " ps, bar " << bar << " ps\n";
    CHECK(skew <= bar);
  }
}

TEST_MAIN
