#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <limits>
#include <map>
#include <memory>
#include <set>
#include <tuple>

#include "gresik/balance.h"
#include "gresik/delay.h"
#include "gresik/error.h"
#include "gresik/geometry.h"
#include "gresik/incremental.h"
#include "gresik/liberty.h"
#include "gresik/schedule.h"
#include "trunk.h"

namespace gresik {

namespace {

constexpr int slow = 0, fast = 1;

// The router reaches every pin of a trunk net through a via stack and a
// short stub, which on the measured nets added about 0.1 fF a pin over the
// planned wire. A weak delay cell moves 1 to 2 ps on that much, so it is
// counted with the pin.
constexpr double pin_access_ff = 0.1;

// The global-route estimate divides a layer's resistance per um by the trunk
// rule's width factor (option trunk_width_factor), and the engine does the
// same with the figures it is given. The capacitance per um is taken as it
// stands.
constexpr double default_trunk_width_factor = 2.0;

// A pad drives only the next cell of its chain, so a strong buffer there
// pays input capacitance for drive that is never used. Chains of added delay
// are made of the elements whose input capacitance per ps of slow delay is
// within this factor of the least of their own flavor, which on asap7 keeps
// the delay cells, BUFx4 and BUFx8 of every flavor and leaves out BUFx12f,
// BUFx16f and BUFx24 (0.07 to 0.11 fF per ps against 0.008 to 0.027 in
// RVT). The least is taken per flavor because the SRAM-threshold delay cells
// are so slow that a rule over the whole list would drop every SLVT buffer.
constexpr double trim_cap_ratio = 4.0;

// Buffer and delay cell inputs sit left of their outputs, so a chain that
// runs right along a row is joined output to input over a fraction of the
// cells' centre distance, and one that runs left over nearly twice it.
constexpr double pin_spread = 0.8;

const char* group_name(Group group) { return group == Group::Main ? "main" : "half"; }

double um(long dbu_distance, long dbu) { return static_cast<double>(dbu_distance) / dbu; }

long manhattan(const Point& a, const Point& b) { return std::labs(a.x - b.x) + std::labs(a.y - b.y); }

Point centre(const Box& box) { return {(box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2}; }

// a catalog cell as the engine times it
struct CellModel {
  const CatalogCell* cell = nullptr;
  double area = 0;
  std::vector<double> input_cap;   // per corner
  std::vector<double> early_cap;   // per corner, what the timer's early side sees
  double chain_delay[2] = {0, 0};  // driving another of its kind, slow and fast
};

struct Vertex {
  enum Kind { Start, Cell, Steiner, Sink } kind = Steiner;
  Point at;
  int parent = -1;
  double dx = 0, dy = 0;  // um of wire from the parent, each direction
  double detour = 1.0;
  std::vector<int> children;

  int model = -1;  // catalog index for a cell
  long trim = 0;   // dbu of wire trim planned behind this cell
  std::string name;
  Point origin;
  Orient orient = Orient::N;
  CellRole role = CellRole::Buffer;
  int segment = -1;
  int partition = -1;  // for a sink
  bool shared = false;  // in the chain on a group's start before it splits
};

// the pads of one build: leaf pads per partition, hoisted chains per
// topology node, and the reserve chain per group. A hosted chain has no
// driver of its own and sits in front of a buffer the segment already has.
struct PadChoice {
  std::map<int, std::vector<int>> leaf;
  std::map<std::pair<int, int>, std::vector<int>> hoisted;  // (group, node)
  std::set<std::pair<int, int>> hosted;
  std::vector<int> reserve[2];
  std::set<int> trimmed;  // partitions whose own pads may hold trims
};

struct GroupPlan {
  Group group = Group::Main;
  bool present = false;
  Point start_at;
  std::vector<int> sinks;  // partition indices
  std::vector<TopologyNode> topology;
  std::vector<Route> routes;               // per topology node, from its parent
  std::vector<std::vector<Point>> spans;   // per topology node, span buffer spots
  std::vector<int> last_driver;            // per sink, catalog index
  std::vector<long> reach;                 // per sink, dbu from the pin to the branch's own cells
};

struct Timing {
  std::vector<double> arrival, slew;  // per vertex, underated, from the group start
  double start_slew_change = 0;       // at the group start's output, from its load at collection
};

// nominal latency of every partition at the two schedule corners in the
// first mode, halfway between the late and early root arrivals
struct Latency {
  std::vector<double> value[2];
};

class Planner {
 public:
  explicit Planner(const Problem& problem, const PlanHold* hold = nullptr) : problem_(problem), hold_(hold) {}

  Plan run();
  std::map<std::string, std::vector<double>> chain_delays();

 private:
  const Problem& problem_;

  // incremental mode: the kept target and offsets, and the instances planned
  const PlanHold* hold_ = nullptr;
  bool held_out(const std::string& instance) const { return hold_ && !hold_->instances.count(instance); }
  ScheduleResult held_schedule(const Latency& bare) const;
  void held_target(double target[2]) const;
  std::vector<LibrarySet> libraries_;
  std::vector<CellModel> models_;
  std::vector<int> pad_elements_;  // catalog indices usable as pads
  std::vector<int> trim_elements_;  // the pads that chains of added delay are made of
  std::map<std::string, std::map<std::string, int>> variants_;  // catalog index by stem and flavor
  int span_buffer_ = -1;

  // Wire trims are chain elements numbered after the catalog: element
  // models_.size() + t is the span buffer driving wire_trims_[t].
  struct WireTrim {
    double length_um = 0;
    double delay[2] = {0, 0};
    double capacitance = 0;
  };
  std::vector<WireTrim> wire_trims_;
  bool is_trim(int element) const { return element >= static_cast<int>(models_.size()); }
  int element_model(int element) const { return is_trim(element) ? span_buffer_ : element; }
  long element_trim(int element) const;
  double element_delay(int element, int slot) const;
  double element_cap(int element) const;
  double trim_delay(double length_um, int slot) const;
  mutable std::map<std::pair<long, int>, double> trim_delays_;
  std::vector<int> chain_order(std::vector<int> chain) const;
  Point follow_at(const RoutingGrid& grid, int previous, long width, int direction) const;
  double row_room_um(const Point& at) const;

  // the reserve, as sized from the rise range, and its ways of removal
  std::vector<int> size_reserve();
  std::vector<RemovableElement> removable_elements(const std::vector<int>& reserve) const;
  std::vector<BalanceElement> balance_elements() const;
  RiseRange rise_range() const;
  bool ranged_reserve() const {
    return problem_.options.count("reserve_ratio_low") || problem_.options.count("reserve_ratio_high");
  }
  // span and split buffers given a smaller master than span_buffer_, by (group, node, spot)
  std::map<std::tuple<int, int, size_t>, int> span_master_;
  double span_length_ = 0;  // um
  std::string layer_h_, layer_v_;
  std::vector<WireRc> rc_h_, rc_v_;            // per corner
  std::vector<std::vector<double>> sink_cap_;  // per partition and corner
  std::vector<std::vector<double>> sink_early_cap_;
  // via stacks from a pin up to the lowest clock layer, per corner, kohm
  std::vector<double> cell_stack_;
  std::vector<std::vector<double>> sink_stack_;  // per partition and corner
  double stack_resistance(int corner, const std::string& pin_layer) const;
  GroupPlan groups_[2];

  // the cell at each group's start, whose delay moves with the trunk's load;
  // the root arrivals were timed with the divider as the main start's only load
  struct StartCell {
    std::string master, input_pin, output_pin;
    double extra_wire_um = 0;
    double extra_cap[2] = {0, 0};  // by side, at the slow corner's index 0 and every corner alike
  };
  std::vector<StartCell> start_cell_[2];  // per corner

  // the divider's clock-to-output arc, whose delay follows the main start's
  // transition; per corner
  struct DividerArc {
    const TimingArc* arc = nullptr;
    double load = 0;
  };
  std::vector<DividerArc> divider_arc_;
  double divider_shift(int corner, double slew_before, double slew_after) const;
  void load_start_cells();
  double start_shift(Group group, int corner, Side side, double in_slew, double wire, std::vector<StageLoad> loads,
                     double* slew) const;
  std::unique_ptr<RoutingGrid> free_grid_;  // the die before any trunk cell, for queries
  long pitch_ = 1;
  double pin_slew_ = 40, pin_band_ = 20;
  double floor_[2] = {0, 0};  // least pad delay of its own every branch keeps, slow and fast
  double pad_tolerance_ = 0;   // pad errors up to this count as none, so the cheaper chain wins

  // the current build
  std::vector<Vertex> vertices_;
  std::vector<PlanSegment> segments_;
  std::map<int, int> sink_vertex_;                   // partition to vertex
  std::map<std::pair<int, int>, int> node_vertex_;   // (group, node) to its junction
  int start_vertex_[2] = {-1, -1};
  int reserve_close_[2] = {-1, -1};  // the span buffer that ends each group's reserve
  int group_end_[2] = {0, 0};  // one past the group's last vertex
  int cell_count_[2] = {0, 0};

  int corner_count() const { return static_cast<int>(problem_.corners.size()); }
  int schedule_corner(int c) const { return c == fast && corner_count() > 1 ? 1 : 0; }

  void validate();
  void load_catalog();
  void plan_groups();
  void choose_last_drivers();
  void build(const PadChoice& pads);
  void descend(RoutingGrid& grid, const PadChoice& pads, Group group, int node, int upstream,
               const std::string& driver, int segment, int& next_segment);
  int add_vertex(Vertex vertex, int parent, double detour);
  void settle_steiner();
  int place_cell(RoutingGrid& grid, int element, const Point& near, CellRole role, int segment, Group group,
                 int upstream, double detour);
  std::vector<int> sinks_below(int g, int node) const;
  int place_chain(RoutingGrid& grid, const std::vector<int>& chain, const Point& near, int segment, Group group,
                  int upstream, double detour);
  Timing time_group(Group group, int corner, double start_slew, Side side = Side::Late) const;
  double pin_cap(int model, int corner, Side side) const {
    return pin_access_ff +
           (side == Side::Late ? models_[model].input_cap[corner] : models_[model].early_cap[corner]);
  }
  double sink_cap(int p, int corner, Side side) const {
    return pin_access_ff + (side == Side::Late ? sink_cap_[p][corner] : sink_early_cap_[p][corner]);
  }
  double derate_factor(int corner, Side side) const {
    return side == Side::Late ? 1 + problem_.corners[corner].derate : 1 - problem_.corners[corner].derate;
  }
  const RootArrival& root_arrival(Group group, const std::string& corner, const std::string& mode, Side side) const;
  double root_nominal(Group group, int corner, int mode) const;
  std::vector<int> chain_for(double want_slow, double want_fast, bool end_on_buffer, double tolerance = 0,
                             bool with_trims = true) const;
  mutable std::map<std::tuple<long, long, bool, long, bool>, std::vector<int>> chains_;
  mutable std::unique_ptr<BalanceTable> tables_[3];
  BalanceTable& table(int kind) const;
  std::vector<int> trim_chain(double want_slow, double want_fast) const;
  double least_pad_ratio() const;
  int nearer_group() const;
  bool want_is_low(const std::array<double, 2>& want, double cells_low) const {
    return want[fast] > 0 && want[slow] < (cells_low - 0.01) * want[fast];
  }

  // flavors of the cells on the farther group's stretch before it splits
  std::map<std::pair<int, size_t>, int> start_master_;  // by (group, place in the start chain)
  std::vector<std::array<double, 2>> wants_of(const ScheduleResult& schedule) const;
  void choose_stretch_flavors(const PadChoice& base, ScheduleInput& input, ScheduleResult& schedule,
                              std::vector<std::array<double, 2>>& wants, PadChoice& pads,
                              std::vector<std::array<double, 2>>& base_latency);
  double stage_delay(int model, int corner, double in_slew, double load) const;
  double chain_delay_at(int m, int c) const;
  PadChoice choose_pads(const PadChoice& base, const std::vector<std::array<double, 2>>& wants) const;
  Latency nominal_latency() const;
  struct Entry {
    double arrival[2] = {0, 0}, slew[2] = {0, 0};  // by side, underated
  };
  double leaf_latency(int p, const std::vector<int>& chain, int last, int slot, const Entry& entry,
                      const Point& first_at) const;
  Point anchor(Group group, int node, long reach) const;
  int row_direction(int p) const;
  double link_length(const Vertex& from, const Vertex& to) const;

  // timing through a branch's pads up to the input of the last one
  struct Reached {
    double arrival = 0, slew = 0;
    long offset = 0;  // dbu along the row from the first pad
  };
  Reached leaf_prefix(int p, const std::vector<int>& chain, int slot, double arrival, double slew, Side side) const;
  double leaf_finish(int p, const std::vector<int>& chain, const Reached& prefix, int last, int slot,
                     const Point& first_at, Side side, double* pin_slew) const;
  double spread(const Latency& latency, const ScheduleResult& schedule,
                const std::vector<std::array<double, 2>>& feedback, double target[2]) const;
  std::string describe(const Point& at) const;

  // transition limits on the built trunk
  struct Overrun {
    int vertex = -1;
    std::string reason;
  };
  std::vector<Overrun> transition_overruns(bool with_band, double headroom = 1.0) const;
  double input_slew_limit(const std::string& master, const std::string& pin, int corner) const;
  void split_slow_nets(const PadChoice& pads);
  void downsize_spans(const PadChoice& pads);
  std::string vertex_name(int vertex) const;
  PlanCapacitance planned_capacitance() const;
  std::function<bool(double, double)> absorbed_by(const std::vector<RemovableElement>& reserve,
                                                  const std::vector<std::array<double, 2>>& own, double band) const;
};

const RootArrival& Planner::root_arrival(Group group, const std::string& corner, const std::string& mode,
                                         Side side) const {
  for (const RootArrival& arrival : problem_.root_arrivals)
    if (arrival.group == group && arrival.corner == corner && arrival.mode == mode && arrival.side == side)
      return arrival;
  throw Error(8, std::string("no root_arrival for group ") + group_name(group) + " corner " + corner + " mode " +
                     mode + (side == Side::Late ? " late" : " early"));
}

double Planner::root_nominal(Group group, int corner, int mode) const {
  const std::string& corner_name = problem_.corners[corner].name;
  const std::string& mode_name = problem_.modes[mode].name;
  return (root_arrival(group, corner_name, mode_name, Side::Late).arrival +
          root_arrival(group, corner_name, mode_name, Side::Early).arrival) /
         2;
}

void Planner::validate() {
  if (problem_.corners.empty()) throw Error(8, "the problem names no corner");
  if (problem_.modes.empty()) throw Error(8, "the problem names no mode");
  if (problem_.partitions.empty()) throw Error(8, "the problem names no partition");
  if (problem_.cells.empty()) throw Error(8, "the problem names no cell the tool may insert");
  for (const Corner& corner : problem_.corners)
    if (corner.liberty_files.empty()) throw Error(8, "corner " + corner.name + " has no Liberty file");

  for (const Partition& partition : problem_.partitions) {
    if (held_out(partition.instance)) continue;
    if (partition.clock_pin.pin.empty()) throw Error(8, "partition " + partition.instance + " has no clock_pin");
    bool started = false;
    for (const GroupStart& start : problem_.starts) started |= start.group == partition.group;
    if (!started)
      throw Error(8, std::string("partition ") + partition.instance + " is in group " + group_name(partition.group) +
                         ", which has no root record");
  }
  for (const GroupStart& start : problem_.starts)
    if (!problem_.occupied.count(start.instance))
      throw Error(8, "group start " + start.instance + " has no occupied record, so its place is unknown");

  // the mux select must be fixed in every mode
  for (const RootStage& stage : problem_.root_stages) {
    if (stage.kind != StageKind::Mux) continue;
    for (const Mode& mode : problem_.modes) {
      bool fixed = false;
      for (const RootSelect& select : problem_.root_selects)
        fixed |= select.mode == mode.name && select.instance == stage.instance;
      if (!fixed) throw Error(4, "mode " + mode.name + " does not fix the select of root mux " + stage.instance);
    }
  }

  // root arrivals for every group, corner, mode and side
  for (const GroupStart& start : problem_.starts)
    for (const Corner& corner : problem_.corners)
      for (const Mode& mode : problem_.modes)
        for (Side side : {Side::Late, Side::Early}) root_arrival(start.group, corner.name, mode.name, side);
}

double Planner::stage_delay(int model, int corner, double in_slew, double load) const {
  const CatalogCell& cell = *models_[model].cell;
  return stage_timing(libraries_[corner], cell.master, cell.input_pin, cell.output_pin, in_slew, load, {}).cell_delay;
}

void Planner::load_catalog() {
  for (const Corner& corner : problem_.corners) {
    LibrarySet set;
    for (const std::string& path : corner.liberty_files) set.add(read_liberty(path));
    libraries_.push_back(std::move(set));
  }

  // trunk layers: the lowest horizontal and vertical layer of the clock range
  std::vector<Layer> layers = problem_.layers;
  std::sort(layers.begin(), layers.end(), [](const Layer& a, const Layer& b) { return a.index < b.index; });
  int low = std::numeric_limits<int>::min(), high = std::numeric_limits<int>::max();
  for (const Layer& layer : layers) {
    if (layer.name == problem_.clock_layer_low) low = layer.index;
    if (layer.name == problem_.clock_layer_high) high = layer.index;
  }
  for (const Layer& layer : layers) {
    if (layer.index < low || layer.index > high) continue;
    std::string& name = layer.direction == Direction::Horizontal ? layer_h_ : layer_v_;
    if (name.empty()) name = layer.name;
  }
  if (layer_h_.empty() || layer_v_.empty())
    throw Error(8, "the clock layers need one horizontal and one vertical layer");
  for (const Corner& corner : problem_.corners) {
    for (const std::string& name : {layer_h_, layer_v_}) {
      auto found = corner.layer_rc.find(name);
      if (found == corner.layer_rc.end()) throw Error(8, "corner " + corner.name + " has no layer_rc for " + name);
      double width_factor = problem_.option("trunk_width_factor", default_trunk_width_factor);
      if (width_factor < 1.0) throw Error(8, "option trunk_width_factor must be at least 1");
      WireRc rc{found->second.resistance_per_um / width_factor, found->second.capacitance_per_um};
      (name == layer_h_ ? rc_h_ : rc_v_).push_back(rc);
    }
  }

  // The router reaches every trunk pin through a stack of vias, and the one
  // at the driver carries the whole net's charge, which on a long net adds a
  // few ps to every load. Cell pins are taken on the lowest routing layer.
  for (int c = 0; c < corner_count(); ++c) cell_stack_.push_back(stack_resistance(c, layers.front().name));
  for (const Partition& partition : problem_.partitions) {
    std::vector<double> stacks;
    for (int c = 0; c < corner_count(); ++c) stacks.push_back(stack_resistance(c, partition.clock_pin.layer));
    sink_stack_.push_back(stacks);
  }

  // partition clock pins, and both clock tree path arcs at every corner
  for (const Partition& partition : problem_.partitions) {
    for (size_t c = 0; c < libraries_.size(); ++c) {
      clock_tree_path(libraries_[c], partition.master, partition.clock_pin.pin, pin_slew_);
    }
    std::vector<double> caps, early;
    for (size_t c = 0; c < libraries_.size(); ++c) {
      const LibPin& pin = libraries_[c].find(partition.master)->pins.at(partition.clock_pin.pin);
      caps.push_back(pin.capacitance);
      early.push_back(pin.early_capacitance);
    }
    sink_cap_.push_back(caps);
    sink_early_cap_.push_back(early);
  }

  for (const CatalogCell& cell : problem_.cells) {
    CellModel model;
    model.cell = &cell;
    for (size_t c = 0; c < libraries_.size(); ++c) {
      const LibCell* lib = libraries_[c].find(cell.master);
      if (!lib) throw Error(8, "cell " + cell.master + " is in no Liberty file of corner " + problem_.corners[c].name);
      auto pin = lib->pins.find(cell.input_pin);
      if (pin == lib->pins.end()) throw Error(8, "cell " + cell.master + " has no pin " + cell.input_pin);
      model.input_cap.push_back(pin->second.capacitance);
      model.early_cap.push_back(pin->second.early_capacitance);
      model.area = lib->area;
    }
    models_.push_back(model);
  }

  for (int m = 0; m < static_cast<int>(models_.size()); ++m) {
    CellModel& model = models_[m];
    if (model.cell->kind == CellKind::Inverter) continue;
    for (int corner : {slow, fast}) model.chain_delay[corner] = chain_delay_at(m, schedule_corner(corner));
    pad_elements_.push_back(m);
  }
  if (pad_elements_.empty()) throw Error(8, "the cell list holds no buffer or delay cell");

  // chain elements
  std::map<std::string, double> least_cost;
  auto cost = [&](int m) { return models_[m].input_cap[0] / std::max(1e-9, models_[m].chain_delay[slow]); };
  for (int m : pad_elements_) {
    std::string flavor = cell_flavor(models_[m].cell->master);
    least_cost.emplace(flavor, cost(m));
    least_cost[flavor] = std::min(least_cost[flavor], cost(m));
  }
  for (int m : pad_elements_)
    if (cost(m) <= trim_cap_ratio * least_cost.at(cell_flavor(models_[m].cell->master)) + 1e-12)
      trim_elements_.push_back(m);

  for (int m = 0; m < static_cast<int>(models_.size()); ++m)
    variants_[flavor_stem(models_[m].cell->master)][cell_flavor(models_[m].cell->master)] = m;

  // A branch matches a small difference at both corners only by trading
  // cells of its own, so each keeps at least the fastest pad element's delay
  // in its own pads; with none, the full first arrangement came out at 19 ps
  // of planned skew. What every branch below a merge point needs beyond that
  // is hoisted.
  double floor_cells = problem_.option("pad_floor_cells", 1.0);
  for (int slot : {slow, fast}) {
    floor_[slot] = std::numeric_limits<double>::infinity();
    for (int m : trim_elements_) floor_[slot] = std::min(floor_[slot], floor_cells * models_[m].chain_delay[slot]);
  }

  // the strongest buffer drives every stretch
  double best = std::numeric_limits<double>::infinity();
  for (int m : pad_elements_) {
    if (models_[m].cell->kind != CellKind::Buffer) continue;
    double delay = stage_delay(m, 0, pin_slew_, 60.0);
    if (delay < best - 1e-9) {
      best = delay;
      span_buffer_ = m;
    }
  }
  if (span_buffer_ < 0) throw Error(8, "the cell list holds no buffer");

  // longest stretch behind the span buffer that keeps both the wire delay
  // and the transition inside their limits at the slow corner. The stretch
  // is timed as it ends at a merge point, with two sibling inputs at its far
  // end and the worst transition allowed at the buffer's input.
  double span_ps = problem_.option("span_wire_ps", 40.0);
  double max_slew = problem_.option("max_pin_slew_ps", 80.0);
  double r = std::max(rc_h_[0].r, rc_v_[0].r), c = std::max(rc_h_[0].c, rc_v_[0].c);
  double load = 2 * (models_[span_buffer_].input_cap[0] + pin_access_ff);
  const CatalogCell& buffer = *models_[span_buffer_].cell;
  auto within = [&](double length) {
    double wire_c = c * length, wire_r = r * length;
    if (wire_r * (wire_c / 2 + load) > span_ps) return false;
    StageTiming timing = stage_timing(libraries_[0], buffer.master, buffer.input_pin, buffer.output_pin, max_slew,
                                      wire_c, {{wire_r, wire_c / 2, load}});
    return timing.load_slew[0] <= max_slew;
  };
  double lower = 0, upper = 5000;
  if (!within(1.0)) throw Error(3, "buffer " + buffer.master + " cannot drive 1 um within the span limit");
  for (int i = 0; i < 50; ++i) {
    double middle = (lower + upper) / 2;
    (within(middle) ? lower : upper) = middle;
  }
  span_length_ = lower;

  // wire trims behind the span buffer, every step up to the span limit
  double trim_step = problem_.option("trim_step_um", 25.0);
  if (!(trim_step > 0)) throw Error(8, "option trim_step_um must be positive");
  double buffer_um = um(buffer.width, problem_.dbu);
  double trim_load = models_[span_buffer_].input_cap[0] + pin_access_ff;
  for (int k = 1; k < 1000; ++k) {
    double length = k * trim_step, total = length + buffer_um;
    if (rc_h_[0].r * total * (rc_h_[0].c * total / 2 + trim_load) > span_ps) break;
    ChainStage stage = chain_stage(libraries_[0], buffer.master, buffer.input_pin, buffer.output_pin, trim_load,
                                   rc_h_[0].r, rc_h_[0].c, total, pin_slew_);
    if (stage.slew > max_slew) break;
    WireTrim trim;
    trim.length_um = length;
    for (int slot : {slow, fast}) trim.delay[slot] = trim_delay(length, slot);
    trim.capacitance = models_[span_buffer_].input_cap[0] + length * rc_h_[0].c;
    wire_trims_.push_back(trim);
  }
}

// a catalog cell driving another of its kind one cell width away, its
// input transition settled over four stages
double Planner::chain_delay_at(int m, int c) const {
  const CellModel& model = models_[m];
  double slew = pin_slew_, delay = 0;
  for (int i = 0; i < 4; ++i) {
    double gap = um(model.cell->width, problem_.dbu);
    double wire_r = gap * rc_h_[c].r, wire_c = gap * rc_h_[c].c;
    StageTiming timing = stage_timing(libraries_[c], model.cell->master, model.cell->input_pin,
                                      model.cell->output_pin, slew, wire_c,
                                      {{wire_r, wire_c / 2, model.input_cap[c] + pin_access_ff}});
    slew = timing.load_slew[0];
    delay = timing.load_delay[0];
  }
  return delay;
}

std::map<std::string, std::vector<double>> Planner::chain_delays() {
  pin_slew_ = problem_.option("pin_slew_ps", 40.0);
  pitch_ = std::max(1L, std::lround(problem_.option("grid_pitch", 2.0) * problem_.dbu));
  load_catalog();
  std::map<std::string, std::vector<double>> delays;
  for (int m : pad_elements_)
    for (int c = 0; c < corner_count(); ++c) delays[models_[m].cell->master].push_back(chain_delay_at(m, c));
  return delays;
}

// The span buffer driving length_um of trim wire into another of its kind.
// A long resistive stage takes milliseconds to time, so lengths between the
// 5 um marks are interpolated; the curve is smooth to well under 0.1 ps.
double Planner::trim_delay(double length_um, int slot) const {
  constexpr double mark = 5.0;
  double below = std::floor(length_um / mark + 1e-9) * mark;
  if (length_um - below > 1e-6) {
    double share = (length_um - below) / mark;
    return (1 - share) * trim_delay(below, slot) + share * trim_delay(below + mark, slot);
  }
  auto key = std::make_pair(std::lround(length_um * 1000), slot);
  auto known = trim_delays_.find(key);
  if (known != trim_delays_.end()) return known->second;
  int c = schedule_corner(slot);
  const CatalogCell& buffer = *models_[span_buffer_].cell;
  double delay = chain_stage(libraries_[c], buffer.master, buffer.input_pin, buffer.output_pin,
                             models_[span_buffer_].input_cap[c] + pin_access_ff, rc_h_[c].r, rc_h_[c].c,
                             length_um + um(buffer.width, problem_.dbu), pin_slew_)
                     .delay;
  trim_delays_[key] = delay;
  return delay;
}

long Planner::element_trim(int element) const {
  if (!is_trim(element)) return 0;
  return std::lround(wire_trims_[element - models_.size()].length_um * problem_.dbu);
}

double Planner::element_delay(int element, int slot) const {
  if (is_trim(element)) return wire_trims_[element - models_.size()].delay[slot];
  return models_[element].chain_delay[slot];
}

double Planner::element_cap(int element) const {
  if (is_trim(element)) return wire_trims_[element - models_.size()].capacitance;
  return models_[element].input_cap[0];
}

// trims lead their chain, so each trim's load is a cell of the same chain
std::vector<int> Planner::chain_order(std::vector<int> chain) const {
  std::stable_partition(chain.begin(), chain.end(), [&](int element) { return is_trim(element); });
  return chain;
}

// Where the cell after a vertex goes: next to it in the given direction, or
// beyond its trim. A trim is laid only where the far site is free for cells
// and every tile of the stretch is free for wire on the horizontal clock
// layer, otherwise on the other side, and otherwise shorter by whole trim
// steps.
Point Planner::follow_at(const RoutingGrid& grid, int previous, long width, int direction) const {
  const Vertex& before = vertices_[previous];
  long own = models_[before.model].cell->width;

  // a trim that follows a trim runs back, so that trims in pairs end where they began
  if (before.trim > 0 && before.parent >= 0) {
    const Vertex& driver = vertices_[before.parent];
    if (driver.kind == Vertex::Cell && driver.trim > 0 && driver.at.x != before.at.x)
      direction = before.at.x > driver.at.x ? -1 : 1;
  }
  auto spot = [&](int way, long gap) {
    return Point{way > 0 ? before.origin.x + own + gap : before.origin.x - gap - width, before.origin.y};
  };
  long step = std::max(1L, std::lround(problem_.option("trim_step_um", 25.0) * problem_.dbu));
  for (long gap = before.trim; gap > 0; gap -= step)
    for (int way : {direction, -direction}) {
      Point far = spot(way, gap);
      long from = way > 0 ? before.origin.x + own : far.x + width;
      long to = way > 0 ? far.x : before.origin.x;
      bool room = problem_.die.contains(far) && grid.cell_free(far);
      for (long x = from; room && x <= to; x += pitch_) room = grid.wire_free({x, before.at.y}, layer_h_);
      if (room) return far;
    }
  return spot(direction, 0);
}

// the longest straight run along the row from a point, free for wire on the
// horizontal clock layer and ending on a tile with free sites, either way
double Planner::row_room_um(const Point& at) const {
  long best = 0;
  for (int way : {-1, 1}) {
    for (long x = at.x + way * pitch_; problem_.die.contains({x, at.y}); x += way * pitch_) {
      if (!free_grid_->wire_free({x, at.y}, layer_h_)) break;
      if (free_grid_->cell_free({x, at.y})) best = std::max(best, std::labs(x - at.x));
    }
  }
  return um(best, problem_.dbu);
}

double Planner::stack_resistance(int corner, const std::string& pin_layer) const {
  int from = -1, to = -1;
  for (const Layer& layer : problem_.layers) {
    if (layer.name == pin_layer) from = layer.index;
    if (layer.name == problem_.clock_layer_low) to = layer.index;
  }
  double total = 0;
  const Corner& here = problem_.corners[corner];
  for (const Layer& layer : problem_.layers) {
    if (from < 0 || layer.index < from || layer.index >= to) continue;
    auto via = here.via_resistance.find(layer.name);
    if (via != here.via_resistance.end()) total += via->second;
  }
  return total;
}

void Planner::plan_groups() {
  free_grid_ = std::make_unique<RoutingGrid>(problem_);
  const RoutingGrid& grid = *free_grid_;
  double wire_r = (rc_h_[0].r + rc_v_[0].r) / 2, wire_c = (rc_h_[0].c + rc_v_[0].c) / 2;

  for (Group group : {Group::Main, Group::Half}) {
    GroupPlan& plan = groups_[static_cast<int>(group)];
    plan.group = group;
    for (int p = 0; p < static_cast<int>(problem_.partitions.size()); ++p)
      if (problem_.partitions[p].group == group && !held_out(problem_.partitions[p].instance)) plan.sinks.push_back(p);
    if (plan.sinks.empty()) continue;
    plan.present = true;

    for (const GroupStart& start : problem_.starts)
      if (start.group == group) plan.start_at = centre(problem_.occupied.at(start.instance));

    std::vector<Point> pins;
    std::vector<double> caps;
    for (int p : plan.sinks) {
      pins.push_back(problem_.partitions[p].clock_pin.position);
      caps.push_back(sink_cap_[p][0]);
    }
    plan.topology = build_topology(plan.start_at, pins, caps, {wire_r, wire_c}, grid, pitch_, problem_.dbu);

    // routes, and where the span limit needs a buffer along each of them
    plan.routes.assign(plan.topology.size(), Route{});
    plan.spans.assign(plan.topology.size(), {});
    std::vector<double> carried(plan.topology.size(), 0.0);
    for (size_t v = 1; v < plan.topology.size(); ++v) {
      const TopologyNode& node = plan.topology[v];
      std::string what = node.sink >= 0 ? "clock pin " + problem_.partitions[plan.sinks[node.sink]].instance + "/" +
                                              problem_.partitions[plan.sinks[node.sink]].clock_pin.pin
                                        : std::string("a merge point of group ") + group_name(group);

      // a stretch over a partition with no free site in reach is broken at
      // a channel spot near where it runs out, and routed again through it
      std::vector<Point> waypoints = {plan.topology[node.parent].at, node.at};
      for (int attempt = 0;; ++attempt) {
        Route route;
        route.found = true;
        std::vector<Point> path = {waypoints[0]};
        std::vector<int> leg_of = {0};
        for (size_t w = 1; w < waypoints.size(); ++w) {
          Route piece = grid.route(waypoints[w - 1], waypoints[w]);
          if (!piece.found) throw Error(3, what + " cannot be reached through the channels");
          route.legs.insert(route.legs.end(), piece.legs.begin(), piece.legs.end());
          route.length_um += piece.length_um;
          route.layer_changes += piece.layer_changes;
          for (const RouteLeg& leg : piece.legs) {
            long step_x = leg.to.x > leg.from.x ? pitch_ : leg.to.x < leg.from.x ? -pitch_ : 0;
            long step_y = leg.to.y > leg.from.y ? pitch_ : leg.to.y < leg.from.y ? -pitch_ : 0;
            Point at = leg.from;
            path.push_back(at);
            leg_of.push_back(static_cast<int>(w) - 1);
            auto advance = [](long value, long step, long end) {
              return step > 0 ? std::min(value + step, end) : step < 0 ? std::max(value + step, end) : value;
            };
            while (at.x != leg.to.x || at.y != leg.to.y) {
              at.x = advance(at.x, step_x, leg.to.x);
              at.y = advance(at.y, step_y, leg.to.y);
              path.push_back(at);
              leg_of.push_back(static_cast<int>(w) - 1);
            }
          }
          path.push_back(waypoints[w]);
          leg_of.push_back(static_cast<int>(w) - 1);
        }

        std::vector<Point> spots;
        double distance = v == 1 ? 0.0 : carried[node.parent];
        double since_free = -1;  // distance at the last spot with free sites
        Point free_spot;
        int last_free = -1;
        if (distance > 0 && grid.cell_free(path[0])) {
          since_free = 0;
          free_spot = path[0];
          last_free = 0;
        }
        double travelled = 0;
        int failed = -1;
        for (size_t k = 1; k < path.size() && failed < 0; ++k) {
          double step = um(manhattan(path[k - 1], path[k]), problem_.dbu);
          travelled += step;
          distance += step;
          if (distance > span_length_) {
            if (since_free < 0) {
              failed = static_cast<int>(k);
              break;
            }
            spots.push_back(free_spot);
            distance = travelled - since_free;
            since_free = -1;
          }
          if (k + 1 < path.size() && grid.cell_free(path[k])) {
            since_free = travelled;
            free_spot = path[k];
            last_free = static_cast<int>(k);
          }
        }
        if (failed < 0) {
          carried[v] = distance;
          plan.routes[v] = route;
          plan.spans[v] = spots;
          break;
        }

        // try a spot halfway along the stretch that ran out, then one at its end
        std::vector<Point> candidates;
        if (last_free >= 0)
          candidates.push_back(snap_to_free(
              grid, {(path[last_free].x + path[failed].x) / 2, (path[last_free].y + path[failed].y) / 2}, pitch_));
        candidates.push_back(snap_to_free(grid, path[failed], pitch_));
        Point spot;
        bool usable = false;
        for (const Point& candidate : candidates) {
          bool known = false;
          for (const Point& point : waypoints) known |= point.x == candidate.x && point.y == candidate.y;
          if (!known && grid.cell_free(candidate)) {
            spot = candidate;
            usable = true;
            break;
          }
        }
        if (!usable || attempt >= 12)
          throw Error(3, what + " cannot be reached within the span limit of " +
                             std::to_string(std::lround(span_length_)) + " um, no free sites near " +
                             describe(path[failed]));
        waypoints.insert(waypoints.begin() + leg_of[failed] + 1, spot);
      }
    }
  }
}

void Planner::choose_last_drivers() {
  double low = pin_slew_ - pin_band_ / 2, high = pin_slew_ + pin_band_ / 2;
  for (GroupPlan& plan : groups_) {
    plan.last_driver.clear();
    plan.reach.clear();
    for (int p : plan.sinks) {
      const Partition& partition = problem_.partitions[p];
      int best = -1;
      bool best_inside = false;
      double best_key = std::numeric_limits<double>::infinity();
      for (int m : pad_elements_) {
        const CatalogCell& cell = *models_[m].cell;
        StageTiming timing = stage_timing(libraries_[0], cell.master, cell.input_pin, cell.output_pin, pin_slew_, 0,
                                          {{0, 0, sink_cap_[p][0]}});
        double slew = timing.load_slew[0];
        bool inside = slew >= low && slew <= high;

        // inside the band the least input capacitance wins, outside it the
        // transition nearest the band
        double key = inside ? models_[m].input_cap[0] : std::fabs(slew - pin_slew_);
        if ((inside && !best_inside) || (inside == best_inside && key < best_key - 1e-12)) {
          best = m;
          best_inside = inside;
          best_key = key;
        }
      }
      if (best < 0) throw Error(8, "no buffer can drive clock pin of " + partition.instance);
      plan.last_driver.push_back(best);
      plan.reach.push_back(0);
    }
  }
}

std::string Planner::describe(const Point& at) const {
  char text[64];
  std::snprintf(text, sizeof text, "(%.3f %.3f)", um(at.x, problem_.dbu), um(at.y, problem_.dbu));
  return text;
}

int Planner::add_vertex(Vertex vertex, int parent, double detour) {
  vertex.parent = parent;
  vertex.detour = detour;
  if (parent >= 0) {
    const Vertex& from = vertices_[parent];
    vertex.dx = detour * link_length(from, vertex);
    vertex.dy = detour * um(std::labs(vertex.at.y - from.at.y), problem_.dbu);
  }
  int index = static_cast<int>(vertices_.size());
  vertices_.push_back(vertex);
  if (parent >= 0) vertices_[parent].children.push_back(index);
  return index;
}

int Planner::place_cell(RoutingGrid& grid, int element, const Point& near, CellRole role, int segment, Group group,
                        int upstream, double detour) {
  int model = element_model(element);
  const CatalogCell& cell = *models_[model].cell;
  RoutingGrid::Placement placement = grid.place_cell(near, cell.width, cell.height);
  if (!placement.found) throw Error(3, "no free site is left for a trunk cell near " + describe(near));

  Vertex vertex;
  vertex.kind = Vertex::Cell;
  vertex.model = model;
  vertex.trim = element_trim(element);
  vertex.origin = placement.origin;
  vertex.orient = placement.orient;
  vertex.at = {placement.origin.x + cell.width / 2, placement.origin.y + cell.height / 2};
  vertex.role = role;
  vertex.segment = segment;
  const char* role_name = role == CellRole::Buffer ? "buf" : role == CellRole::Pad ? "pad" : "reserve";
  int g = static_cast<int>(group);
  vertex.name = std::string("gcts_") + group_name(group) + "_" + role_name + "_" + std::to_string(cell_count_[g]++);
  return add_vertex(vertex, upstream, detour);
}

std::vector<int> Planner::sinks_below(int g, int node) const {
  const GroupPlan& plan = groups_[g];
  std::vector<int> found;
  std::vector<int> stack = {node};
  while (!stack.empty()) {
    const TopologyNode& here = plan.topology[stack.back()];
    stack.pop_back();
    if (here.sink >= 0) found.push_back(plan.sinks[here.sink]);
    stack.insert(stack.end(), here.children.begin(), here.children.end());
  }
  return found;
}

// pads in a row from near, each joined to the one before
int Planner::place_chain(RoutingGrid& grid, const std::vector<int>& chain, const Point& near, int segment, Group group,
                         int upstream, double detour) {
  for (size_t k = 0; k < chain.size(); ++k) {
    Point at = near;
    if (k > 0) at = follow_at(grid, upstream, models_[element_model(chain[k])].cell->width, 1);
    upstream = place_cell(grid, chain[k], at, CellRole::Pad, segment, group, upstream, k == 0 ? detour : 1.0);
  }
  return upstream;
}

// a branch's own cells run along the row away from the partition when the
// pin sits on a left edge, and to the right otherwise
int Planner::row_direction(int p) const {
  const Partition& partition = problem_.partitions[p];
  const Point& pin = partition.clock_pin.position;
  const Box& box = partition.box;
  long to_left = std::labs(pin.x - box.x0), to_right = std::labs(box.x1 - pin.x);
  long to_edge_y = std::min(std::labs(pin.y - box.y0), std::labs(box.y1 - pin.y));
  return to_left < to_right && to_left <= to_edge_y ? -1 : 1;
}

// horizontal wire from one vertex to the next, pin to pin for two cells of a chain
double Planner::link_length(const Vertex& from, const Vertex& to) const {
  double centres = um(std::labs(to.at.x - from.at.x), problem_.dbu);
  if (from.kind != Vertex::Cell || to.kind != Vertex::Cell || from.at.y != to.at.y) return centres;
  long reach = (models_[from.model].cell->width + models_[to.model].cell->width) / 2;
  if (std::labs(to.at.x - from.at.x) > reach + pitch_) return centres;
  return centres * (to.at.x > from.at.x ? 1 - pin_spread : 1 + pin_spread);
}

// a point on the way from a clock pin toward its branch's merge point; the
// branch's own cells sit there, so the last driver sees that much more wire
// and its transition at the pin rises
Point Planner::anchor(Group group, int node, long reach) const {
  const GroupPlan& plan = groups_[static_cast<int>(group)];
  const TopologyNode& leaf = plan.topology[node];
  std::vector<Point> path = {plan.topology[leaf.parent].at};
  for (const RouteLeg& leg : plan.routes[node].legs) {
    path.push_back(leg.from);
    path.push_back(leg.to);
  }
  path.push_back(leaf.at);

  // walk back from the pin along the planned route
  Point at = leaf.at;
  long left = reach;
  for (size_t k = path.size() - 1; k > 0 && left > 0; --k) {
    const Point& from = path[k];
    const Point& to = path[k - 1];
    long length = manhattan(from, to);
    if (length == 0) continue;
    if (length >= left) {
      double share = static_cast<double>(left) / length;
      at = {from.x + std::lround(share * (to.x - from.x)), from.y + std::lround(share * (to.y - from.y))};
      left = 0;
      break;
    }
    left -= length;
    at = to;
  }
  if (reach == 0 || free_grid_->cell_free(at)) return at;

  // a route that leaves over the partition gives no room, so the cells go
  // along the pin's edge toward the merge point instead
  const Partition& partition = problem_.partitions[plan.sinks[leaf.sink]];
  const Box& box = partition.box;
  const Point& pin = leaf.at;
  const Point& toward = plan.topology[leaf.parent].at;
  long clear = partition.halo + pitch_;
  long to_left = std::labs(pin.x - box.x0), to_right = std::labs(box.x1 - pin.x);
  long to_bottom = std::labs(pin.y - box.y0), to_top = std::labs(box.y1 - pin.y);
  long nearest = std::min({to_left, to_right, to_bottom, to_top});
  if (nearest == to_left || nearest == to_right) {
    long x = nearest == to_left ? box.x0 - clear : box.x1 + clear;
    return {x, pin.y + (toward.y >= pin.y ? reach : -reach)};
  }
  long y = nearest == to_bottom ? box.y0 - clear : box.y1 + clear;
  return {pin.x + (toward.x >= pin.x ? reach : -reach), y};
}

void Planner::descend(RoutingGrid& grid, const PadChoice& pads, Group group, int node, int upstream,
                      const std::string& driver, int segment, int& next_segment) {
  int g = static_cast<int>(group);
  const GroupPlan& plan = groups_[g];
  const TopologyNode& here = plan.topology[node];
  const Point& from = plan.topology[here.parent].at;

  // wire detours stretch every piece of the segment alike
  double straight = um(manhattan(from, here.at), problem_.dbu);
  double detour = straight > 0 ? std::max(1.0, plan.routes[node].length_um / straight) : 1.0;

  std::vector<int> chain;
  auto found = pads.hoisted.find({g, node});
  if (found != pads.hoisted.end()) chain = found->second;
  bool hosted = pads.hosted.count({g, node}) > 0;

  std::string current = driver;
  for (size_t k = 0; k < plan.spans[node].size(); ++k) {
    const Point& spot = plan.spans[node][k];
    double link = detour;
    if (hosted && k + 1 == plan.spans[node].size()) {
      size_t first = vertices_.size();
      upstream = place_chain(grid, chain, spot, segment, group, upstream, detour);
      for (size_t v = first; v < vertices_.size(); ++v) vertices_[v].shared = node == 1;
      link = 1.0;
    }
    // a trim in front moves the span buffer off its spot and lengthens the
    // stretch after it, so that buffer keeps its full strength
    bool after_trim = link == 1.0 && std::any_of(chain.begin(), chain.end(), [&](int e) { return is_trim(e); });
    auto smaller = span_master_.find({g, node, k});
    int model = smaller == span_master_.end() || after_trim ? span_buffer_ : smaller->second;
    Point at = spot;
    if (link == 1.0 && !chain.empty())
      at = follow_at(grid, upstream, models_[model].cell->width, 1);
    upstream = place_cell(grid, model, at, CellRole::Buffer, segment, group, upstream, link);
    current = vertices_[upstream].name;
  }
  if (hosted) chain.clear();

  if (here.sink >= 0) {
    int p = plan.sinks[here.sink];
    const Partition& partition = problem_.partitions[p];
    std::vector<int> chain;
    auto own = pads.leaf.find(p);
    if (own != pads.leaf.end()) chain = own->second;
    chain.push_back(plan.last_driver[here.sink]);
    int first = -1;
    for (size_t k = 0; k < chain.size(); ++k) {
      CellRole role = k + 1 == chain.size() ? CellRole::Buffer : CellRole::Pad;
      Point near = anchor(group, node, plan.reach[here.sink]);
      if (first >= 0)
        near = follow_at(grid, upstream, models_[element_model(chain[k])].cell->width, row_direction(p));
      upstream = place_cell(grid, chain[k], near, role, segment, group, upstream,
                            first < 0 ? detour : 1.0);
      if (first < 0) first = upstream;
    }
    Vertex sink;
    sink.kind = Vertex::Sink;
    sink.at = partition.clock_pin.position;
    sink.partition = p;
    sink.segment = segment;
    sink_vertex_[p] = add_vertex(sink, upstream, 1.0);
    node_vertex_[{g, node}] = first;
    return;
  }

  if (chain.empty()) {
    Vertex steiner;
    steiner.kind = Vertex::Steiner;
    steiner.at = here.at;
    steiner.segment = segment;
    upstream = add_vertex(steiner, upstream, detour);
    node_vertex_[{g, node}] = upstream;
  } else {
    int before = static_cast<int>(vertices_.size());
    upstream = place_chain(grid, chain, here.at, segment, group, upstream, detour);
    for (size_t v = before; v < vertices_.size(); ++v) vertices_[v].shared = node == 1;
    node_vertex_[{g, node}] = before;
    current = vertices_[upstream].name;
  }

  for (int child : here.children) {
    int id = next_segment++;
    segments_.push_back({id, segment, group, current});
    descend(grid, pads, group, child, upstream, current, id, next_segment);
  }
}

void Planner::build(const PadChoice& pads) {
  vertices_.clear();
  segments_.clear();
  reserve_close_[0] = reserve_close_[1] = -1;
  sink_vertex_.clear();
  node_vertex_.clear();
  cell_count_[0] = cell_count_[1] = 0;
  RoutingGrid grid(problem_);
  int next_segment = 0;

  for (Group group : {Group::Main, Group::Half}) {
    int g = static_cast<int>(group);
    const GroupPlan& plan = groups_[g];
    start_vertex_[g] = -1;
    if (!plan.present) {
      group_end_[g] = static_cast<int>(vertices_.size());
      continue;
    }

    Vertex start;
    start.kind = Vertex::Start;
    start.at = plan.start_at;
    int upstream = add_vertex(start, -1, 1.0);
    start_vertex_[g] = upstream;

    int segment = next_segment++;
    segments_.push_back({segment, -1, group, "root"});
    vertices_[upstream].segment = segment;

    // the removable reserve on the half-rate group, matched on the main one
    CellRole role = group == Group::Half ? CellRole::Reserve : CellRole::Pad;
    const std::vector<int>& reserve = pads.reserve[g];
    // cells gather at the group start until a trim has led the chain away
    bool led_away = false;
    auto near = [&](int element) {
      const Vertex& previous = vertices_[upstream];
      if (previous.kind != Vertex::Cell || (previous.trim <= 0 && !led_away)) return plan.start_at;
      led_away = true;
      return follow_at(grid, upstream, models_[element_model(element)].cell->width, 1);
    };
    for (size_t k = 0; k < reserve.size(); ++k) {
      bool last = k + 1 == reserve.size();
      if (last && pads.hosted.count({g, 1}) && plan.spans[1].empty() && !pads.hoisted.at({g, 1}).empty()) {
        const std::vector<int>& hoisted = pads.hoisted.at({g, 1});
        size_t first = vertices_.size();
        upstream = place_chain(grid, hoisted, near(hoisted.front()), segment, group, upstream, 1.0);
        for (size_t v = first; v < vertices_.size(); ++v) vertices_[v].shared = true;
      }
      auto swapped = start_master_.find({g, k});
      int element = swapped == start_master_.end() ? reserve[k] : swapped->second;
      upstream = place_cell(grid, element, near(element), role, segment, group, upstream, 1.0);
      if (last) reserve_close_[g] = upstream;
    }
    std::string driver = pads.reserve[g].empty() ? "root" : vertices_[upstream].name;

    descend(grid, pads, group, 1, upstream, driver, segment, next_segment);
    group_end_[g] = static_cast<int>(vertices_.size());
  }
  settle_steiner();
}

// The router joins the pins of a net by its own Steiner tree, so a merge
// point left where the topology put it overstates the wire once the pads
// have moved toward their pins. Each branch point is moved to the median of
// its neighbours, which is where a rectilinear Steiner tree puts it.
void Planner::settle_steiner() {
  for (int pass = 0; pass < 4; ++pass) {
    for (Vertex& vertex : vertices_) {
      if (vertex.kind != Vertex::Steiner || vertex.parent < 0) continue;
      std::vector<long> xs = {vertices_[vertex.parent].at.x}, ys = {vertices_[vertex.parent].at.y};
      for (int child : vertex.children) {
        xs.push_back(vertices_[child].at.x);
        ys.push_back(vertices_[child].at.y);
      }
      std::sort(xs.begin(), xs.end());
      std::sort(ys.begin(), ys.end());
      vertex.at = {xs[(xs.size() - 1) / 2], ys[(ys.size() - 1) / 2]};
    }
  }
  for (Vertex& vertex : vertices_) {
    if (vertex.parent < 0) continue;
    const Point& from = vertices_[vertex.parent].at;
    vertex.dx = vertex.detour * link_length(vertices_[vertex.parent], vertex);
    vertex.dy = vertex.detour * um(std::labs(vertex.at.y - from.y), problem_.dbu);
  }
}

void Planner::load_start_cells() {
  std::string divider, divider_master;
  for (const RootStage& stage : problem_.root_stages)
    if (stage.kind == StageKind::Divider) {
      divider = stage.instance;
      divider_master = stage.master;
    }
  for (const GroupStart& start : problem_.starts) {
    int g = static_cast<int>(start.group);
    std::string master;
    for (const RootStage& stage : problem_.root_stages)
      if (stage.instance == start.instance) master = stage.master;
    if (master.empty()) continue;
    for (size_t c = 0; c < libraries_.size(); ++c) {
      const LibCell* cell = libraries_[c].find(master);
      if (!cell) continue;
      auto output = cell->pins.find(start.pin);
      if (output == cell->pins.end()) continue;
      StartCell model;
      model.master = master;
      model.output_pin = start.pin;
      for (const TimingArc& arc : output->second.arcs)
        if (arc.timing_type == "combinational" || arc.timing_type.empty() || arc.timing_type == "rising_edge") {
          model.input_pin = arc.related_pin;
          break;
        }
      if (model.input_pin.empty()) continue;

      // the divider's clock pin stays on the main start's net
      if (start.group == Group::Main && !divider.empty() && problem_.occupied.count(divider) &&
          problem_.occupied.count(start.instance)) {
        if (const LibCell* flop = libraries_[c].find(divider_master))
          for (const auto& [name, pin] : flop->pins)
            if (pin.is_clock) {
              model.extra_cap[0] = pin.capacitance + pin_access_ff;
              model.extra_cap[1] = pin.early_capacitance + pin_access_ff;
            }
        model.extra_wire_um = um(manhattan(centre(problem_.occupied.at(divider)),
                                           centre(problem_.occupied.at(start.instance))),
                                 problem_.dbu);
      }
      if (start_cell_[g].size() < libraries_.size()) start_cell_[g].resize(libraries_.size());
      start_cell_[g][c] = model;
    }
  }

  // the divider drives the generated-clock cell; its QN rises on the clock's rising edge
  std::string gencell_master;
  for (const RootStage& stage : problem_.root_stages)
    if (stage.kind == StageKind::GenCell) gencell_master = stage.master;
  divider_arc_.assign(libraries_.size(), DividerArc{});
  if (divider_master.empty()) return;
  for (size_t c = 0; c < libraries_.size(); ++c) {
    const LibCell* flop = libraries_[c].find(divider_master);
    if (!flop) continue;
    std::string clock_pin;
    for (const auto& [name, pin] : flop->pins)
      if (pin.is_clock) clock_pin = name;
    for (const auto& [name, pin] : flop->pins)
      for (const TimingArc& arc : pin.arcs)
        if (arc.related_pin == clock_pin && arc.timing_type == "rising_edge" && !arc.cell_rise.values.empty())
          divider_arc_[c].arc = &arc;
    const LibCell* gencell = gencell_master.empty() ? nullptr : libraries_[c].find(gencell_master);
    if (gencell)
      for (const auto& [name, pin] : gencell->pins)
        if (pin.direction == "input") divider_arc_[c].load += pin.capacitance + pin_access_ff;
  }
}

double Planner::divider_shift(int corner, double slew_before, double slew_after) const {
  if (divider_arc_.size() <= static_cast<size_t>(corner) || !divider_arc_[corner].arc) return 0;
  const DividerArc& divider = divider_arc_[corner];
  return divider.arc->cell_rise.lookup(slew_after, divider.load) - divider.arc->cell_rise.lookup(slew_before, divider.load);
}

// change of the start cell's delay from its load at collection to the given
// one; the main start's change also moves the divider, so it carries into
// the half-rate group
double Planner::start_shift(Group group, int corner, Side side, double in_slew, double wire,
                            std::vector<StageLoad> loads, double* slew) const {
  int g = static_cast<int>(group);
  int s = static_cast<int>(side);
  if (start_cell_[g].size() <= static_cast<size_t>(corner) || start_cell_[g][corner].master.empty()) return 0;
  const StartCell& cell = start_cell_[g][corner];
  const WireRc& h = rc_h_[corner];
  std::vector<StageLoad> base;
  if (cell.extra_cap[s] > 0) {
    StageLoad extra{cell.extra_wire_um * h.r, cell.extra_wire_um * h.c / 2, cell.extra_cap[s]};
    base.push_back(extra);
    loads.push_back(extra);
    wire += cell.extra_wire_um * h.c;
  }
  StageTiming before = stage_timing(libraries_[corner], cell.master, cell.input_pin, cell.output_pin, in_slew,
                                    cell.extra_wire_um * h.c, base);
  StageTiming after =
      stage_timing(libraries_[corner], cell.master, cell.input_pin, cell.output_pin, in_slew, wire, loads);
  if (slew) *slew = after.out_slew - before.out_slew;
  return after.cell_delay - before.cell_delay;
}

Timing Planner::time_group(Group group, int corner, double start_slew, Side side) const {
  int g = static_cast<int>(group);
  Timing timing;
  timing.arrival.assign(vertices_.size(), 0.0);
  timing.slew.assign(vertices_.size(), 0.0);
  if (start_vertex_[g] < 0) return timing;

  const WireRc& h = rc_h_[corner];
  const WireRc& v = rc_v_[corner];
  auto load_cap = [&](const Vertex& vertex) {
    if (vertex.kind == Vertex::Cell) return this->pin_cap(vertex.model, corner, side);
    if (vertex.kind == Vertex::Sink) return sink_cap(vertex.partition, corner, side);
    return 0.0;
  };
  auto stack_r = [&](const Vertex& vertex) {
    if (vertex.kind == Vertex::Cell || vertex.kind == Vertex::Start) return cell_stack_[corner];
    if (vertex.kind == Vertex::Sink) return sink_stack_[vertex.partition][corner];
    return 0.0;
  };

  std::vector<double> below(vertices_.size(), 0.0), elmore(vertices_.size(), 0.0), path_r(vertices_.size(), 0.0);
  timing.slew[start_vertex_[g]] = start_slew;

  for (int d = start_vertex_[g]; d < group_end_[g]; ++d) {
    const Vertex& driver = vertices_[d];
    if (driver.kind != Vertex::Start && driver.kind != Vertex::Cell) continue;

    // the net: steiner points carry it on, cells and sinks end it
    std::vector<int> net;
    std::vector<int> stack(driver.children.rbegin(), driver.children.rend());
    while (!stack.empty()) {
      int u = stack.back();
      stack.pop_back();
      net.push_back(u);
      if (vertices_[u].kind == Vertex::Steiner)
        for (auto child = vertices_[u].children.rbegin(); child != vertices_[u].children.rend(); ++child)
          stack.push_back(*child);
    }
    if (net.empty()) continue;

    auto wire_r = [&](const Vertex& u) { return u.dx * h.r + u.dy * v.r; };
    auto wire_c = [&](const Vertex& u) { return u.dx * h.c + u.dy * v.c; };
    double total_wire = 0;
    for (auto it = net.rbegin(); it != net.rend(); ++it) {
      const Vertex& u = vertices_[*it];
      below[*it] = load_cap(u);
      if (u.kind == Vertex::Steiner)
        for (int child : u.children) below[*it] += wire_c(vertices_[child]) + below[child];
      total_wire += wire_c(u);
    }
    for (int u : net) {
      const Vertex& vertex = vertices_[u];
      int parent = vertex.parent;
      double upstream_elmore = parent == d ? 0.0 : elmore[parent];
      double upstream_r = parent == d ? 0.0 : path_r[parent];
      elmore[u] = upstream_elmore + wire_r(vertex) * (wire_c(vertex) / 2 + below[u]);
      path_r[u] = upstream_r + wire_r(vertex);
    }

    // admittance moments of the tree at the driver, each wire cut into pi sections
    std::vector<std::array<double, 3>> moments(vertices_.size(), {0.0, 0.0, 0.0});
    std::array<double, 3> at_driver = {0.0, 0.0, 0.0};
    for (auto it = net.rbegin(); it != net.rend(); ++it) {
      const Vertex& u = vertices_[*it];
      std::array<double, 3>& m = moments[*it];
      auto through = [&m](double r) {
        m = {m[0], m[1] + r * m[0] * m[0], m[2] + 2 * r * m[0] * m[1] + r * r * m[0] * m[0] * m[0]};
      };
      m[0] += load_cap(u);
      through(stack_r(u));
      constexpr int sections = 4;
      double r = wire_r(u) / sections, c = wire_c(u) / sections;
      for (int k = 0; k < sections; ++k) {
        m[0] += c / 2;
        through(r);
        m[0] += c / 2;
      }
      std::array<double, 3>& up = u.parent == d ? at_driver : moments[u.parent];
      for (int k = 0; k < 3; ++k) up[k] += m[k];
    }
    double driver_stack = stack_r(driver);
    at_driver = {at_driver[0], at_driver[1] + driver_stack * at_driver[0] * at_driver[0],
                 at_driver[2] + 2 * driver_stack * at_driver[0] * at_driver[1] +
                     driver_stack * driver_stack * at_driver[0] * at_driver[0] * at_driver[0]};
    PiModel pi = pi_from_moments(at_driver[0], at_driver[1], at_driver[2]);
    for (int u : net) {
      if (vertices_[u].kind == Vertex::Steiner) continue;
      double pin_stack = stack_r(vertices_[u]);
      elmore[u] += driver_stack * at_driver[0] + pin_stack * load_cap(vertices_[u]);
      path_r[u] += driver_stack + pin_stack;
    }

    std::vector<int> loads;
    std::vector<StageLoad> stage_loads;
    for (int u : net) {
      if (vertices_[u].kind == Vertex::Steiner) continue;
      loads.push_back(u);
      double cap = load_cap(vertices_[u]);
      double effective = path_r[u] > 0 ? elmore[u] / path_r[u] - cap : 0.0;
      stage_loads.push_back({path_r[u], effective, cap});
    }

    double in_slew = timing.slew[d];
    if (driver.kind == Vertex::Start) {
      double slew_change = 0;
      double shift = start_shift(group, corner, side, in_slew, total_wire, stage_loads, &slew_change);
      if (group == Group::Half && d == start_vertex_[g] && start_vertex_[0] >= 0) {
        // the main start's own load as it drives the main trunk, and the
        // divider clocked by the slower transition that load gives
        const RootArrival& main_root =
            root_arrival(Group::Main, problem_.corners[corner].name, problem_.modes[0].name, side);
        Timing main = time_group(Group::Main, corner, main_root.slew, side);
        shift += main.arrival[start_vertex_[0]] +
                 divider_shift(corner, main_root.slew, std::max(1.0, main_root.slew + main.start_slew_change));
      }
      if (group == Group::Main) {
        timing.arrival[d] = shift;
        timing.start_slew_change = slew_change;
      }
      for (int u : net) {
        timing.arrival[u] = timing.arrival[d] + (group == Group::Main ? 0 : shift) + elmore[u];
        timing.slew[u] = wire_slew(std::max(1.0, in_slew + slew_change), elmore[u]);
      }
    } else {
      const CatalogCell& cell = *models_[driver.model].cell;
      StageTiming stage = stage_timing(libraries_[corner], cell.master, cell.input_pin, cell.output_pin, in_slew,
                                       pi, stage_loads);
      for (int u : net) {
        timing.arrival[u] = timing.arrival[d] + stage.cell_delay + elmore[u];
        timing.slew[u] = wire_slew(stage.out_slew, elmore[u]);
      }
      for (size_t k = 0; k < loads.size(); ++k) {
        timing.arrival[loads[k]] = timing.arrival[d] + stage.load_delay[k];
        timing.slew[loads[k]] = stage.load_slew[k];
      }
    }
  }
  return timing;
}

Latency Planner::nominal_latency() const {
  Latency latency;
  int count = static_cast<int>(problem_.partitions.size());
  for (int slot : {slow, fast}) {
    int corner = schedule_corner(slot);
    latency.value[slot].assign(count, 0.0);
    for (Group group : {Group::Main, Group::Half}) {
      int g = static_cast<int>(group);
      if (start_vertex_[g] < 0) continue;
      for (Side side : {Side::Late, Side::Early}) {
        const RootArrival& root = root_arrival(group, problem_.corners[corner].name, problem_.modes[0].name, side);
        Timing timing = time_group(group, corner, root.slew, side);
        for (int p : groups_[g].sinks) {
          const Partition& partition = problem_.partitions[p];
          int vertex = sink_vertex_.at(p);
          double insertion = insertion_delay(libraries_[corner], partition.master, partition.clock_pin.pin,
                                             timing.slew[vertex]);
          latency.value[slot][p] +=
              (root.arrival + derate_factor(corner, side) * timing.arrival[vertex] + insertion) / 2;
        }
      }
    }
  }
  return latency;
}

std::vector<int> Planner::chain_for(double want_slow, double want_fast, bool end_on_buffer, double tolerance,
                                    bool with_trims) const {
  // the same request comes back often over the passes, so answers are kept
  // at a tenth of a picosecond
  auto key = std::make_tuple(std::lround(want_slow * 10), std::lround(want_fast * 10), end_on_buffer,
                             std::lround(tolerance * 10), with_trims);
  auto known = chains_.find(key);
  if (known != chains_.end()) return known->second;
  std::vector<int> chain;
  if (end_on_buffer) {
    want_slow -= models_[span_buffer_].chain_delay[slow];
    want_fast -= models_[span_buffer_].chain_delay[fast];
  }
  if (want_slow > 0 || want_fast > 0) {
    BalanceResult result =
        table(with_trims ? 0 : 1).query(std::max(0.0, want_slow), std::max(0.0, want_fast), tolerance);
    int cells = static_cast<int>(trim_elements_.size());
    for (int e : result.chosen)
      chain.push_back(e < cells ? trim_elements_[e] : static_cast<int>(models_.size()) + e - cells);
    chain = chain_order(chain);
  }
  if (end_on_buffer) chain.push_back(span_buffer_);
  chains_[key] = chain;
  return chain;
}

// The balance program's tables, kept for the run: pads and trims, pads
// alone, and trims alone. Chains are asked for many times over the passes.
BalanceTable& Planner::table(int kind) const {
  std::unique_ptr<BalanceTable>& kept = tables_[kind];
  if (!kept) {
    std::vector<BalanceElement> elements = balance_elements();
    int cells = static_cast<int>(trim_elements_.size());
    if (kind == 1) elements.resize(cells);
    if (kind == 2) elements.erase(elements.begin(), elements.begin() + cells);
    kept = std::make_unique<BalanceTable>(elements, problem_.option("dp_step_ps", 1.0), 8);
  }
  return *kept;
}

// trims alone, for the low-ratio part that a group's branches share
std::vector<int> Planner::trim_chain(double want_slow, double want_fast) const {
  BalanceResult result = table(2).query(std::max(0.0, want_slow), std::max(0.0, want_fast), pad_tolerance_);
  std::vector<int> chain;
  for (int e : result.chosen) chain.push_back(static_cast<int>(models_.size()) + e);
  return chain;
}

// the group whose farthest clock pin lies nearer its start, or -1 with one group
int Planner::nearer_group() const {
  if (!groups_[0].present || !groups_[1].present) return -1;
  long reach[2] = {0, 0};
  for (const GroupPlan& plan : groups_)
    for (int p : plan.sinks)
      reach[static_cast<int>(plan.group)] = std::max(
          reach[static_cast<int>(plan.group)], manhattan(plan.start_at, problem_.partitions[p].clock_pin.position));
  return reach[0] < reach[1] ? 0 : 1;
}

double Planner::least_pad_ratio() const {
  double least = std::numeric_limits<double>::infinity();
  for (int m : trim_elements_)
    least = std::min(least, models_[m].chain_delay[slow] / std::max(1e-9, models_[m].chain_delay[fast]));
  return least;
}

RiseRange Planner::rise_range() const {
  RiseRange range;
  range.slow = problem_.option("reserve_slow_ps", 70.0);
  range.fast = problem_.option("reserve_fast_ps", 40.0);
  range.ratio_low = problem_.option("reserve_ratio_low", 1.3);
  range.ratio_high = problem_.option("reserve_ratio_high", 2.1);
  if (range.slow < 0 || range.fast < 0 || range.ratio_low <= 0 || range.ratio_high < range.ratio_low)
    throw Error(8, "the reserve's rise range needs magnitudes of zero or more and ratios with low at most high");
  return range;
}

// Ways to take out each element of a reserve, its closing buffer left out.
// A trim can be shortened by whole grid pitches, its driver kept, or go
// whole with its driver.
std::vector<RemovableElement> Planner::removable_elements(const std::vector<int>& reserve) const {
  std::vector<RemovableElement> found;
  double pitch_um = um(pitch_, problem_.dbu);
  for (size_t k = 0; k + 1 < reserve.size(); ++k) {
    int element = reserve[k];
    RemovableElement removable;
    removable.name = is_trim(element) ? "trim_" + std::to_string(k) : models_[element].cell->master;
    if (is_trim(element)) {
      double length = wire_trims_[element - models_.size()].length_um;
      for (long step = 0; step * pitch_um < length - 1e-9; ++step)
        removable.removals.push_back({trim_delay(length, slow) - trim_delay(step * pitch_um, slow),
                                      trim_delay(length, fast) - trim_delay(step * pitch_um, fast)});
    }
    removable.removals.push_back({element_delay(element, slow), element_delay(element, fast)});
    found.push_back(removable);
  }
  return found;
}

// The reserve is the cheapest chain of k trims of one length and n of the
// delay cell of the highest ratio, closed by a span buffer, that absorbs the
// whole rise range. The main start carries a copy, so it costs twice its
// capacitance.
std::vector<int> Planner::size_reserve() {
  RiseRange range = rise_range();
  if (range.slow <= 0 && range.fast <= 0) return {};

  // A problem of the first release states no ratios and gets its one-stage
  // reserve of cells, balanced for the magnitude and not checked.
  if (!ranged_reserve()) return chain_for(range.slow, range.fast, true, 0, false);
  double band = problem_.option("balance_band_ps", 0.04 * problem_.modes.front().period / 7);

  int steep = -1;
  auto ratio_of = [&](int m) { return models_[m].chain_delay[slow] / std::max(1e-9, models_[m].chain_delay[fast]); };
  for (int m : trim_elements_) {
    if (models_[m].cell->kind != CellKind::Delay) continue;
    if (steep < 0 || ratio_of(m) > ratio_of(steep) + 1e-9 ||
        (ratio_of(m) > ratio_of(steep) - 1e-9 && element_cap(m) < element_cap(steep)))
      steep = m;
  }
  if (steep < 0) steep = trim_elements_.front();

  // trims that the rows at both group starts have room for, since the main
  // start carries a copy and a copy cut short leaves wire delay that pads
  // can't make up
  double room = row_room_um(groups_[1].start_at);
  if (groups_[0].present) room = std::min(room, row_room_um(groups_[0].start_at));
  room -= 2 * um(pitch_, problem_.dbu);
  std::vector<int> lengths = {-1};
  for (size_t t = 0; t < wire_trims_.size(); ++t)
    if (wire_trims_[t].length_um <= room) lengths.push_back(static_cast<int>(models_.size() + t));

  struct Candidate {
    std::vector<int> chain;
    double capacitance = 0;
  };
  std::vector<Candidate> candidates;
  for (int trim : lengths)
    for (int trims = trim < 0 ? 0 : 2; trims <= (trim < 0 ? 0 : 4); trims += 2)
      for (int cells = trims > 0 ? 2 : 1; cells <= 5; ++cells) {
        Candidate candidate;
        candidate.chain.assign(1, steep);
        candidate.chain.insert(candidate.chain.end(), trims, trim);
        candidate.chain.insert(candidate.chain.end(), cells - 1, steep);
        candidate.chain.push_back(span_buffer_);
        for (int element : candidate.chain) candidate.capacitance += 2 * element_cap(element);
        candidates.push_back(candidate);
      }
  std::stable_sort(candidates.begin(), candidates.end(),
                   [](const Candidate& a, const Candidate& b) { return a.capacitance < b.capacitance - 1e-9; });

  std::vector<BalanceElement> additions = balance_elements();
  ReserveCheck closest;
  const Candidate* closest_candidate = nullptr;
  for (const Candidate& candidate : candidates) {
    ReserveCheck check = check_reserve(removable_elements(candidate.chain), additions, range, band);
    if (check.met) return candidate.chain;
    if (!closest_candidate || std::max(check.shortfall[0], check.shortfall[1]) <
                                  std::max(closest.shortfall[0], closest.shortfall[1]) - 1e-9) {
      closest = check;
      closest_candidate = &candidate;
    }
  }

  std::string tried;
  for (int element : closest_candidate->chain)
    tried += std::string(tried.empty() ? "" : " ") +
             (is_trim(element) ? "trim_" + std::to_string(std::lround(wire_trims_[element - models_.size()].length_um))
                               : models_[element].cell->master);
  char text[400];
  std::snprintf(text, sizeof text,
                "the reserve can't absorb every rise up to %.1f ps slow and %.1f ps fast at ratios %.2f to %.2f: "
                "short by %.2f ps at corner %s and %.2f ps at corner %s, worst at a rise of (%.2f, %.2f) ps, "
                "with the closest reserve tried: ",
                range.slow, range.fast, range.ratio_low, range.ratio_high, closest.shortfall[0],
                problem_.corners[schedule_corner(slow)].name.c_str(), closest.shortfall[1],
                problem_.corners[schedule_corner(fast)].name.c_str(), closest.worst_rise[0], closest.worst_rise[1]);
  throw Error(10, text + tried);
}

// pad cells first and then the trims, so that the cells keep their order
// among equal chains
std::vector<BalanceElement> Planner::balance_elements() const {
  std::vector<BalanceElement> elements;
  for (int m : trim_elements_)
    elements.push_back({models_[m].cell->master, models_[m].chain_delay[slow], models_[m].chain_delay[fast],
                        models_[m].input_cap[0], models_[m].area});
  for (const WireTrim& trim : wire_trims_)
    elements.push_back({"trim_" + std::to_string(std::lround(trim.length_um)), trim.delay[slow], trim.delay[fast],
                        trim.capacitance, models_[span_buffer_].area});
  return elements;
}

// Delay that every branch below a merge point needs, less the floor each
// branch keeps for its own fit, is hoisted to the highest such merge point
// where that saves capacitance; each branch then gets pads for what is left.
PadChoice Planner::choose_pads(const PadChoice& base, const std::vector<std::array<double, 2>>& wants) const {
  PadChoice pads;
  pads.reserve[0] = base.reserve[0];
  pads.reserve[1] = base.reserve[1];

  auto capacitance = [&](const std::vector<int>& chain) {
    double total = 0;
    for (int element : chain) total += element_cap(element);
    return total;
  };
  auto delay_of = [&](const std::vector<int>& chain, int slot) {
    double total = 0;
    for (int element : chain) total += element_delay(element, slot);
    return total;
  };
  double cells_low = least_pad_ratio();
  auto low_ratio = [&](const std::array<double, 2>& want) {
    return want[fast] > 0 && want[slow] < (cells_low - 0.01) * want[fast];
  };

  std::map<int, std::array<double, 2>> rest;
  for (const GroupPlan& plan : groups_)
    for (int p : plan.sinks) rest[p] = wants[p];

  // A branch whose want lies below every pad's ratio may take trims in its
  // own pads; the others keep to cells, which cost less for the same error.
  auto own = [&](int p, const std::array<double, 2>& want) {
    return chain_for(std::max(0.0, want[slow]), std::max(0.0, want[fast]), false, pad_tolerance_,
                     pads.trimmed.count(p) > 0);
  };

  // Only the group that reaches its partitions over less wire lacks wire
  // delay that pads can't give; the other's low-ratio wants come from the
  // partitions' own trees and are left to cells.
  int nearer = nearer_group();

  for (const GroupPlan& plan : groups_) {
    if (!plan.present) continue;
    int g = static_cast<int>(plan.group);
    std::vector<int> group_sinks = sinks_below(g, 1);
    if (g != nearer) group_sinks.clear();
    if (problem_.option("own_trims", 1.0) > 0)
      for (int p : group_sinks)
        if (low_ratio(rest[p])) pads.trimmed.insert(p);

    // Trims that every branch of the group would hold are laid once on the
    // group's start before it splits. Pads at the start can't stand in for
    // them, since any raise at the pads' ratio leaves the trim a want needs
    // unchanged.
    std::vector<int> shared;
    if (group_sinks.size() > 1 && plan.topology[1].sink < 0) {
      double common[2] = {std::numeric_limits<double>::infinity(), std::numeric_limits<double>::infinity()};
      for (int p : group_sinks) {
        std::vector<int> chain = chain_for(std::max(0.0, rest[p][slow]), std::max(0.0, rest[p][fast]), false,
                                           pad_tolerance_, true);
        std::vector<int> trims;
        for (int element : chain)
          if (is_trim(element)) trims.push_back(element);
        for (int slot : {slow, fast})
          common[slot] = std::min({common[slot], delay_of(trims, slot), rest[p][slot] - floor_[slot]});
      }
      double aim[2] = {common[slow], common[fast]};
      for (int attempt = 0; attempt < 4 && aim[slow] > 0 && aim[fast] > 0; ++attempt) {
        std::vector<int> chain = trim_chain(aim[slow], aim[fast]);
        bool fits = !chain.empty();
        for (int slot : {slow, fast})
          if (delay_of(chain, slot) > common[slot] + pad_tolerance_) {
            aim[slot] -= delay_of(chain, slot) - common[slot];
            fits = false;
          }
        if (fits) {
          shared = chain;
          break;
        }
      }
      bool hosted = !plan.spans[1].empty() || !pads.reserve[g].empty();
      if (!shared.empty() && !hosted) shared.push_back(span_buffer_);
      for (int p : group_sinks)
        for (int slot : {slow, fast}) rest[p][slot] -= delay_of(shared, slot);
    }

    auto hoist = [&](auto& self, int node) -> void {
      const TopologyNode& here = plan.topology[node];
      if (here.sink >= 0) return;
      std::vector<int> below = sinks_below(g, node);
      double common[2] = {std::numeric_limits<double>::infinity(), std::numeric_limits<double>::infinity()};
      for (int p : below)
        for (int slot : {slow, fast}) common[slot] = std::min(common[slot], rest[p][slot] - floor_[slot]);

      // A segment that already has a buffer ahead of the merge point, a span
      // buffer on its route or the reserve's last cell above the first merge,
      // takes the shared pads in front of that buffer. Elsewhere the chain
      // drives every branch below, so it ends on a buffer as strong as the
      // span buffer.
      bool hosted = !plan.spans[node].empty() || (node == 1 && !pads.reserve[g].empty());
      if (below.size() > 1 && common[slow] > 0 && common[fast] > 0) {
        // a chain that overshoots the common delay at either corner is aimed
        // lower by the overshoot, so that every branch keeps its floor
        std::vector<int> chain;
        double aim[2] = {common[slow], common[fast]}, delay[2] = {0, 0};
        bool fits = false;
        for (int attempt = 0; attempt < 4 && !fits && aim[slow] > 0 && aim[fast] > 0; ++attempt) {
          chain = chain_for(aim[slow], aim[fast], !hosted, pad_tolerance_);
          delay[slow] = delay[fast] = 0;
          for (int element : chain)
            for (int slot : {slow, fast}) delay[slot] += element_delay(element, slot);
          fits = true;
          for (int slot : {slow, fast})
            if (delay[slot] > common[slot] + pad_tolerance_) {
              aim[slot] -= delay[slot] - common[slot];
              fits = false;
            }
        }
        double before = 0, after = capacitance(chain);
        for (int p : below) {
          before += capacitance(own(p, rest[p]));
          after += capacitance(own(p, {rest[p][slow] - delay[slow], rest[p][fast] - delay[fast]}));
        }
        if (fits && after < before - 1e-9) {
          pads.hoisted[{g, node}] = chain;
          if (hosted) pads.hosted.insert({g, node});
          for (int p : below)
            for (int slot : {slow, fast}) rest[p][slot] -= delay[slot];
        }
      }
      for (int child : here.children) self(self, child);
    };
    hoist(hoist, 1);

    // the shared trims head the chain at the first merge point
    if (!shared.empty()) {
      std::vector<int>& chain = pads.hoisted[{g, 1}];
      bool hosted = !plan.spans[1].empty() || !pads.reserve[g].empty();
      chain.insert(chain.begin(), shared.begin(), shared.end());
      chain = chain_order(chain);
      if (hosted) pads.hosted.insert({g, 1});
    }
  }

  for (const auto& [p, want] : rest) pads.leaf[p] = own(p, want);
  return pads;
}

// latency of one partition with the given pads in front of its last
// driver, from the arrival and transition at the first of them
Planner::Reached Planner::leaf_prefix(int p, const std::vector<int>& chain, int slot, double arrival, double slew,
                                      Side side) const {
  int corner = schedule_corner(slot);
  const WireRc& h = rc_h_[corner];
  double spread = 1 - pin_spread * row_direction(p);
  Reached reached{arrival, slew, 0};
  for (size_t k = 0; k + 1 < chain.size(); ++k) {
    const CatalogCell& cell = *models_[element_model(chain[k])].cell;
    int next = element_model(chain[k + 1]);
    long trim = element_trim(chain[k]);
    long gap = (cell.width + models_[next].cell->width) / 2 + trim;
    double length = (trim > 0 ? 1.0 : spread) * um(gap, problem_.dbu);
    double wire_r = length * h.r, wire_c = length * h.c;
    StageTiming timing = stage_timing(libraries_[corner], cell.master, cell.input_pin, cell.output_pin, reached.slew,
                                      wire_c, {{wire_r, wire_c / 2, pin_cap(next, corner, side)}});
    reached.arrival += timing.load_delay[0];
    reached.slew = timing.load_slew[0];
    reached.offset += gap;
  }
  return reached;
}

double Planner::leaf_finish(int p, const std::vector<int>& chain, const Reached& prefix, int last, int slot,
                            const Point& first_at, Side side, double* pin_slew) const {
  int corner = schedule_corner(slot);
  const Partition& partition = problem_.partitions[p];
  const WireRc& h = rc_h_[corner];
  const WireRc& v = rc_v_[corner];
  double arrival = prefix.arrival, slew = prefix.slew;
  int direction = row_direction(p);
  Point at = {first_at.x + direction * prefix.offset, first_at.y};

  // the last pad drives the last driver, which drives the pin
  std::vector<int> tail;
  if (!chain.empty()) tail.push_back(chain.back());
  tail.push_back(last);
  for (size_t k = 0; k < tail.size(); ++k) {
    const CatalogCell& cell = *models_[element_model(tail[k])].cell;
    double dx = 0, dy = 0, cap = 0;
    if (k + 1 < tail.size()) {
      long trim = element_trim(tail[k]);
      long gap = (cell.width + models_[tail[k + 1]].cell->width) / 2 + trim;
      dx = (trim > 0 ? 1.0 : 1 - pin_spread * direction) * um(gap, problem_.dbu);
      cap = pin_cap(tail[k + 1], corner, side);
      at.x += direction * gap;
    } else {
      dx = um(std::labs(partition.clock_pin.position.x - at.x), problem_.dbu);
      dy = um(std::labs(partition.clock_pin.position.y - at.y), problem_.dbu);
      cap = sink_cap(p, corner, side);
    }
    double wire_r = dx * h.r + dy * v.r, wire_c = dx * h.c + dy * v.c;
    double stacks = k + 1 < tail.size() ? 0.0 : cell_stack_[corner] + sink_stack_[p][corner];
    StageTiming timing = stage_timing(libraries_[corner], cell.master, cell.input_pin, cell.output_pin, slew, wire_c,
                                      {{wire_r + stacks, wire_r > 0 ? wire_c / 2 : 0, cap}});
    arrival += timing.load_delay[0];
    slew = timing.load_slew[0];
  }
  if (pin_slew) *pin_slew = slew;
  const RootArrival& root =
      root_arrival(partition.group, problem_.corners[corner].name, problem_.modes[0].name, side);
  return root.arrival + derate_factor(corner, side) * arrival +
         insertion_delay(libraries_[corner], partition.master, partition.clock_pin.pin, slew);
}

// latency averaged over the two derate sides, as the schedule sees it
double Planner::leaf_latency(int p, const std::vector<int>& chain, int last, int slot, const Entry& entry,
                             const Point& first_at) const {
  double sum = 0;
  for (Side side : {Side::Late, Side::Early}) {
    int s = static_cast<int>(side);
    sum += leaf_finish(p, chain, leaf_prefix(p, chain, slot, entry.arrival[s], entry.slew[s], side), last, slot,
                       first_at, side, nullptr);
  }
  return sum / 2;
}

// spread of latency less the scheduled offset; unfixable instances count
// too, so that calling one unfixable never looks like a gain
double Planner::spread(const Latency& latency, const ScheduleResult& schedule,
                       const std::vector<std::array<double, 2>>& feedback, double target[2]) const {
  double widest = 0;
  for (int slot : {slow, fast}) {
    double low = std::numeric_limits<double>::infinity(), high = -low;
    for (size_t p = 0; p < problem_.partitions.size(); ++p) {
      double aligned = latency.value[slot][p] + feedback[p][slot] - schedule.offset[slot][p];
      low = std::min(low, aligned);
      high = std::max(high, aligned);
    }
    widest = std::max(widest, high - low);
    target[slot] = (low + high) / 2;
  }
  return widest;
}

double Planner::input_slew_limit(const std::string& master, const std::string& pin, int corner) const {
  const std::vector<Library>& libraries = libraries_[corner].libraries();
  for (auto library = libraries.rbegin(); library != libraries.rend(); ++library) {
    auto cell = library->cells.find(master);
    if (cell == library->cells.end()) continue;
    auto found = cell->second.pins.find(pin);
    if (found != cell->second.pins.end() && found->second.max_transition > 0) return found->second.max_transition;
    return library->default_max_transition > 0 ? library->default_max_transition
                                               : std::numeric_limits<double>::infinity();
  }
  return std::numeric_limits<double>::infinity();
}

std::string Planner::vertex_name(int vertex) const {
  const Vertex& here = vertices_[vertex];
  if (here.kind == Vertex::Cell) return here.name + "/" + models_[here.model].cell->input_pin;
  if (here.kind == Vertex::Sink) {
    const Partition& partition = problem_.partitions[here.partition];
    return partition.instance + "/" + partition.clock_pin.pin;
  }
  return describe(here.at);
}

// every trunk input against max_pin_slew_ps at the slow corner and its
// Liberty limit at every corner, every driver against its max_capacitance,
// and with_band each partition pin against the band at the slow corner
std::vector<Planner::Overrun> Planner::transition_overruns(bool with_band, double headroom) const {
  std::vector<Overrun> found;
  std::set<int> seen;
  double max_slew = headroom * problem_.option("max_pin_slew_ps", 80.0);
  double low = pin_slew_ - pin_band_ / 2, high = pin_slew_ + pin_band_ / 2;
  auto text = [](double value) {
    char buffer[32];
    std::snprintf(buffer, sizeof buffer, "%.1f", value);
    return std::string(buffer);
  };
  for (int c = 0; c < corner_count(); ++c)
    for (const Mode& mode : problem_.modes)
      for (const GroupPlan& plan : groups_) {
        if (!plan.present) continue;
        int g = static_cast<int>(plan.group);
        const RootArrival& root = root_arrival(plan.group, problem_.corners[c].name, mode.name, Side::Late);
        Timing timing = time_group(plan.group, c, root.slew, Side::Late);
        for (int v = start_vertex_[g]; v < group_end_[g]; ++v) {
          const Vertex& vertex = vertices_[v];
          if (seen.count(v) || (vertex.kind != Vertex::Cell && vertex.kind != Vertex::Sink)) continue;
          double slew = timing.slew[v];
          double limit = vertex.kind == Vertex::Cell
                             ? input_slew_limit(models_[vertex.model].cell->master, models_[vertex.model].cell->input_pin, c)
                             : input_slew_limit(problem_.partitions[vertex.partition].master,
                                                problem_.partitions[vertex.partition].clock_pin.pin, c);
          std::string where = vertex_name(v) + " at corner " + problem_.corners[c].name;
          if (c == 0 && slew > max_slew) {
            found.push_back({v, "transition " + text(slew) + " ps at " + where + " exceeds max_pin_slew_ps " + text(max_slew)});
          } else if (slew > limit) {
            found.push_back({v, "transition " + text(slew) + " ps at " + where + " exceeds the Liberty limit " + text(limit)});
          } else if (with_band && c == 0 && vertex.kind == Vertex::Sink && (slew < low - 0.5 || slew > high + 0.5)) {
            found.push_back({v, "transition " + text(slew) + " ps at " + where + " is outside the band " + text(low) +
                                    " to " + text(high)});
          } else {
            continue;
          }
          seen.insert(v);
        }
      }

  // drivers against their output pin's max_capacitance
  for (int d = 0; d < static_cast<int>(vertices_.size()); ++d) {
    const Vertex& driver = vertices_[d];
    if (driver.kind != Vertex::Cell) continue;
    const CatalogCell& cell = *models_[driver.model].cell;
    for (int c = 0; c < corner_count(); ++c) {
      const LibCell* lib = libraries_[c].find(cell.master);
      auto output = lib->pins.find(cell.output_pin);
      if (output == lib->pins.end() || output->second.max_capacitance <= 0) continue;
      double load = 0;
      std::vector<int> stack(driver.children.begin(), driver.children.end());
      while (!stack.empty()) {
        const Vertex& u = vertices_[stack.back()];
        stack.pop_back();
        load += u.dx * rc_h_[c].c + u.dy * rc_v_[c].c;
        if (u.kind == Vertex::Cell) load += pin_cap(u.model, c, Side::Late);
        if (u.kind == Vertex::Sink) load += sink_cap(u.partition, c, Side::Late);
        if (u.kind == Vertex::Steiner) stack.insert(stack.end(), u.children.begin(), u.children.end());
      }
      if (load > output->second.max_capacitance)
        found.push_back({d, "load " + text(load) + " fF on " + driver.name + " at corner " + problem_.corners[c].name +
                                " exceeds max_capacitance " + text(output->second.max_capacitance)});
    }
  }
  return found;
}

// A net that fans out over a long tree can leave a far load with too slow a
// transition although every stretch keeps the span limit, because each
// stretch is timed alone. Such a net gets a span buffer at the first branch
// point on the way to the slow pin that has none yet, and is timed again.
// The router joins a wide net by a longer tree than the plan's, and its far
// loads then see up to a third more transition, so a quarter of the limit is
// kept free here.
void Planner::split_slow_nets(const PadChoice& pads) {
  std::set<std::pair<int, int>> done;
  for (int attempt = 0; attempt < 32; ++attempt) {
    build(pads);
    std::set<std::pair<int, int>> splits;
    for (const Overrun& overrun : transition_overruns(false, 0.75)) {
      if (overrun.reason.find("transition") != 0) continue;
      std::vector<int> path;
      for (int u = vertices_[overrun.vertex].parent; u >= 0 && vertices_[u].kind == Vertex::Steiner; u = vertices_[u].parent)
        path.push_back(u);
      for (auto u = path.rbegin(); u != path.rend(); ++u) {
        std::pair<int, int> key{-1, -1};
        for (const auto& [node, vertex] : node_vertex_)
          if (vertex == *u) key = node;
        if (key.first < 0 || done.count(key)) continue;
        splits.insert(key);
        break;
      }
    }
    if (splits.empty()) return;
    done.insert(splits.begin(), splits.end());
    for (const auto& [g, node] : splits) {
      GroupPlan& plan = groups_[g];
      Point spot = snap_to_free(*free_grid_, plan.topology[node].at, pitch_);
      plan.spans[node].push_back(spot);
    }
  }
}

// Every span and split buffer starts as the strongest buffer, which many of
// them do not need once the pads are in place: one that ends up driving a
// short net into a chain pays the most input capacitance of the catalog for
// nothing. Each is tried with the buffers of less input capacitance, least
// first, and takes the first that adds no transition or load overrun at the
// split rule's headroom. The smaller buffers are those of the strongest
// buffer's own flavor, since another flavor would move the delay of every
// branch below at its own ratio after the wants were taken.
void Planner::downsize_spans(const PadChoice& pads) {
  std::vector<int> buffers;
  std::string flavor = cell_flavor(models_[span_buffer_].cell->master);
  for (int m : pad_elements_)
    if (models_[m].cell->kind == CellKind::Buffer && cell_flavor(models_[m].cell->master) == flavor &&
        models_[m].input_cap[0] < models_[span_buffer_].input_cap[0] - 1e-12)
      buffers.push_back(m);
  std::sort(buffers.begin(), buffers.end(),
            [&](int a, int b) { return models_[a].input_cap[0] < models_[b].input_cap[0]; });
  if (buffers.empty()) return;

  build(pads);
  size_t allowed = transition_overruns(false, 0.75).size();
  for (int g = 0; g < 2; ++g)
    for (size_t node = 0; node < groups_[g].spans.size(); ++node)
      for (size_t k = 0; k < groups_[g].spans[node].size(); ++k) {
        std::tuple<int, int, size_t> key{g, static_cast<int>(node), k};
        for (int model : buffers) {
          span_master_[key] = model;
          build(pads);
          if (transition_overruns(false, 0.75).size() <= allowed) break;
          span_master_.erase(key);
        }
      }
}

Plan Planner::run() {
  validate();
  pin_slew_ = problem_.option("pin_slew_ps", 40.0);
  pin_band_ = problem_.option("pin_slew_band_ps", 20.0);
  // a quarter of the balance band, so that pads made of large buffers give
  // way to smaller cells of nearly the same delay
  pad_tolerance_ = problem_.option("balance_band_ps", 0.04 * problem_.modes.front().period / 7) / 4;
  pitch_ = std::max(1L, std::lround(problem_.option("grid_pitch", 2.0) * problem_.dbu));
  load_catalog();
  load_start_cells();
  plan_groups();
  choose_last_drivers();

  int count = static_cast<int>(problem_.partitions.size());
  std::map<std::string, int> index;
  for (int p = 0; p < count; ++p) index[problem_.partitions[p].instance] = p;

  // the reserve, and the same delay on the main group's start
  PadChoice base;
  if (groups_[1].present) {
    base.reserve[1] = size_reserve();
    if (groups_[0].present) base.reserve[0] = base.reserve[1];
  }

  // latency before pads, with the measured error of the last round. The
  // predictions stay those of the model alone, so the error measured
  // against them is each time the whole correction of the branch.
  split_slow_nets(base);
  build(base);
  Latency bare = nominal_latency();
  // feedback records carry each branch's whole correction so far, per mode;
  // the caller decides which errors are worth adding to it
  std::vector<std::array<double, 2>> feedback(count, {0.0, 0.0});
  for (int slot : {slow, fast}) {
    const std::string& corner = problem_.corners[schedule_corner(slot)].name;
    for (int p = 0; p < count; ++p) {
      double sum = 0;
      int seen = 0;
      for (const Feedback& record : problem_.feedback)
        if (record.instance == problem_.partitions[p].instance && record.corner == corner) {
          sum += record.offset;
          ++seen;
        }
      if (seen > 0) feedback[p][slot] = sum / seen;
    }
  }
  for (const Feedback& record : problem_.feedback)
    if (!index.count(record.instance)) throw Error(8, "feedback names unknown instance " + record.instance);
  bool has_feedback = !problem_.feedback.empty();

  // the part of the corrections that every branch shares moves the target
  // alone, so only what differs between branches is refitted with pads
  std::vector<std::array<double, 2>> differential = feedback;
  for (int slot : {slow, fast}) {
    double common = 0;
    for (int p = 0; p < count; ++p) common += feedback[p][slot] / count;
    for (int p = 0; p < count; ++p) differential[p][slot] -= common;
  }
  if (hold_) differential = feedback;

  // schedule
  double cone_min = std::numeric_limits<double>::infinity(), cone_max = 0;
  for (const BalanceElement& element : balance_elements()) {
    double ratio = element.slow / std::max(1e-9, element.fast);
    cone_min = std::min(cone_min, ratio);
    cone_max = std::max(cone_max, ratio);
  }
  ScheduleInput input;
  // a seventh of the skew bar, 4% of the first mode's main period
  input.offset_window = problem_.option("offset_window_ps", 0.04 * problem_.modes.front().period / 7);
  input.hold_margin = problem_.option("hold_margin_ps", 5.0);
  input.derate_charge = problem_.option("derate_charge", 0.10);
  input.target_rise = problem_.option("target_rise", 100.0);
  std::vector<std::array<double, 2>> base_latency(count);
  for (int p = 0; p < count; ++p) {
    ScheduleInstance instance;
    instance.name = problem_.partitions[p].instance;
    for (int slot : {slow, fast}) {
      base_latency[p][slot] = bare.value[slot][p];
      instance.latency[slot] = base_latency[p][slot];
    }
    instance.cone_min = cone_min;
    instance.cone_max = cone_max;
    input.instances.push_back(instance);
  }

  // slacks come with ideal clocks at the pins; the schedule works on
  // latency, so the difference in modeled insertion delay moves them
  {
    Timing timing[2][2];
    std::vector<std::array<double, 2>> trunk(count), inserted(count);
    for (int slot : {slow, fast}) {
      int corner = schedule_corner(slot);
      for (Group group : {Group::Main, Group::Half}) {
        int g = static_cast<int>(group);
        if (start_vertex_[g] < 0) continue;
        const RootArrival& root =
            root_arrival(group, problem_.corners[corner].name, problem_.modes[0].name, Side::Late);
        timing[slot][g] = time_group(group, corner, root.slew);
        for (int p : groups_[g].sinks) {
          int vertex = sink_vertex_.at(p);
          const Partition& partition = problem_.partitions[p];
          trunk[p][slot] = timing[slot][g].arrival[vertex];
          inserted[p][slot] = insertion_delay(libraries_[corner], partition.master, partition.clock_pin.pin,
                                              timing[slot][g].slew[vertex]);
        }
      }
    }

    for (const CrossPath& path : problem_.paths) {
      if (hold_) break;  // a held plan keeps its offsets
      auto from = index.find(path.from), to = index.find(path.to);
      if (from == index.end() || to == index.end())
        throw Error(8, "path names unknown instance " + (from == index.end() ? path.from : path.to));
      int slot = -1;
      for (int s : {slow, fast})
        if (problem_.corners[schedule_corner(s)].name == path.corner) slot = s;
      if (slot < 0) continue;
      int i = from->second, j = to->second;

      // trunk delay the two ends do not share, at the slow corner
      double unshared = 0;
      const Partition& a = problem_.partitions[i];
      const Partition& b = problem_.partitions[j];
      if (a.group != b.group) {
        double main_start = root_nominal(Group::Main, schedule_corner(slow), 0);
        double ai = root_nominal(a.group, schedule_corner(slow), 0) + trunk[i][slow] - main_start;
        double aj = root_nominal(b.group, schedule_corner(slow), 0) + trunk[j][slow] - main_start;
        unshared = (ai + aj) / 2;
      } else {
        const GroupPlan& plan = groups_[static_cast<int>(a.group)];
        auto node_of = [&](int p) {
          for (size_t v = 0; v < plan.topology.size(); ++v)
            if (plan.topology[v].sink >= 0 && plan.sinks[plan.topology[v].sink] == p) return static_cast<int>(v);
          return 0;
        };
        std::set<int> above;
        for (int v = node_of(i); v >= 0; v = plan.topology[v].parent) above.insert(v);
        int common = node_of(j);
        while (common > 0 && !above.count(common)) common = plan.topology[common].parent;
        double shared = 0;
        if (common > 0) {
          int vertex = node_vertex_.at({static_cast<int>(a.group), common});
          shared = timing[slow][static_cast<int>(a.group)].arrival[vertex];
        }
        unshared = (trunk[i][slow] - shared + trunk[j][slow] - shared) / 2;
      }

      double shift = inserted[i][slot] - inserted[j][slot];
      input.paths.push_back({i, j, slot, path.setup_slack + shift, path.hold_slack - shift, std::max(0.0, unshared)});
    }
  }


  ScheduleResult schedule = hold_ ? held_schedule(bare) : solve_schedule(input);
  if (!schedule.feasible) throw Error(8, "the schedule program has no solution");

  std::vector<std::array<double, 2>> wants = wants_of(schedule);
  PadChoice pads = choose_pads(base, wants);
  downsize_spans(pads);
  if (!hold_) choose_stretch_flavors(base, input, schedule, wants, pads, base_latency);
  build(pads);
  double best_target[2] = {0, 0};
  std::vector<std::array<double, 2>> no_feedback(count, {0.0, 0.0});
  spread(nominal_latency(), schedule, no_feedback, best_target);
  if (hold_) held_target(best_target);

  // each branch's own pads and last driver are then chosen by their timing
  // in place, from the arrival at the first pad, against the kept target.
  // The passes settle the coupling between branches that share a net.
  for (int pass = 0; pass < 8 + (has_feedback ? 4 : 0); ++pass) {
    // Feedback rounds keep the first round's plan and refit only the pads of
    // each branch to its measured correction, so one round's error carries
    // over to the next instead of being replaced by a new plan's.
    bool refit = pass >= 8;
    const std::vector<std::array<double, 2>>& correction = refit ? differential : no_feedback;
    build(pads);
    std::map<int, std::array<Entry, 2>> entry;
    std::map<int, Point> first_at;
    for (int slot : {slow, fast}) {
      int corner = schedule_corner(slot);
      for (const GroupPlan& plan : groups_) {
        if (!plan.present) continue;
        int g = static_cast<int>(plan.group);
        for (Side side : {Side::Late, Side::Early}) {
          int s = static_cast<int>(side);
          const RootArrival& root =
              root_arrival(plan.group, problem_.corners[corner].name, problem_.modes[0].name, side);
          Timing timing = time_group(plan.group, corner, root.slew, side);
          for (size_t v = 0; v < plan.topology.size(); ++v) {
            if (plan.topology[v].sink < 0) continue;
            int first = node_vertex_.at({g, static_cast<int>(v)});
            Entry& here = entry[plan.sinks[plan.topology[v].sink]][slot];
            here.arrival[s] = timing.arrival[first];
            here.slew[s] = timing.slew[first];
            first_at[plan.sinks[plan.topology[v].sink]] = vertices_[first].at;
          }
        }
      }
    }

    // how much slower than wanted each branch is with no pads of its own
    std::map<int, std::array<double, 2>> excess;
    for (const auto& [p, chain] : pads.leaf) {
      const GroupPlan& plan = groups_[static_cast<int>(problem_.partitions[p].group)];
      int sink = static_cast<int>(std::find(plan.sinks.begin(), plan.sinks.end(), p) - plan.sinks.begin());
      for (int slot : {slow, fast}) {
        double bare = leaf_latency(p, {}, plan.last_driver[sink], slot, entry[p][slot], first_at[p]);
        excess[p][slot] = bare - (best_target[slot] + schedule.offset[slot][p] - correction[p][slot]);
      }
    }

    // A hoisted chain that leaves a branch below it less than the floor of
    // its own, because the chain is slower in place than its cells' sum,
    // gives up the difference. The deepest chains go first so that a chain
    // above sees what those below have given up. Later passes and feedback
    // rounds leave the hoisted chains alone.
    if (pass < 6) {
      std::vector<std::tuple<int, int, int>> order;
      for (const auto& [key, chain] : pads.hoisted) {
        int depth = 0;
        for (int v = key.second; v > 0; v = groups_[key.first].topology[v].parent) ++depth;
        order.emplace_back(-depth, key.first, key.second);
      }
      std::sort(order.begin(), order.end());
      for (const auto& [depth, g, node] : order) {
        std::vector<int> below = sinks_below(g, node);
        double over[2] = {0, 0}, delay[2] = {0, 0};
        for (int slot : {slow, fast})
          for (int p : below) over[slot] = std::max(over[slot], excess[p][slot] + floor_[slot]);
        if (std::max(over[slow], over[fast]) <= pad_tolerance_) continue;
        std::vector<int>& chain = pads.hoisted[{g, node}];
        for (int element : chain)
          for (int slot : {slow, fast}) delay[slot] += element_delay(element, slot);
        bool hosted = pads.hosted.count({g, node}) > 0;
        std::vector<int> shorter = chain_for(std::max(0.0, delay[slow] - over[slow]),
                                             std::max(0.0, delay[fast] - over[fast]), !hosted, pad_tolerance_);
        for (int element : shorter)
          for (int slot : {slow, fast}) delay[slot] -= element_delay(element, slot);
        for (int p : below)
          for (int slot : {slow, fast}) excess[p][slot] -= delay[slot];
        chain = shorter;
      }
    }

    // A branch that is still too slow without pads of its own sets the
    // target, and the others take the difference with their own pads.
    double rise[2] = {0, 0};
    for (const auto& [p, over] : excess)
      for (int slot : {slow, fast}) rise[slot] = std::max(rise[slot], over[slot]);
    if (hold_) rise[slow] = rise[fast] = 0;

    for (auto& [p, chain] : pads.leaf) {
      GroupPlan& plan = groups_[static_cast<int>(problem_.partitions[p].group)];
      int sink = static_cast<int>(std::find(plan.sinks.begin(), plan.sinks.end(), p) - plan.sinks.begin());
      int& last = plan.last_driver[sink];
      long& reach = plan.reach[sink];
      int node = 0;
      for (size_t v = 0; v < plan.topology.size(); ++v)
        if (plan.topology[v].sink == sink) node = static_cast<int>(v);

      double desired[2];
      for (int slot : {slow, fast})
        desired[slot] = best_target[slot] + rise[slot] + schedule.offset[slot][p] - correction[p][slot];
      auto latency_of = [&](const std::vector<int>& candidate, int slot) {
        return leaf_latency(p, candidate, last, slot, entry[p][slot], first_at[p]);
      };
      auto error_of = [&](const std::vector<int>& candidate) {
        double worst = 0;
        for (int slot : {slow, fast}) worst = std::max(worst, std::fabs(latency_of(candidate, slot) - desired[slot]));
        return worst;
      };

      // pads for the wanted latency, searched around the balance's answer
      auto fit_pads = [&]() {
        double model[2] = {0, 0}, now[2];
        for (int slot : {slow, fast}) {
          for (int element : chain) model[slot] += element_delay(element, slot);
          now[slot] = latency_of(chain, slot);
        }
        auto capacitance = [&](const std::vector<int>& candidate) {
          double total = 0;
          for (int element : candidate) total += element_cap(element);
          return total;
        };
        std::vector<int> best_chain = chain;
        double best_chain_error = std::max(pad_tolerance_, error_of(chain));
        std::set<std::vector<int>> tried = {chain};
        for (double shift_slow : {0.0, -3.0, 3.0})
          for (double shift_fast : {0.0, -2.0, 2.0}) {
            std::vector<int> candidate = chain_for(model[slow] + desired[slow] - now[slow] + shift_slow,
                                                   model[fast] + desired[fast] - now[fast] + shift_fast, false,
                                                   pad_tolerance_, pads.trimmed.count(p) > 0);
            if (!tried.insert(candidate).second) continue;
            double error = std::max(pad_tolerance_, error_of(candidate));
            if (error < best_chain_error - 1e-9 ||
                (error <= best_chain_error + 1e-9 && capacitance(candidate) < capacitance(best_chain) - 1e-9)) {
              best_chain_error = error;
              best_chain = candidate;
            }
          }
        chain = best_chain;
      };

      // the last driver, and the wire between it and the pin, that put the
      // pin transition inside the band for the least capacitance; outside
      // the band the transition nearest its middle wins. The pads are fitted
      // after this choice and move the transition a little, so a quarter of
      // the band on each side is kept clear when a candidate allows it.
      auto fit_driver = [&]() {
        double low = pin_slew_ - pin_band_ / 4, high = pin_slew_ + pin_band_ / 4;
        double outer_low = pin_slew_ - pin_band_ / 2, outer_high = pin_slew_ + pin_band_ / 2;
        int best_tier = 3;
        double best_key = std::numeric_limits<double>::infinity();
        Reached prefix = leaf_prefix(p, chain, slow, entry[p][slow].arrival[0], entry[p][slow].slew[0], Side::Late);
        for (double reach_um : {0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 40.0}) {
          long candidate_reach = std::lround(reach_um * problem_.dbu);
          Point at = anchor(plan.group, node, candidate_reach);
          if (candidate_reach > 0 && !free_grid_->cell_free(at)) continue;
          double wire_cap = um(manhattan(at, problem_.partitions[p].clock_pin.position), problem_.dbu) *
                            std::max(rc_h_[0].c, rc_v_[0].c);
          for (int m : pad_elements_) {
            // a driver that can't undercut the best inside the band is not timed
            if (best_tier == 0 && wire_cap + models_[m].input_cap[0] >= best_key - 1e-9) continue;
            double pin_slew = 0;
            leaf_finish(p, chain, prefix, m, slow, at, Side::Late, &pin_slew);
            int tier = pin_slew >= low && pin_slew <= high               ? 0
                       : pin_slew >= outer_low && pin_slew <= outer_high ? 1
                                                                         : 2;
            double key = tier == 0 ? wire_cap + models_[m].input_cap[0] : std::fabs(pin_slew - pin_slew_);
            if (tier < best_tier || (tier == best_tier && key < best_key - 1e-9)) {
              best_tier = tier;
              best_key = key;
              last = m;
              reach = candidate_reach;
            }
          }
        }
        first_at[p] = anchor(plan.group, node, reach);
      };

      // the driver settles in the early passes, the pads in every pass
      fit_pads();
      if (pass < 6 && !refit) {
        fit_driver();
        fit_pads();
      }
    }
  }
  build(pads);
  Latency final_latency = nominal_latency();
  spread(final_latency, schedule, feedback, best_target);
  if (hold_) held_target(best_target);

  Plan plan;
  for (int c = 0; c < corner_count(); ++c) {
    double target = 0;
    if (c < 2) {
      target = best_target[c];
    } else {
      for (int p = 0; p < count; ++p) target += base_latency[p][slow];
      target /= std::max(1, count);
    }
    plan.target[problem_.corners[c].name] = target;
  }
  plan.segments = segments_;

  for (const Vertex& vertex : vertices_)
    if (vertex.kind == Vertex::Cell)
      plan.cells.push_back({vertex.name, models_[vertex.model].cell->master, vertex.origin, vertex.orient,
                            vertex.segment, vertex.role});
  std::vector<std::string> masters;
  for (const PlanCell& cell : plan.cells) masters.push_back(cell.master);
  for (int c = 0; c < corner_count(); ++c)
    plan.leakage[problem_.corners[c].name] = total_leakage(libraries_[c], masters);

  // nets, driver first, with their planned wire in each layer's direction
  std::map<int, std::string> net_of;
  for (Group group : {Group::Main, Group::Half}) {
    int g = static_cast<int>(group);
    if (start_vertex_[g] < 0) continue;
    int net_count = 0;
    for (int d = start_vertex_[g]; d < group_end_[g]; ++d) {
      const Vertex& driver = vertices_[d];
      if (driver.kind != Vertex::Start && driver.kind != Vertex::Cell) continue;
      std::string net = std::string("gcts_net_") + group_name(group) + "_" + std::to_string(net_count++);
      net_of[d] = net;
      plan.nets.push_back({net, driver.segment});
      if (driver.kind == Vertex::Start) {
        for (const GroupStart& start : problem_.starts)
          if (start.group == group) plan.conns.push_back({net, start.instance, start.pin});
      } else {
        plan.conns.push_back({net, driver.name, models_[driver.model].cell->output_pin});
      }

      std::vector<int> stack(driver.children.rbegin(), driver.children.rend());
      while (!stack.empty()) {
        int u = stack.back();
        stack.pop_back();
        const Vertex& vertex = vertices_[u];
        const Point& from = vertices_[vertex.parent].at;
        if (from.x != vertex.at.x)
          plan.wires.push_back(
              {net, layer_h_, {std::min(from.x, vertex.at.x), from.y, std::max(from.x, vertex.at.x), from.y}});
        if (from.y != vertex.at.y)
          plan.wires.push_back(
              {net, layer_v_, {vertex.at.x, std::min(from.y, vertex.at.y), vertex.at.x, std::max(from.y, vertex.at.y)}});
        if (vertex.kind == Vertex::Steiner) {
          for (auto child = vertex.children.rbegin(); child != vertex.children.rend(); ++child) stack.push_back(*child);
        } else if (vertex.kind == Vertex::Cell) {
          plan.conns.push_back({net, vertex.name, models_[vertex.model].cell->input_pin});
        } else {
          const Partition& partition = problem_.partitions[vertex.partition];
          plan.conns.push_back({net, partition.instance, partition.clock_pin.pin});
        }
      }
    }
  }

  // trims as placed, and the ways to take out each reserve element
  std::vector<RemovableElement> placed_reserve;
  double pitch_um = um(pitch_, problem_.dbu);
  plan.capacitance = planned_capacitance();
  for (Group group : {Group::Main, Group::Half}) {
    int g = static_cast<int>(group);
    if (start_vertex_[g] < 0) continue;
    int trim_count = 0;
    for (int d = start_vertex_[g]; d < group_end_[g]; ++d) {
      const Vertex& driver = vertices_[d];
      if (driver.kind != Vertex::Cell) continue;
      long gap = 0;
      const Vertex* load = nullptr;
      if (driver.trim > 0)
        for (int child : driver.children)
          if (vertices_[child].kind == Vertex::Cell) {
            load = &vertices_[child];
            long widths = models_[driver.model].cell->width + models_[load->model].cell->width;
            gap = std::max(0L, 2 * std::labs(load->at.x - driver.at.x) - widths) / 2;
          }
      std::string trim_name;
      if (gap > 0) {
        trim_name = std::string("gcts_") + group_name(group) + "_trim_" + std::to_string(trim_count++);
        plan.trims.push_back({trim_name, net_of.at(d), driver.name, load->name, gap, driver.segment,
                              driver.role == CellRole::Reserve ? CellRole::Reserve : CellRole::Pad});
        double trim_cap = models_[driver.model].input_cap[0] + um(gap, problem_.dbu) * rc_h_[0].c;
        plan.capacitance.trims += trim_cap;
        if (driver.shared) plan.capacitance.shared += trim_cap;
      }
      if (driver.role != CellRole::Reserve || d == reserve_close_[g]) continue;

      RemovableElement removable;
      removable.name = gap > 0 ? trim_name : driver.name;
      double length = um(gap, problem_.dbu);
      double whole[2];
      for (int slot : {slow, fast})
        whole[slot] = gap > 0 || driver.trim > 0 ? trim_delay(length, slot) : models_[driver.model].chain_delay[slot];
      for (long step = 0; gap > 0 && step * pitch_ < gap; ++step) {
        double left = step * pitch_um;
        removable.removals.push_back({whole[slow] - trim_delay(left, slow), whole[fast] - trim_delay(left, fast)});
        plan.removals.push_back({removable.name, step * pitch_, removable.removals.back()[0],
                                 removable.removals.back()[1]});
      }
      removable.removals.push_back({whole[slow], whole[fast]});
      plan.removals.push_back({removable.name, -1, whole[slow], whole[fast]});
      placed_reserve.push_back(removable);
    }
  }

  // the reserve is checked again as placed, since a trim can come out shorter
  if (ranged_reserve() && groups_[1].present && !base.reserve[1].empty()) {
    RiseRange range = rise_range();
    double band = problem_.option("balance_band_ps", 0.04 * problem_.modes.front().period / 7);
    ReserveCheck check = check_reserve(placed_reserve, balance_elements(), range, band);
    if (!check.met) {
      char text[400];
      std::snprintf(text, sizeof text,
                    "the reserve as placed can't absorb every rise up to %.1f ps slow and %.1f ps fast at ratios "
                    "%.2f to %.2f: short by %.2f ps at corner %s and %.2f ps at corner %s, worst at a rise of "
                    "(%.2f, %.2f) ps",
                    range.slow, range.fast, range.ratio_low, range.ratio_high, check.shortfall[0],
                    problem_.corners[schedule_corner(slow)].name.c_str(), check.shortfall[1],
                    problem_.corners[schedule_corner(fast)].name.c_str(), check.worst_rise[0], check.worst_rise[1]);
      throw Error(10, text);
    }
  }

  // the rises the reserve as placed takes back
  if (groups_[1].present && !base.reserve[1].empty() && !hold_) {
    RiseRange range = rise_range();
    double band = problem_.option("balance_band_ps", 0.04 * problem_.modes.front().period / 7);
    std::vector<std::array<double, 2>> own;
    for (int p : groups_[1].sinks) {
      std::array<double, 2> delay = {0, 0};
      for (int element : pads.leaf[p])
        for (int slot : {slow, fast}) delay[slot] += element_delay(element, slot);
      own.push_back(delay);
    }
    // the half-rate partitions' own ratio, at which a deeper tree adds delay
    double tree_ratio = 0;
    for (int p : groups_[1].sinks) {
      const Partition& partition = problem_.partitions[p];
      double delay[2];
      for (int slot : {slow, fast})
        delay[slot] = insertion_delay(libraries_[schedule_corner(slot)], partition.master, partition.clock_pin.pin,
                                      pin_slew_);
      tree_ratio += delay[slow] / std::max(1e-9, delay[fast]) / groups_[1].sinks.size();
    }
    if (!ranged_reserve())
      range = covered_range(absorbed_by(placed_reserve, own, band), range.slow, range.fast, tree_ratio);
    plan.reserve_range = {true, range.slow, range.fast, range.ratio_low, range.ratio_high};
  }

  for (int p = 0; p < count; ++p)
    for (int c = 0; c < std::min(2, corner_count()); ++c)
      plan.offsets.emplace_back(problem_.partitions[p].instance, problem_.corners[c].name, schedule.offset[c][p]);

  // predictions at every corner, mode and side
  for (int c = 0; c < corner_count(); ++c) {
    const Corner& corner = problem_.corners[c];
    for (const Mode& mode : problem_.modes) {
      for (Group group : {Group::Main, Group::Half}) {
        int g = static_cast<int>(group);
        if (start_vertex_[g] < 0) continue;
        for (Side side : {Side::Late, Side::Early}) {
          const RootArrival& root = root_arrival(group, corner.name, mode.name, side);
          Timing timing = time_group(group, c, root.slew, side);
          for (int p : groups_[g].sinks) {
            const Partition& partition = problem_.partitions[p];
            int vertex = sink_vertex_.at(p);
            double slew = timing.slew[vertex];
            double insertion = insertion_delay(libraries_[c], partition.master, partition.clock_pin.pin, slew);
            // predictions carry the measured correction, so a round's error is what is left of it
            double arrival = root.arrival + derate_factor(c, side) * timing.arrival[vertex] +
                             (c < 2 ? feedback[p][schedule_corner(c)] : 0.0);
            plan.predictions.push_back({partition.instance, corner.name, mode.name, side, arrival, slew, insertion,
                                        arrival + insertion});
          }
        }
      }
    }
  }
  std::map<std::string, int> corner_order, mode_order;
  for (int c = 0; c < corner_count(); ++c) corner_order[problem_.corners[c].name] = c;
  for (size_t m = 0; m < problem_.modes.size(); ++m) mode_order[problem_.modes[m].name] = static_cast<int>(m);
  std::stable_sort(plan.predictions.begin(), plan.predictions.end(), [&](const Prediction& a, const Prediction& b) {
    return std::make_tuple(index[a.instance], corner_order[a.corner], mode_order[a.mode], a.side) <
           std::make_tuple(index[b.instance], corner_order[b.corner], mode_order[b.mode], b.side);
  });

  for (const std::string& entry : schedule.unfixable) {
    size_t colon = entry.find(": ");
    plan.unfixable.emplace_back(entry.substr(0, colon), colon == std::string::npos ? "" : entry.substr(colon + 2));
  }

  // A branch that wants wire delay at a ratio below what its pads can give,
  // and that the trims did not fully supply, ends off its target. It is
  // named with what is left at each corner, so that the miss is not silent.
  {
    double band = problem_.option("balance_band_ps", 0.04 * problem_.modes.front().period / 7);
    double cells_low = least_pad_ratio();
    for (int p = 0; p < count; ++p) {
      double left[2];
      for (int slot : {slow, fast})
        left[slot] = final_latency.value[slot][p] + feedback[p][slot] - schedule.offset[slot][p] - best_target[slot];
      if (std::max(std::fabs(left[slow]), std::fabs(left[fast])) <= band / 2) continue;
      double ratio = wants[p][slow] / std::max(1e-9, wants[p][fast]);
      if (wants[p][fast] <= 0 || ratio >= cells_low - 0.01) continue;
      const std::string& instance = problem_.partitions[p].instance;
      bool listed = false;
      for (const auto& [name, reason] : plan.unfixable) listed |= name == instance;
      if (listed) continue;
      const char* slow_name = problem_.corners[schedule_corner(slow)].name.c_str();
      const char* fast_name = problem_.corners[schedule_corner(fast)].name.c_str();
      char text[400];
      if (ratio < cone_min - 0.005)
        std::snprintf(text, sizeof text,
                      "below the trims' floor: wanted delay (%.1f, %.1f) ps has a slow-to-fast ratio of %.2f, "
                      "below the least %.2f of any element within the span limit, and is left %.1f ps at corner %s "
                      "and %.1f ps at corner %s",
                      wants[p][slow], wants[p][fast], ratio, cone_min, left[slow], slow_name, left[fast], fast_name);
      else
        std::snprintf(text, sizeof text,
                      "wanted delay (%.1f, %.1f) ps has a slow-to-fast ratio of %.2f, below the %.3f of its pads, "
                      "and the trims and pads left %.1f ps at corner %s and %.1f ps at corner %s",
                      wants[p][slow], wants[p][fast], ratio, cells_low, left[slow], slow_name, left[fast], fast_name);
      plan.unfixable.emplace_back(instance, text);
    }
  }

  // a limit the finished trunk still breaks is the reason for every partition below it
  for (const Overrun& overrun : transition_overruns(true)) {
    std::vector<int> stack = {overrun.vertex};
    while (!stack.empty()) {
      const Vertex& vertex = vertices_[stack.back()];
      stack.pop_back();
      stack.insert(stack.end(), vertex.children.begin(), vertex.children.end());
      if (vertex.kind != Vertex::Sink) continue;
      const std::string& instance = problem_.partitions[vertex.partition].instance;
      bool listed = false;
      for (const auto& [name, reason] : plan.unfixable) listed |= name == instance;
      if (!listed) plan.unfixable.emplace_back(instance, overrun.reason);
    }
  }
  return plan;
}

// A branch's wanted vector is the schedule's added delay, raised at each
// corner by the same amount on every branch where the least added delay is
// below the floor.
std::vector<std::array<double, 2>> Planner::wants_of(const ScheduleResult& schedule) const {
  int count = static_cast<int>(problem_.partitions.size());
  std::vector<std::array<double, 2>> wants(count);
  for (int slot : {slow, fast}) {
    double least = std::numeric_limits<double>::infinity();
    for (int p = 0; p < count; ++p) least = std::min(least, schedule.added[slot][p]);
    double bias = hold_ ? 0.0 : std::max(0.0, floor_[slot] - least);
    for (int p = 0; p < count; ++p) wants[p][slot] = schedule.added[slot][p] + bias;
  }
  return wants;
}

// A slower flavor on the farther group's stretch, ahead of its first merge
// point, delays every branch of that group alike, so every want of the
// nearer group rises by the same vector at the flavor step's own ratio
// (about 2.9 for BUFx4 from RVT to the SRAM threshold). Each cell's step is
// measured on the built trunk and the steps of an assignment are summed.
// The assignments that leave the least ratio shortfall for the least delay
// are balanced branch by branch, and one wins over the plan as it stands
// only with less worst error, or as little and less capacitance. Every step
// is checked for transition with the cell's own tables, since the SRAM
// threshold drives about a quarter weaker at the slow corner.
void Planner::choose_stretch_flavors(const PadChoice& base, ScheduleInput& input, ScheduleResult& schedule,
                                     std::vector<std::array<double, 2>>& wants, PadChoice& pads,
                                     std::vector<std::array<double, 2>>& base_latency) {
  int nearer = nearer_group();
  if (nearer < 0) return;
  int far = 1 - nearer;
  double cells_low = least_pad_ratio();
  auto shortfall = [&](const std::array<double, 2>& want) {
    return std::max(0.0, (cells_low - 0.01) * want[fast] - want[slow]);
  };
  bool low = false;
  for (int p : groups_[nearer].sinks) low |= want_is_low(wants[p], cells_low);
  if (!low) return;

  // the stretch's cells and the other flavors each can take
  struct Stage {
    bool span = false;
    size_t index = 0;
    int model = -1;
    std::vector<int> options;
  };
  std::vector<Stage> stages;
  for (size_t k = 0; k < base.reserve[far].size(); ++k)
    if (!is_trim(base.reserve[far][k])) stages.push_back({false, k, base.reserve[far][k], {}});
  for (size_t k = 0; k < groups_[far].spans[1].size(); ++k) {
    auto smaller = span_master_.find({far, 1, k});
    stages.push_back({true, k, smaller == span_master_.end() ? span_buffer_ : smaller->second, {}});
  }
  auto assign = [&](const Stage& stage, int model) {
    if (stage.span)
      span_master_[{far, 1, stage.index}] = model;
    else if (model == base.reserve[far][stage.index])
      start_master_.erase({far, stage.index});
    else
      start_master_[{far, stage.index}] = model;
  };

  bool other = false;
  for (const Stage& stage : stages) other |= variants_.at(flavor_stem(models_[stage.model].cell->master)).size() > 1;
  if (!other) return;

  int count = static_cast<int>(problem_.partitions.size());
  build(pads);
  Latency reference = nominal_latency();
  size_t allowed = transition_overruns(false, 0.75).size();

  // each cell's step alone, with its transition checked
  std::vector<std::vector<std::vector<std::array<double, 2>>>> steps(stages.size());
  for (size_t s = 0; s < stages.size(); ++s) {
    Stage& stage = stages[s];
    for (const auto& [flavor, model] : variants_.at(flavor_stem(models_[stage.model].cell->master))) {
      if (model == stage.model) continue;
      assign(stage, model);
      build(pads);
      if (transition_overruns(false, 0.75).size() <= allowed) {
        Latency moved = nominal_latency();
        std::vector<std::array<double, 2>> shift(count);
        for (int p = 0; p < count; ++p)
          for (int slot : {slow, fast}) shift[p][slot] = moved.value[slot][p] - reference.value[slot][p];
        stage.options.push_back(model);
        steps[s].push_back(shift);
      }
      assign(stage, stage.model);
    }
  }

  // every assignment, as the sum of its cells' steps
  struct Candidate {
    std::vector<int> choice;  // per stage, an index into its options or -1
    std::vector<std::array<double, 2>> shift;
    double shortfall = 0, delay = 0;
  };
  std::vector<Candidate> candidates(1);
  candidates[0].choice.assign(stages.size(), -1);
  candidates[0].shift.assign(count, {0.0, 0.0});
  for (size_t s = 0; s < stages.size(); ++s) {
    size_t before = candidates.size();
    for (size_t o = 0; o < stages[s].options.size() && candidates.size() < 4096; ++o)
      for (size_t c = 0; c < before; ++c) {
        Candidate next = candidates[c];
        next.choice[s] = static_cast<int>(o);
        for (int p = 0; p < count; ++p)
          for (int slot : {slow, fast}) next.shift[p][slot] += steps[s][o][p][slot];
        candidates.push_back(next);
      }
  }
  auto moved_wants = [&](const Candidate& candidate) {
    ScheduleResult moved = schedule;
    for (int slot : {slow, fast})
      for (int p = 0; p < count; ++p) moved.added[slot][p] -= candidate.shift[p][slot];
    return wants_of(moved);
  };
  for (Candidate& candidate : candidates) {
    std::vector<std::array<double, 2>> moved = moved_wants(candidate);
    for (int p : groups_[nearer].sinks) candidate.shortfall = std::max(candidate.shortfall, shortfall(moved[p]));
    for (int p = 0; p < count; ++p) candidate.delay += moved[p][slow];
  }
  std::stable_sort(candidates.begin() + 1, candidates.end(), [](const Candidate& a, const Candidate& b) {
    long a_short = std::lround(a.shortfall), b_short = std::lround(b.shortfall);
    if (a_short != b_short) return a_short < b_short;
    return a.delay < b.delay;
  });

  // each branch balanced on its own, as choose_pads would before hoisting
  auto fit = [&](const std::vector<std::array<double, 2>>& moved, double& capacitance) {
    double worst = 0;
    capacitance = 0;
    for (const GroupPlan& plan : groups_)
      for (int p : plan.sinks) {
        bool trims = static_cast<int>(plan.group) == nearer && want_is_low(moved[p], cells_low);
        std::vector<int> chain = chain_for(std::max(0.0, moved[p][slow]), std::max(0.0, moved[p][fast]), false,
                                           pad_tolerance_, trims);
        double delay[2] = {0, 0};
        for (int element : chain) {
          capacitance += element_cap(element);
          for (int slot : {slow, fast}) delay[slot] += element_delay(element, slot);
        }
        for (int slot : {slow, fast}) worst = std::max(worst, std::fabs(delay[slot] - moved[p][slot]));
      }
    return std::max(worst, pad_tolerance_);
  };
  constexpr size_t tried = 12;
  size_t best = 0;
  double best_capacitance = 0;
  double best_error = fit(wants, best_capacitance);
  for (size_t c = 1; c < candidates.size() && c <= tried; ++c) {
    double capacitance = 0;
    double error = fit(moved_wants(candidates[c]), capacitance);
    if (error < best_error - 0.01 || (error < best_error + 0.01 && capacitance < best_capacitance - 1e-9)) {
      best = c;
      best_error = error;
      best_capacitance = capacitance;
    }
  }
  if (best == 0) return;

  // the assignment as a whole, its transition and its exact shift
  const Candidate& chosen = candidates[best];
  for (size_t s = 0; s < stages.size(); ++s)
    if (chosen.choice[s] >= 0) assign(stages[s], stages[s].options[chosen.choice[s]]);
  build(pads);
  if (transition_overruns(false, 0.75).size() > allowed) {
    for (const Stage& stage : stages) assign(stage, stage.model);
    return;
  }
  Latency moved = nominal_latency();
  for (int p = 0; p < count; ++p)
    for (int slot : {slow, fast}) {
      double shift = moved.value[slot][p] - reference.value[slot][p];
      input.instances[p].latency[slot] += shift;
      base_latency[p][slot] += shift;
    }
  schedule = solve_schedule(input);
  if (!schedule.feasible) throw Error(8, "the schedule program has no solution");
  wants = wants_of(schedule);
  pads = choose_pads(base, wants);
}

// A rise is taken back when, for every half-rate branch, some removal from
// the reserve (at most one way of each element) leaves its own pads less the
// rise plus the removal to be planned again by the balance program within
// half the band. This follows incremental mode, which plans the branches'
// own pads afresh, where check_reserve allows only two pads put back.
std::function<bool(double, double)> Planner::absorbed_by(const std::vector<RemovableElement>& reserve,
                                                         const std::vector<std::array<double, 2>>& own,
                                                         double band) const {
  std::vector<std::array<double, 2>> removals = {{0, 0}};
  for (const RemovableElement& element : reserve) {
    std::vector<std::array<double, 2>> before = removals;
    for (const std::array<double, 2>& way : element.removals)
      for (const std::array<double, 2>& sum : before) removals.push_back({sum[0] + way[0], sum[1] + way[1]});
  }
  BalanceTable* elements = &table(0);
  double half = band / 2;
  return [removals, own, elements, half](double slow_rise, double fast_rise) {
    for (const std::array<double, 2>& pads : own) {
      bool met = false;
      for (size_t k = 0; k < removals.size() && !met; ++k) {
        double left[2] = {pads[0] + removals[k][0] - slow_rise, pads[1] + removals[k][1] - fast_rise};
        if (left[0] < -half || left[1] < -half) continue;
        met = std::max(std::fabs(left[0]), std::fabs(left[1])) <= half ||
              elements->query(std::max(0.0, left[0]), std::max(0.0, left[1])).error <= half;
      }
      if (!met) return false;
    }
    return true;
  };
}

// wire and pin inputs of the built trunk at the slow corner; the trims are
// added as they are written
PlanCapacitance Planner::planned_capacitance() const {
  PlanCapacitance capacitance;
  capacitance.known = true;
  for (const GroupPlan& plan : groups_) {
    if (!plan.present) continue;
    int g = static_cast<int>(plan.group);
    for (int v = start_vertex_[g]; v < group_end_[g]; ++v) {
      const Vertex& vertex = vertices_[v];
      if (vertex.parent >= 0) capacitance.trunk += vertex.dx * rc_h_[0].c + vertex.dy * rc_v_[0].c;
      if (vertex.kind == Vertex::Cell) capacitance.trunk += pin_cap(vertex.model, 0, Side::Late);
      if (vertex.kind == Vertex::Sink) capacitance.trunk += sink_cap(vertex.partition, 0, Side::Late);
    }

    // the divider's clock pin hangs on the main start's net
    if (!start_cell_[g].empty()) {
      const StartCell& start = start_cell_[g][0];
      if (start.extra_cap[0] > 0) capacitance.trunk += start.extra_cap[0] + start.extra_wire_um * rc_h_[0].c;
    }
  }
  double baseline = problem_.option("baseline_capacitance_ff", 0.0);
  if (baseline < 0) throw Error(8, "option baseline_capacitance_ff must be positive");
  if (baseline > 0) {
    capacitance.baseline = baseline;
    capacitance.limit = 0.85 * baseline;
    capacitance.margin = capacitance.limit - capacitance.trunk;
  }
  return capacitance;
}

// A held plan keeps the previous target and offsets, so each instance's
// added delay is what takes it from its latency with the reserve alone to
// the target plus its offset. A negative one is left to show as a miss.
ScheduleResult Planner::held_schedule(const Latency& bare) const {
  ScheduleResult schedule;
  schedule.feasible = true;
  held_target(schedule.target);
  int count = static_cast<int>(problem_.partitions.size());
  for (int slot : {slow, fast}) {
    const std::string& corner = problem_.corners[schedule_corner(slot)].name;
    schedule.offset[slot].assign(count, 0.0);
    schedule.added[slot].assign(count, 0.0);
    for (int p = 0; p < count; ++p) {
      const std::string& instance = problem_.partitions[p].instance;
      if (held_out(instance)) continue;
      auto found = hold_->offset.find(instance);
      if (found != hold_->offset.end() && found->second.count(corner)) schedule.offset[slot][p] = found->second.at(corner);
      schedule.added[slot][p] = schedule.target[slot] + schedule.offset[slot][p] - bare.value[slot][p];
      if (hold_->wants) hold_->wants->added[instance][slot] = schedule.added[slot][p];
    }
    if (hold_->wants) hold_->wants->floor[slot] = floor_[slot];
  }
  return schedule;
}

void Planner::held_target(double target[2]) const {
  for (int slot : {slow, fast}) {
    const std::string& corner = problem_.corners[schedule_corner(slot)].name;
    auto found = hold_->target.find(corner);
    if (found == hold_->target.end()) throw Error(8, "the previous plan has no target at corner " + corner);
    target[slot] = found->second;
  }
}

}  // namespace

double planned_skew(const Plan& plan) {
  std::map<std::tuple<std::string, std::string, int>, std::pair<double, double>> range;
  for (const Prediction& prediction : plan.predictions) {
    auto key = std::make_tuple(prediction.corner, prediction.mode, static_cast<int>(prediction.side));
    auto found = range.find(key);
    if (found == range.end()) {
      range[key] = {prediction.latency, prediction.latency};
    } else {
      found->second.first = std::min(found->second.first, prediction.latency);
      found->second.second = std::max(found->second.second, prediction.latency);
    }
  }
  double worst = 0;
  for (const auto& [key, span] : range) worst = std::max(worst, span.second - span.first);
  return worst;
}

// One pad cell of a branch's own reaches few (slow, fast) vectors, so where
// the plan with it misses the window and band shares a floor of two cells is
// tried, with and without trims in the branches' own pads. The choice is made
// on the problem without feedback, so that every refinement round keeps the
// first round's.
namespace {

Plan plan_with_floor(const Problem& problem, const PlanHold* hold) {
  if (problem.options.count("pad_floor_cells") && problem.options.count("own_trims"))
    return Planner(problem, hold).run();

  // Trims in a branch's own pads meet a low-ratio want in the model, but
  // they are laid along a row beside the partition and timed there only
  // approximately, so the plan without them is tried as well.
  // An incremental plan keeps its floor of pads against the change it must
  // absorb, so it keeps to cells there as the previous plan's branches did.
  std::vector<std::string> trims = {"1", "0"};
  if (hold) trims = {"0"};
  if (problem.options.count("own_trims")) trims = {problem.options.at("own_trims")};

  Problem bare = problem;
  bare.feedback.clear();
  double bar = 0.04 * problem.modes.front().period;
  double limit = problem.option("offset_window_ps", bar / 7) + problem.option("balance_band_ps", bar / 7);
  std::string best_cells, best_trims;
  double best = std::numeric_limits<double>::infinity();
  for (const std::string& own : trims) {
    bare.options["own_trims"] = own;
    std::vector<std::string> floors = {"1", "2"};
    if (problem.options.count("pad_floor_cells")) floors = {problem.options.at("pad_floor_cells")};
    for (const std::string& cells : floors) {
      bare.options["pad_floor_cells"] = cells;
      double skew = planned_skew(Planner(bare, hold).run());
      if (skew < best - 1e-9) {
        best = skew;
        best_cells = cells;
        best_trims = own;
      }
      if (skew <= limit) break;
    }
  }

  Problem chosen_problem = problem;
  chosen_problem.options["pad_floor_cells"] = best_cells;
  chosen_problem.options["own_trims"] = best_trims;
  return Planner(chosen_problem, hold).run();
}

}  // namespace

Plan plan_trunk(const Problem& problem) { return plan_with_floor(problem, nullptr); }

std::map<std::string, std::vector<double>> catalog_chain_delays(const Problem& problem) {
  return Planner(problem).chain_delays();
}

Plan plan_trunk(const Problem& problem, const PlanHold& hold) { return plan_with_floor(problem, &hold); }

}  // namespace gresik
