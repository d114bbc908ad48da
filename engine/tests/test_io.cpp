#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <vector>

#include "check.h"
#include "gresik/model.h"

namespace {

std::string read_text(const std::string& path) {
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

void write_text(const std::string& path, const std::string& text) { std::ofstream(path) << text; }

std::vector<std::string> lines_of(const std::string& text) {
  std::vector<std::string> lines;
  std::istringstream in(text);
  for (std::string line; std::getline(in, line);) lines.push_back(line);
  return lines;
}

std::string joined(const std::vector<std::string>& lines) {
  std::string text;
  for (const std::string& line : lines) text += line + "\n";
  return text;
}

// one of every record, with values that do not survive a careless format
gresik::Problem sample_problem() {
  gresik::Problem problem;
  problem.design = "chip_a";
  problem.dbu = 1000;
  problem.die = {0, 0, 400140, 300105};
  problem.sites.push_back({"asap7sc7p5t", 54, 270});
  problem.rows.push_back({"ROW_0", "asap7sc7p5t", 0, 0, gresik::Orient::N, 7410, 54});
  problem.rows.push_back({"ROW_1", "asap7sc7p5t", 0, 270, gresik::Orient::FS, 7410, 54});
  problem.layers.push_back({"M6", 6, gresik::Direction::Horizontal, 128, 64});
  problem.layers.push_back({"M7", 7, gresik::Direction::Vertical, 128, 64});
  problem.clock_layer_low = "M6";
  problem.clock_layer_high = "M7";
  problem.blockages.push_back({1000, 2000, 3000, 4000});
  problem.occupied["u_clk_mux"] = {67986, 86130, 68526, 86400};
  problem.occupied["u_rep_17"] = {10044, 270, 10530, 540};

  gresik::Corner slow;
  slow.name = "slow";
  slow.derate = 0.05;
  slow.liberty_files = {"/kit/lib/a_SS.lib.gz", "build/views/link_slow.lib"};
  slow.layer_rc["M6"] = {0.0118619, 0.176146};
  slow.layer_rc["M7"] = {0.0125311, 0.14703};
  slow.via_resistance["M6"] = 0.0082;
  gresik::Corner fast = slow;
  fast.name = "fast";
  fast.derate = 0.04;
  fast.liberty_files = {"/kit/lib/a_FF.lib.gz"};
  problem.corners = {slow, fast};
  problem.modes = {{"func", 900}, {"ref", 1250.5}};

  gresik::Partition link;
  link.instance = "u_link0";
  link.master = "link_ctrl";
  link.box = {10260, 10284, 130500, 130524};
  link.orient = gresik::Orient::FS;
  link.halo = 1000;
  link.group = gresik::Group::Main;
  link.clock_pin = {"clk", {70380, 130524}, "M5"};
  gresik::Partition crypto = link;
  crypto.instance = "u_crypto0";
  crypto.master = "crypto_engine";
  crypto.orient = gresik::Orient::FN;
  crypto.group = gresik::Group::Half;
  crypto.clock_pin = {"clk", {150012, 90000}, "M4"};
  problem.partitions = {link, crypto};
  problem.free_layers["link_ctrl"] = {"M6", "M7"};
  problem.free_layers["crypto_engine"] = {"M7"};

  problem.starts.push_back({gresik::Group::Main, "u_clk_mux", "Y"});
  problem.starts.push_back({gresik::Group::Half, "u_clk_half", "Y"});
  problem.root_stages.push_back({gresik::Group::Main, 0, "clk", "clk", gresik::StageKind::Port});
  problem.root_stages.push_back({gresik::Group::Main, 1, "u_clk_mux", "AO22x2_ASAP7_75t_R", gresik::StageKind::Mux});
  problem.root_stages.push_back(
      {gresik::Group::Main, 2, "u_ref_buf", "BUFx4_ASAP7_75t_R", gresik::StageKind::PortBuffer});
  problem.root_stages.push_back(
      {gresik::Group::Half, 0, "u_clk_div", "DFFHQNx1_ASAP7_75t_R", gresik::StageKind::Divider});
  problem.root_stages.push_back({gresik::Group::Half, 1, "u_clk_half", "BUFx4_ASAP7_75t_R", gresik::StageKind::GenCell});
  problem.root_selects.push_back({"func", "u_clk_mux", "A2", 1});
  problem.root_selects.push_back({"ref", "u_clk_mux", "B2", 0});
  problem.root_arrivals.push_back({gresik::Group::Main, "slow", "func", gresik::Side::Late, 42.125, 18.5});
  problem.root_arrivals.push_back({gresik::Group::Half, "fast", "ref", gresik::Side::Early, 91.2, 10.25});

  problem.cells.push_back({"BUFx12_ASAP7_75t_R", gresik::CellKind::Buffer, 864, 270, "A", "Y"});
  problem.cells.push_back({"INVx4_ASAP7_75t_R", gresik::CellKind::Inverter, 324, 270, "A", "Y"});
  problem.cells.push_back({"HB2xp67_ASAP7_75t_R", gresik::CellKind::Delay, 270, 270, "A", "Y"});
  problem.paths.push_back({"u_link0", "u_crypto0", "slow", "func", 120.5, -3.25});
  problem.paths.push_back({"u_crypto0", "u_link0", "fast", "ref", 240, 30.125});
  problem.feedback.push_back({"u_link0", "slow", "func", -2.75});
  problem.feedback.push_back({"u_crypto0", "fast", "ref", 1.5});

  problem.options["grid_pitch"] = "2.16";
  problem.options["offset_window_ps"] = "6";
  problem.options["derate_charge"] = "0.1";
  return problem;
}

gresik::Plan sample_plan() {
  gresik::Plan plan;
  plan.target["slow"] = 756.704;
  plan.target["fast"] = 415.891;
  plan.segments.push_back({0, -1, gresik::Group::Main, "root"});
  plan.segments.push_back({1, 0, gresik::Group::Main, "gcts_main_buf_0"});
  plan.segments.push_back({2, -1, gresik::Group::Half, "root"});
  plan.cells.push_back({"gcts_main_buf_0", "BUFx12f_ASAP7_75t_R", {68526, 86130}, gresik::Orient::FS, 0,
                        gresik::CellRole::Buffer});
  plan.cells.push_back({"gcts_main_pad_1", "HB2xp67_ASAP7_75t_SL", {8262, 25110}, gresik::Orient::N, 1,
                        gresik::CellRole::Pad});
  plan.cells.push_back({"gcts_half_reserve_2", "BUFx4_ASAP7_75t_R", {70200, 76140}, gresik::Orient::FS, 2,
                        gresik::CellRole::Reserve});
  plan.nets.push_back({"gcts_net_main_0", 0});
  plan.nets.push_back({"gcts_net_main_1", 1});
  plan.conns.push_back({"gcts_net_main_0", "u_clk_mux", "Y"});
  plan.conns.push_back({"gcts_net_main_0", "gcts_main_buf_0", "A"});
  plan.conns.push_back({"gcts_net_main_1", "gcts_main_buf_0", "Y"});
  plan.conns.push_back({"gcts_net_main_1", "u_link0", "clk"});
  plan.conns.push_back({"gcts_net_port", "PIN", "clk"});
  plan.wires.push_back({"gcts_net_main_1", "M6", {68526, 86130, 70380, 86130}});
  plan.offsets.emplace_back("u_link0", "slow", 2.5);
  plan.offsets.emplace_back("u_crypto0", "fast", -1.25);
  plan.predictions.push_back({"u_link0", "slow", "func", gresik::Side::Late, 310.5, 38.25, 250.125, 560.625});
  plan.predictions.push_back({"u_crypto0", "fast", "ref", gresik::Side::Early, 140, 21, 190, 330});
  plan.unfixable.emplace_back("u_crypto0", "cone_cannot_reach_target_at_fast");
  plan.swaps.push_back({"gcts_main_pad_1", "HB2xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_SL", 1});
  plan.leakage["slow"] = 12.375;
  plan.leakage["fast"] = 30.0625;
  return plan;
}

bool same(const gresik::Box& a, const gresik::Box& b) { return a.x0 == b.x0 && a.y0 == b.y0 && a.x1 == b.x1 && a.y1 == b.y1; }

void compare(const gresik::Problem& a, const gresik::Problem& b) {
  CHECK(a.version == b.version);
  CHECK(a.design == b.design);
  CHECK(a.dbu == b.dbu);
  CHECK(same(a.die, b.die));

  CHECK(a.sites.size() == b.sites.size());
  for (size_t i = 0; i < std::min(a.sites.size(), b.sites.size()); ++i)
    CHECK(a.sites[i].name == b.sites[i].name && a.sites[i].width == b.sites[i].width &&
          a.sites[i].height == b.sites[i].height);

  CHECK(a.rows.size() == b.rows.size());
  for (size_t i = 0; i < std::min(a.rows.size(), b.rows.size()); ++i) {
    const gresik::Row &x = a.rows[i], &y = b.rows[i];
    CHECK(x.name == y.name && x.site == y.site && x.x == y.x && x.y == y.y && x.orient == y.orient &&
          x.count == y.count && x.step == y.step);
  }

  CHECK(a.layers.size() == b.layers.size());
  for (size_t i = 0; i < std::min(a.layers.size(), b.layers.size()); ++i) {
    const gresik::Layer &x = a.layers[i], &y = b.layers[i];
    CHECK(x.name == y.name && x.index == y.index && x.direction == y.direction && x.pitch == y.pitch &&
          x.width == y.width);
  }
  CHECK(a.clock_layer_low == b.clock_layer_low && a.clock_layer_high == b.clock_layer_high);

  CHECK(a.blockages.size() == b.blockages.size());
  for (size_t i = 0; i < std::min(a.blockages.size(), b.blockages.size()); ++i)
    CHECK(same(a.blockages[i], b.blockages[i]));
  CHECK(a.occupied.size() == b.occupied.size());
  for (const auto& [name, box] : a.occupied) CHECK(b.occupied.count(name) && same(box, b.occupied.at(name)));

  CHECK(a.corners.size() == b.corners.size());
  for (size_t i = 0; i < std::min(a.corners.size(), b.corners.size()); ++i) {
    const gresik::Corner &x = a.corners[i], &y = b.corners[i];
    CHECK(x.name == y.name);
    CHECK_NEAR(x.derate, y.derate, 1e-12);
    CHECK(x.liberty_files == y.liberty_files);
    CHECK(x.layer_rc.size() == y.layer_rc.size());
    for (const auto& [layer, rc] : x.layer_rc) {
      CHECK(y.layer_rc.count(layer));
      if (!y.layer_rc.count(layer)) continue;
      CHECK_NEAR(rc.resistance_per_um, y.layer_rc.at(layer).resistance_per_um, 1e-12);
      CHECK_NEAR(rc.capacitance_per_um, y.layer_rc.at(layer).capacitance_per_um, 1e-12);
    }
    CHECK(x.via_resistance.size() == y.via_resistance.size());
    for (const auto& [layer, r] : x.via_resistance)
      CHECK(y.via_resistance.count(layer) && std::fabs(r - y.via_resistance.at(layer)) < 1e-12);
  }

  CHECK(a.modes.size() == b.modes.size());
  for (size_t i = 0; i < std::min(a.modes.size(), b.modes.size()); ++i)
    CHECK(a.modes[i].name == b.modes[i].name && std::fabs(a.modes[i].period - b.modes[i].period) < 1e-9);

  CHECK(a.partitions.size() == b.partitions.size());
  for (size_t i = 0; i < std::min(a.partitions.size(), b.partitions.size()); ++i) {
    const gresik::Partition &x = a.partitions[i], &y = b.partitions[i];
    CHECK(x.instance == y.instance && x.master == y.master && same(x.box, y.box) && x.orient == y.orient &&
          x.halo == y.halo && x.group == y.group);
    CHECK(x.clock_pin.pin == y.clock_pin.pin && x.clock_pin.position.x == y.clock_pin.position.x &&
          x.clock_pin.position.y == y.clock_pin.position.y && x.clock_pin.layer == y.clock_pin.layer);
  }
  CHECK(a.free_layers == b.free_layers);

  CHECK(a.starts.size() == b.starts.size());
  for (size_t i = 0; i < std::min(a.starts.size(), b.starts.size()); ++i)
    CHECK(a.starts[i].group == b.starts[i].group && a.starts[i].instance == b.starts[i].instance &&
          a.starts[i].pin == b.starts[i].pin);

  CHECK(a.root_stages.size() == b.root_stages.size());
  for (size_t i = 0; i < std::min(a.root_stages.size(), b.root_stages.size()); ++i) {
    const gresik::RootStage &x = a.root_stages[i], &y = b.root_stages[i];
    CHECK(x.group == y.group && x.order == y.order && x.instance == y.instance && x.master == y.master &&
          x.kind == y.kind);
  }

  CHECK(a.root_selects.size() == b.root_selects.size());
  for (size_t i = 0; i < std::min(a.root_selects.size(), b.root_selects.size()); ++i) {
    const gresik::RootSelect &x = a.root_selects[i], &y = b.root_selects[i];
    CHECK(x.mode == y.mode && x.instance == y.instance && x.pin == y.pin && x.value == y.value);
  }

  CHECK(a.root_arrivals.size() == b.root_arrivals.size());
  for (size_t i = 0; i < std::min(a.root_arrivals.size(), b.root_arrivals.size()); ++i) {
    const gresik::RootArrival &x = a.root_arrivals[i], &y = b.root_arrivals[i];
    CHECK(x.group == y.group && x.corner == y.corner && x.mode == y.mode && x.side == y.side);
    CHECK_NEAR(x.arrival, y.arrival, 1e-9);
    CHECK_NEAR(x.slew, y.slew, 1e-9);
  }

  CHECK(a.cells.size() == b.cells.size());
  for (size_t i = 0; i < std::min(a.cells.size(), b.cells.size()); ++i) {
    const gresik::CatalogCell &x = a.cells[i], &y = b.cells[i];
    CHECK(x.master == y.master && x.kind == y.kind && x.width == y.width && x.height == y.height &&
          x.input_pin == y.input_pin && x.output_pin == y.output_pin);
  }

  CHECK(a.paths.size() == b.paths.size());
  for (size_t i = 0; i < std::min(a.paths.size(), b.paths.size()); ++i) {
    const gresik::CrossPath &x = a.paths[i], &y = b.paths[i];
    CHECK(x.from == y.from && x.to == y.to && x.corner == y.corner && x.mode == y.mode);
    CHECK_NEAR(x.setup_slack, y.setup_slack, 1e-9);
    CHECK_NEAR(x.hold_slack, y.hold_slack, 1e-9);
  }

  CHECK(a.feedback.size() == b.feedback.size());
  for (size_t i = 0; i < std::min(a.feedback.size(), b.feedback.size()); ++i) {
    const gresik::Feedback &x = a.feedback[i], &y = b.feedback[i];
    CHECK(x.instance == y.instance && x.corner == y.corner && x.mode == y.mode);
    CHECK_NEAR(x.offset, y.offset, 1e-9);
  }

  for (const auto& [name, value] : a.options) {
    CHECK(b.options.count(name));
    CHECK_NEAR(b.option(name, -1), std::stod(value), 1e-12);
  }
}

void compare(const gresik::Plan& a, const gresik::Plan& b) {
  CHECK(a.version == b.version);
  CHECK(a.target.size() == b.target.size());
  for (const auto& [corner, latency] : a.target) CHECK(b.target.count(corner) && std::fabs(latency - b.target.at(corner)) < 1e-9);

  CHECK(a.segments.size() == b.segments.size());
  for (size_t i = 0; i < std::min(a.segments.size(), b.segments.size()); ++i) {
    const gresik::PlanSegment &x = a.segments[i], &y = b.segments[i];
    CHECK(x.id == y.id && x.parent == y.parent && x.group == y.group && x.driver == y.driver);
  }

  CHECK(a.cells.size() == b.cells.size());
  for (size_t i = 0; i < std::min(a.cells.size(), b.cells.size()); ++i) {
    const gresik::PlanCell &x = a.cells[i], &y = b.cells[i];
    CHECK(x.name == y.name && x.master == y.master && x.origin.x == y.origin.x && x.origin.y == y.origin.y &&
          x.orient == y.orient && x.segment == y.segment && x.role == y.role);
  }

  CHECK(a.nets == b.nets);
  CHECK(a.conns.size() == b.conns.size());
  for (size_t i = 0; i < std::min(a.conns.size(), b.conns.size()); ++i)
    CHECK(a.conns[i].net == b.conns[i].net && a.conns[i].instance == b.conns[i].instance &&
          a.conns[i].pin == b.conns[i].pin);

  CHECK(a.wires.size() == b.wires.size());
  for (size_t i = 0; i < std::min(a.wires.size(), b.wires.size()); ++i)
    CHECK(a.wires[i].net == b.wires[i].net && a.wires[i].layer == b.wires[i].layer &&
          same(a.wires[i].span, b.wires[i].span));

  CHECK(a.offsets.size() == b.offsets.size());
  for (size_t i = 0; i < std::min(a.offsets.size(), b.offsets.size()); ++i) {
    CHECK(std::get<0>(a.offsets[i]) == std::get<0>(b.offsets[i]) && std::get<1>(a.offsets[i]) == std::get<1>(b.offsets[i]));
    CHECK_NEAR(std::get<2>(a.offsets[i]), std::get<2>(b.offsets[i]), 1e-9);
  }

  CHECK(a.predictions.size() == b.predictions.size());
  for (size_t i = 0; i < std::min(a.predictions.size(), b.predictions.size()); ++i) {
    const gresik::Prediction &x = a.predictions[i], &y = b.predictions[i];
    CHECK(x.instance == y.instance && x.corner == y.corner && x.mode == y.mode && x.side == y.side);
    CHECK_NEAR(x.arrival, y.arrival, 1e-9);
    CHECK_NEAR(x.slew, y.slew, 1e-9);
    CHECK_NEAR(x.insertion, y.insertion, 1e-9);
    CHECK_NEAR(x.latency, y.latency, 1e-9);
  }
  CHECK(a.unfixable == b.unfixable);

  CHECK(a.swaps.size() == b.swaps.size());
  for (size_t i = 0; i < std::min(a.swaps.size(), b.swaps.size()); ++i) {
    const gresik::PlanSwap &x = a.swaps[i], &y = b.swaps[i];
    CHECK(x.cell == y.cell && x.from == y.from && x.to == y.to && x.segment == y.segment);
  }
  CHECK(a.leakage.size() == b.leakage.size());
  for (const auto& [corner, leakage] : a.leakage)
    CHECK(b.leakage.count(corner) && std::fabs(leakage - b.leakage.at(corner)) < 1e-9);
}

// the line number that a message names, as file:line or as "line N"
bool names_line(const std::string& message, int line) {
  std::string number = std::to_string(line);
  return check::contains(message, ":" + number + ":") || check::contains(message, ":" + number + " ") ||
         check::contains(message, "line " + number);
}

}  // namespace

TEST(test_problem_round_trip) {
  std::string folder = check::scratch();
  gresik::Problem problem = sample_problem();
  gresik::write_problem(problem, folder + "/first.txt");
  gresik::Problem again = gresik::read_problem(folder + "/first.txt");

  if (check::bad) problem.paths[0].hold_slack = -3.5;
  compare(problem, again);

  // a second pass writes the same text
  gresik::write_problem(again, folder + "/second.txt");
  CHECK(read_text(folder + "/first.txt") == read_text(folder + "/second.txt"));
  std::vector<std::string> lines = lines_of(read_text(folder + "/first.txt"));
  CHECK(!lines.empty() && lines[0] == "gresik-problem 1");

  // comments and blank lines are skipped
  lines.insert(lines.begin() + 1, "# collected by hand");
  lines.insert(lines.begin() + 3, "");
  write_text(folder + "/commented.txt", joined(lines));
  compare(problem, gresik::read_problem(folder + "/commented.txt"));
}

TEST(test_plan_round_trip) {
  std::string folder = check::scratch();
  gresik::Plan plan = sample_plan();
  gresik::write_plan(plan, folder + "/first.txt");
  gresik::Plan again = gresik::read_plan(folder + "/first.txt");

  if (check::bad) plan.cells[1].orient = gresik::Orient::FS;
  compare(plan, again);

  gresik::write_plan(again, folder + "/second.txt");
  CHECK(read_text(folder + "/first.txt") == read_text(folder + "/second.txt"));
  std::vector<std::string> lines = lines_of(read_text(folder + "/first.txt"));
  CHECK(!lines.empty() && lines[0] == "gresik-plan 3");

  // every cell line ends with its master's flavor
  int flavored = 0;
  for (const std::string& line : lines) {
    std::istringstream split(line);
    std::vector<std::string> fields;
    for (std::string field; split >> field;) fields.push_back(field);
    if (fields.empty() || fields[0] != "cell") continue;
    CHECK(fields.size() == 9 && fields[8] == gresik::cell_flavor(fields[2]));
    ++flavored;
  }
  CHECK(flavored == static_cast<int>(plan.cells.size()));
}

TEST(test_file_version) {
  std::string folder = check::scratch();
  gresik::write_problem(sample_problem(), folder + "/problem.txt");
  gresik::write_plan(sample_plan(), folder + "/plan.txt");

  std::vector<std::string> problem = lines_of(read_text(folder + "/problem.txt"));
  std::vector<std::string> plan = lines_of(read_text(folder + "/plan.txt"));
  std::vector<std::string> newer = plan;
  if (!check::bad) {
    problem[0] = "gresik-problem 2";
    newer[0] = "gresik-plan 4";
  }
  write_text(folder + "/problem_v2.txt", joined(problem));
  write_text(folder + "/plan_v4.txt", joined(newer));
  ERROR_OF(7, gresik::read_problem(folder + "/problem_v2.txt"));
  ERROR_OF(7, gresik::read_plan(folder + "/plan_v4.txt"));

  // version 2 is still read: cell lines without a flavor, and no swap or
  // leakage lines. The bad twin leaves the flavors on.
  std::vector<std::string> older = {"gresik-plan 2"};
  for (size_t i = 1; i < plan.size(); ++i) {
    std::string line = plan[i];
    if (line.rfind("swap ", 0) == 0 || line.rfind("leakage ", 0) == 0) continue;
    if (line.rfind("cell ", 0) == 0 && !check::bad) line = line.substr(0, line.rfind(' '));
    older.push_back(line);
  }
  write_text(folder + "/plan_older.txt", joined(older));
  try {
    gresik::Plan expected = sample_plan();
    expected.version = 2;
    expected.swaps.clear();
    expected.leakage.clear();
    compare(expected, gresik::read_plan(folder + "/plan_older.txt"));
  } catch (const gresik::Error& error) {
    check::fail(__FILE__, __LINE__, std::string("a version 2 plan is refused: ") + error.what());
  }

  // each format refuses the other
  ERROR_OF(7, gresik::read_problem(folder + "/plan.txt"));
  ERROR_OF(7, gresik::read_plan(folder + "/problem.txt"));
}

TEST(test_file_unparsed_line) {
  std::string folder = check::scratch();
  gresik::write_problem(sample_problem(), folder + "/problem.txt");
  gresik::write_plan(sample_plan(), folder + "/plan.txt");
  std::vector<std::string> problem = lines_of(read_text(folder + "/problem.txt"));
  std::vector<std::string> plan = lines_of(read_text(folder + "/plan.txt"));

  // each bad line goes in as line 4 of its file
  std::vector<std::string> bad_problem_lines = {
      "die 0 0 abc 300105",
      "partition u_link9 link_ctrl 10 10 20 20 N",
      "partition u_link9 link_ctrl 10 10 20 20 N 1000 quarter",
      "row ROW_9 asap7sc7p5t 0 0 N ten 54",
      "path u_link0 u_crypto0 slow func 12x 4",
      "clocks_layers M6 M7",
  };
  std::vector<std::string> bad_plan_lines = {
      "cell gcts_x BUFx4_ASAP7_75t_R 100 ab N 0 pad RVT",
      "cell gcts_x BUFx4_ASAP7_75t_R 100 200 N 0 spare RVT",
      "cell gcts_x BUFx4_ASAP7_75t_R 100 200 N 0 pad",
      "cell gcts_x BUFx4_ASAP7_75t_R 100 200 N 0 pad SLVT",
      "swap gcts_x BUFx4_ASAP7_75t_R 0",
      "swap gcts_main_buf_0 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 0",
      "swap gcts_main_buf_0 BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R 0",
      "swap gcts_main_buf_0 BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R 0",
      "leakage fast ten",
      "predicted u_link0 slow func late 310",
      "target slow",
      "wires gcts_net_main_1 M6 0 0 1 1",
  };
  if (check::bad) {
    bad_problem_lines = {"# die 0 0 abc 300105"};
    bad_plan_lines = {};
  }

  int case_number = 0;
  for (const std::string& bad_line : bad_problem_lines) {
    std::vector<std::string> lines = problem;
    lines.insert(lines.begin() + 3, bad_line);
    std::string path = folder + "/problem_" + std::to_string(case_number++) + ".txt";
    write_text(path, joined(lines));
    std::string message = ERROR_OF(7, gresik::read_problem(path));
    if (!names_line(message, 4)) check::fail(__FILE__, __LINE__, "no line number in: " + message + " (" + bad_line + ")");
  }
  for (const std::string& bad_line : bad_plan_lines) {
    std::vector<std::string> lines = plan;
    lines.insert(lines.begin() + 3, bad_line);
    std::string path = folder + "/plan_" + std::to_string(case_number++) + ".txt";
    write_text(path, joined(lines));
    std::string message = ERROR_OF(7, gresik::read_plan(path));
    if (!names_line(message, 4)) check::fail(__FILE__, __LINE__, "no line number in: " + message + " (" + bad_line + ")");
  }
}

TEST_MAIN
