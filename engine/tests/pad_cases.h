#pragma once

#include <algorithm>
#include <array>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "check.h"
#include "gresik/delay.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

// small problems with hand-set partition masters, shared by the pad tests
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

inline std::map<std::string, Element> elements(const gresik::Problem& problem) {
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

inline std::array<double, 2> pad_floor(const std::map<std::string, Element>& catalog) {
  std::array<double, 2> floor = {1e18, 1e18};
  for (const auto& [master, element] : catalog)
    if (element.pad)
      for (int c : {0, 1}) floor[c] = std::min(floor[c], element.delay[c]);
  return floor;
}

// four main blocks, whose tree ends earlier than the half-rate group's by
// about (156, 78) ps, and two half-rate blocks
inline gresik::Problem shared_case() {
  using gresik::Group;
  return pad_problem({block("u_early0", "blk_early", Group::Main, 5000),
                      block("u_early1", "blk_early", Group::Main, 30000),
                      block("u_early2", "blk_early", Group::Main, 55000),
                      block("u_early3", "blk_early", Group::Main, 80000),
                      block("u_half0", "blk_half", Group::Half, 110000),
                      block("u_half1", "blk_half", Group::Half, 135000)});
}

}  // namespace
