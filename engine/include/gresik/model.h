#pragma once

#include <map>
#include <string>
#include <tuple>
#include <utility>
#include <vector>

namespace gresik {

enum class Orient { N, S, FN, FS };
enum class Direction { Horizontal, Vertical };
enum class Group { Main, Half };
enum class Side { Late, Early };
enum class CellKind { Buffer, Inverter, Delay };
enum class StageKind { Port, PortBuffer, Mux, Divider, GenCell };

struct Point {
  long x = 0;
  long y = 0;
};

struct Box {
  long x0 = 0, y0 = 0, x1 = 0, y1 = 0;
  bool contains(const Point& p) const { return p.x >= x0 && p.x <= x1 && p.y >= y0 && p.y <= y1; }
  bool overlaps(const Box& b) const { return x0 < b.x1 && b.x0 < x1 && y0 < b.y1 && b.y0 < y1; }
};

struct Site {
  std::string name;
  long width = 0, height = 0;
};

struct Row {
  std::string name, site;
  long x = 0, y = 0;
  Orient orient = Orient::N;
  int count = 0;
  long step = 0;
};

struct Layer {
  std::string name;
  int index = 0;
  Direction direction = Direction::Horizontal;
  long pitch = 0, width = 0;
};

struct LayerRc {
  double resistance_per_um = 0;  // kohm
  double capacitance_per_um = 0; // fF
};

struct Corner {
  std::string name;
  double derate = 0.05;
  std::vector<std::string> liberty_files;
  std::map<std::string, LayerRc> layer_rc;
  std::map<std::string, double> via_resistance;  // by lower layer
};

struct Mode {
  std::string name;
  double period = 0;
};

struct ClockPin {
  std::string pin;
  Point position;
  std::string layer;
};

struct Partition {
  std::string instance, master;
  Box box;
  Orient orient = Orient::N;
  long halo = 0;
  Group group = Group::Main;
  ClockPin clock_pin;
};

struct RootStage {
  Group group = Group::Main;
  int order = 0;
  std::string instance, master;
  StageKind kind = StageKind::Port;
};

struct RootSelect {
  std::string mode, instance, pin;
  int value = 0;
};

struct RootArrival {
  Group group = Group::Main;
  std::string corner, mode;
  Side side = Side::Late;
  double arrival = 0, slew = 0;
};

struct GroupStart {
  Group group = Group::Main;
  std::string instance, pin;
};

// threshold flavor from an asap7 master's suffix: SLVT, LVT, RVT, SRAM, or
// empty for a master without one
std::string cell_flavor(const std::string& master);

// the master less its flavor suffix, which every flavor of a cell shares
std::string flavor_stem(const std::string& master);

struct CatalogCell {
  std::string master;
  CellKind kind = CellKind::Buffer;
  long width = 0, height = 0;
  std::string input_pin, output_pin;
};

struct CrossPath {
  std::string from, to, corner, mode;
  double setup_slack = 0, hold_slack = 0;
};

struct Feedback {
  std::string instance, corner, mode;
  double offset = 0;
};

// incremental mode: timing at the output of the kept cell that drove a
// removed segment of the previous plan, measured with the removed segments off
struct AttachArrival {
  int segment = 0;
  std::string corner, mode;
  Side side = Side::Late;
  double arrival = 0, slew = 0;
};

struct Problem {
  int version = 1;
  std::string design;
  long dbu = 1000;
  Box die;
  std::vector<Site> sites;
  std::vector<Row> rows;
  std::vector<Layer> layers;
  std::string clock_layer_low, clock_layer_high;
  std::vector<Box> blockages;
  std::map<std::string, Box> occupied;
  std::vector<Corner> corners;
  std::vector<Mode> modes;
  std::vector<Partition> partitions;
  std::map<std::string, std::vector<std::string>> free_layers;  // by master
  std::vector<GroupStart> starts;
  std::vector<RootStage> root_stages;
  std::vector<RootSelect> root_selects;
  std::vector<RootArrival> root_arrivals;
  std::vector<CatalogCell> cells;
  std::vector<CrossPath> paths;
  std::vector<Feedback> feedback;
  std::map<std::string, std::string> options;
  std::vector<std::string> resolve;  // incremental mode, the instances to re-solve
  std::vector<AttachArrival> attach;

  double option(const std::string& name, double fallback) const;
};

// Reserve marks what incremental mode may take out: reserve cells and trims
// are removable, pads and buffers are not
enum class CellRole { Buffer, Pad, Reserve };

struct PlanSegment {
  int id = 0, parent = -1;
  Group group = Group::Main;
  std::string driver;  // "root" for a group start
};

struct PlanCell {
  std::string name, master;
  Point origin;
  Orient orient = Orient::N;
  int segment = 0;
  CellRole role = CellRole::Buffer;
};

// a kept cell of a previous plan given another flavor of its master in
// place, on its site and nets
struct PlanSwap {
  std::string cell, from, to;
  int segment = 0;
};

// wire put into a net by placing its load cell away from its driver along the row
struct PlanTrim {
  std::string name, net, driver, load;
  long length = 0;  // dbu of wire beyond the cells' own spacing
  int segment = 0;
  CellRole role = CellRole::Pad;  // Pad or Reserve
};

// one way to take a removable element out; left is the trim wire that stays
// (dbu), or -1 when the element goes whole, a trim with its driver
struct PlanRemoval {
  std::string element;
  long left = -1;
  double slow = 0, fast = 0;
};

struct PlanConn {
  std::string net, instance, pin;  // instance "PIN" for a port
};

struct PlanWire {
  std::string net, layer;
  Box span;
};

struct Prediction {
  std::string instance, corner, mode;
  Side side = Side::Late;
  double arrival = 0, slew = 0, insertion = 0, latency = 0;
};

// planned trunk capacitance at the slow corner, wire and pin inputs of every
// net from the group starts to the partition pins; baseline is zero when none
// was given
struct PlanCapacitance {
  bool known = false;
  double trunk = 0, trims = 0, shared = 0;
  double baseline = 0, limit = 0, margin = 0;
};

// the rises that the reserve takes back within the band; a magnitude of zero
// means none
struct ReserveRange {
  bool known = false;
  double slow = 0, fast = 0;
  double ratio_low = 0, ratio_high = 0;
};

struct Plan {
  int version = 3;  // as read; the writer always writes the current version
  std::map<std::string, double> target;  // by corner
  std::vector<PlanSegment> segments;
  std::vector<PlanCell> cells;
  std::vector<PlanSwap> swaps;
  std::vector<std::pair<std::string, int>> nets;  // name, segment
  std::vector<PlanTrim> trims;
  std::vector<PlanConn> conns;
  std::vector<PlanWire> wires;
  std::vector<PlanRemoval> removals;
  std::vector<std::tuple<std::string, std::string, double>> offsets;  // instance corner offset
  std::vector<Prediction> predictions;
  std::vector<std::pair<std::string, std::string>> unfixable;  // instance reason
  PlanCapacitance capacitance;
  ReserveRange reserve_range;
  std::map<std::string, double> leakage;  // nW of every trunk cell, by corner
};

// problem and plan files; errors throw gresik::Error with a GCTS code
Problem read_problem(const std::string& path);
void write_problem(const Problem& problem, const std::string& path);
Plan read_plan(const std::string& path);
void write_plan(const Plan& plan, const std::string& path);

// the whole method: validation, topology, schedule, balance, placement
Plan plan_trunk(const Problem& problem);

}  // namespace gresik
