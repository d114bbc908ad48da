#include <algorithm>
#include <charconv>
#include <cmath>
#include <fstream>
#include <sstream>

#include "gresik/error.h"
#include "gresik/geometry.h"
#include "gresik/model.h"

namespace gresik {

namespace {

std::string number_text(double value) {
  char buffer[64];
  auto result = std::to_chars(buffer, buffer + sizeof buffer, value);
  return std::string(buffer, result.ptr);
}

// one record of a problem or plan file
class Record {
 public:
  Record(const std::string& path, int line, std::vector<std::string> fields)
      : path_(path), line_(line), fields_(std::move(fields)) {}

  const std::string& kind() const { return fields_[0]; }
  size_t size() const { return fields_.size(); }
  const std::string& text(size_t i) const { return fields_.at(i); }

  [[noreturn]] void fail(const std::string& what, int code = 7) const {
    throw Error(code, path_ + ":" + std::to_string(line_) + ": " + what);
  }

  void expect(size_t count) const {
    if (fields_.size() != count)
      fail(kind() + " takes " + std::to_string(count - 1) + " fields, found " + std::to_string(fields_.size() - 1));
  }

  void expect_at_least(size_t count) const {
    if (fields_.size() < count)
      fail(kind() + " takes at least " + std::to_string(count - 1) + " fields, found " +
           std::to_string(fields_.size() - 1));
  }

  long integer(size_t i) const {
    const std::string& s = text(i);
    long value = 0;
    auto result = std::from_chars(s.data(), s.data() + s.size(), value);
    if (result.ec != std::errc() || result.ptr != s.data() + s.size())
      fail("field " + std::to_string(i) + " of " + kind() + " is not an integer: '" + s + "'");
    return value;
  }

  double real(size_t i) const {
    const std::string& s = text(i);
    double value = 0;
    auto result = std::from_chars(s.data(), s.data() + s.size(), value);
    if (result.ec != std::errc() || result.ptr != s.data() + s.size() || !std::isfinite(value))
      fail("field " + std::to_string(i) + " of " + kind() + " is not a number: '" + s + "'");
    return value;
  }

  Group group(size_t i) const {
    if (text(i) == "main") return Group::Main;
    if (text(i) == "half") return Group::Half;
    fail("group must be main or half, found '" + text(i) + "'");
  }

  Side side(size_t i) const {
    if (text(i) == "late") return Side::Late;
    if (text(i) == "early") return Side::Early;
    fail("side must be late or early, found '" + text(i) + "'");
  }

  Orient orient(size_t i, const std::string& what) const {
    try {
      return parse_orient(text(i), what);
    } catch (const Error& error) {
      std::string message = error.what();
      fail(message.substr(message.find(": ") + 2), error.code());
    }
  }

  Box box(size_t first) const { return {integer(first), integer(first + 1), integer(first + 2), integer(first + 3)}; }

 private:
  const std::string& path_;
  int line_;
  std::vector<std::string> fields_;
};

// reads records, checks the header line against the versions read and
// hands each record on; returns the file's version
template <typename Handler>
int read_records(const std::string& path, const std::string& format, const std::vector<int>& versions,
                 Handler handle) {
  std::ifstream in(path);
  if (!in) throw Error(8, "can't open " + path);
  std::string line;
  int number = 0;
  int version = 0;
  while (std::getline(in, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    std::istringstream split(line);
    std::vector<std::string> fields;
    for (std::string field; split >> field;) fields.push_back(field);
    if (fields.empty() || fields[0][0] == '#') continue;
    Record record(path, number, std::move(fields));
    if (version == 0) {
      if (record.kind() != format) record.fail("expected the " + format + " header line, found '" + record.kind() + "'");
      record.expect(2);
      long given = record.integer(1);
      if (std::find(versions.begin(), versions.end(), given) == versions.end()) {
        std::string known;
        for (int v : versions) known += (known.empty() ? "" : " or ") + std::to_string(v);
        record.fail(format + " version " + record.text(1) + " is not supported (version " + known + " is)");
      }
      version = static_cast<int>(given);
      continue;
    }
    handle(record, version);
  }
  if (in.bad()) throw Error(8, "can't read " + path);
  if (version == 0) throw Error(7, path + ": no " + format + " header line");
  return version;
}

std::ofstream open_output(const std::string& path) {
  std::ofstream out(path);
  if (!out) throw Error(8, "can't write " + path);
  out.precision(17);
  return out;
}

void close_output(std::ofstream& out, const std::string& path) {
  out.close();
  if (!out) throw Error(8, "can't write " + path);
}

const char* group_name(Group group) { return group == Group::Main ? "main" : "half"; }
const char* side_name(Side side) { return side == Side::Late ? "late" : "early"; }

const char* cell_kind_name(CellKind kind) {
  switch (kind) {
    case CellKind::Buffer:
      return "buffer";
    case CellKind::Inverter:
      return "inverter";
    case CellKind::Delay:
      return "delay";
  }
  return "buffer";
}

const char* stage_kind_name(StageKind kind) {
  switch (kind) {
    case StageKind::Port:
      return "port";
    case StageKind::PortBuffer:
      return "port_buffer";
    case StageKind::Mux:
      return "mux";
    case StageKind::Divider:
      return "divider";
    case StageKind::GenCell:
      return "gencell";
  }
  return "port";
}

const char* role_name(CellRole role) {
  switch (role) {
    case CellRole::Buffer:
      return "buffer";
    case CellRole::Pad:
      return "pad";
    case CellRole::Reserve:
      return "reserve";
  }
  return "buffer";
}

constexpr int plan_version = 3;

// a master without a flavor suffix is written as none
std::string flavor_text(const std::string& master) {
  std::string flavor = cell_flavor(master);
  return flavor.empty() ? "none" : flavor;
}

std::string box_text(const Box& box) {
  return std::to_string(box.x0) + " " + std::to_string(box.y0) + " " + std::to_string(box.x1) + " " +
         std::to_string(box.y1);
}

}  // namespace

std::string cell_flavor(const std::string& master) {
  auto ends_with = [&](const char* suffix) {
    size_t length = std::char_traits<char>::length(suffix);
    return master.size() > length && master.compare(master.size() - length, length, suffix) == 0;
  };
  if (ends_with("_SRAM")) return "SRAM";
  if (ends_with("_SL")) return "SLVT";
  if (ends_with("_L")) return "LVT";
  if (ends_with("_R")) return "RVT";
  return "";
}

std::string flavor_stem(const std::string& master) {
  std::string flavor = cell_flavor(master);
  if (flavor.empty()) return master;
  size_t suffix = flavor == "SLVT" ? 3 : flavor == "SRAM" ? 5 : 2;
  return master.substr(0, master.size() - suffix);
}

double Problem::option(const std::string& name, double fallback) const {
  auto found = options.find(name);
  if (found == options.end()) return fallback;
  const std::string& text = found->second;
  double value = 0;
  auto result = std::from_chars(text.data(), text.data() + text.size(), value);
  if (result.ec != std::errc() || result.ptr != text.data() + text.size())
    throw Error(7, "option " + name + " is not a number: '" + text + "'");
  return value;
}

Problem read_problem(const std::string& path) {
  Problem problem;

  // records that name a corner or a partition are resolved at the end, so
  // the file may hold them in any order
  std::vector<Record> by_corner, clock_pins;

  read_records(path, "gresik-problem", {1}, [&](const Record& r, int) {
    const std::string& kind = r.kind();
    if (kind == "design") {
      r.expect(2);
      problem.design = r.text(1);
    } else if (kind == "dbu") {
      r.expect(2);
      problem.dbu = r.integer(1);
      if (problem.dbu <= 0) r.fail("dbu must be positive");
    } else if (kind == "die") {
      r.expect(5);
      problem.die = r.box(1);
    } else if (kind == "site") {
      r.expect(4);
      problem.sites.push_back({r.text(1), r.integer(2), r.integer(3)});
    } else if (kind == "row") {
      r.expect(8);
      Row row;
      row.name = r.text(1);
      row.site = r.text(2);
      row.x = r.integer(3);
      row.y = r.integer(4);
      row.orient = r.orient(5, "row " + row.name);
      row.count = static_cast<int>(r.integer(6));
      row.step = r.integer(7);
      problem.rows.push_back(row);
    } else if (kind == "layer") {
      r.expect(6);
      Layer layer;
      layer.name = r.text(1);
      layer.index = static_cast<int>(r.integer(2));
      if (r.text(3) == "H")
        layer.direction = Direction::Horizontal;
      else if (r.text(3) == "V")
        layer.direction = Direction::Vertical;
      else
        r.fail("layer direction must be H or V, found '" + r.text(3) + "'");
      layer.pitch = r.integer(4);
      layer.width = r.integer(5);
      problem.layers.push_back(layer);
    } else if (kind == "layer_rc") {
      r.expect(5);
      r.real(3);
      r.real(4);
      by_corner.push_back(r);
    } else if (kind == "via_r") {
      r.expect(4);
      r.real(3);
      by_corner.push_back(r);
    } else if (kind == "liberty") {
      r.expect(3);
      by_corner.push_back(r);
    } else if (kind == "clock_layers") {
      r.expect(3);
      problem.clock_layer_low = r.text(1);
      problem.clock_layer_high = r.text(2);
    } else if (kind == "blockage") {
      r.expect(5);
      problem.blockages.push_back(r.box(1));
    } else if (kind == "occupied") {
      r.expect(6);
      problem.occupied[r.text(1)] = r.box(2);
    } else if (kind == "corner") {
      r.expect(3);
      Corner corner;
      corner.name = r.text(1);
      corner.derate = r.real(2);
      for (const Corner& other : problem.corners)
        if (other.name == corner.name) r.fail("corner " + corner.name + " is given twice");
      problem.corners.push_back(corner);
    } else if (kind == "mode") {
      r.expect(3);
      problem.modes.push_back({r.text(1), r.real(2)});
    } else if (kind == "partition") {
      r.expect(10);
      Partition partition;
      partition.instance = r.text(1);
      partition.master = r.text(2);
      partition.box = r.box(3);
      partition.orient = r.orient(7, "partition " + partition.instance);
      partition.halo = r.integer(8);
      partition.group = r.group(9);
      for (const Partition& other : problem.partitions)
        if (other.instance == partition.instance) r.fail("partition " + partition.instance + " is given twice");
      problem.partitions.push_back(partition);
    } else if (kind == "clock_pin") {
      r.expect(6);
      r.integer(3);
      r.integer(4);
      clock_pins.push_back(r);
    } else if (kind == "free_layers") {
      r.expect_at_least(2);
      auto& layers = problem.free_layers[r.text(1)];
      for (size_t i = 2; i < r.size(); ++i) layers.push_back(r.text(i));
    } else if (kind == "root") {
      r.expect(4);
      problem.starts.push_back({r.group(1), r.text(2), r.text(3)});
    } else if (kind == "root_stage") {
      r.expect(6);
      RootStage stage;
      stage.group = r.group(1);
      stage.order = static_cast<int>(r.integer(2));
      stage.instance = r.text(3);
      stage.master = r.text(4);
      const std::string& name = r.text(5);
      if (name == "port")
        stage.kind = StageKind::Port;
      else if (name == "port_buffer")
        stage.kind = StageKind::PortBuffer;
      else if (name == "mux")
        stage.kind = StageKind::Mux;
      else if (name == "divider")
        stage.kind = StageKind::Divider;
      else if (name == "gencell")
        stage.kind = StageKind::GenCell;
      else
        r.fail("unknown root stage kind '" + name + "'");
      problem.root_stages.push_back(stage);
    } else if (kind == "root_select") {
      r.expect(5);
      problem.root_selects.push_back({r.text(1), r.text(2), r.text(3), static_cast<int>(r.integer(4))});
    } else if (kind == "root_arrival") {
      r.expect(7);
      RootArrival arrival;
      arrival.group = r.group(1);
      arrival.corner = r.text(2);
      arrival.mode = r.text(3);
      arrival.side = r.side(4);
      arrival.arrival = r.real(5);
      arrival.slew = r.real(6);
      problem.root_arrivals.push_back(arrival);
    } else if (kind == "cell") {
      r.expect(7);
      CatalogCell cell;
      cell.master = r.text(1);
      const std::string& name = r.text(2);
      if (name == "buffer")
        cell.kind = CellKind::Buffer;
      else if (name == "inverter")
        cell.kind = CellKind::Inverter;
      else if (name == "delay")
        cell.kind = CellKind::Delay;
      else
        r.fail("cell kind must be buffer, inverter or delay, found '" + name + "'");
      cell.width = r.integer(3);
      cell.height = r.integer(4);
      cell.input_pin = r.text(5);
      cell.output_pin = r.text(6);
      problem.cells.push_back(cell);
    } else if (kind == "path") {
      r.expect(7);
      problem.paths.push_back({r.text(1), r.text(2), r.text(3), r.text(4), r.real(5), r.real(6)});
    } else if (kind == "option") {
      r.expect(3);
      problem.options[r.text(1)] = r.text(2);
    } else if (kind == "feedback") {
      r.expect(5);
      problem.feedback.push_back({r.text(1), r.text(2), r.text(3), r.real(4)});
    } else if (kind == "resolve") {
      r.expect(2);
      problem.resolve.push_back(r.text(1));
    } else if (kind == "attach") {
      r.expect(7);
      problem.attach.push_back({static_cast<int>(r.integer(1)), r.text(2), r.text(3), r.side(4), r.real(5), r.real(6)});
    } else {
      r.fail("unknown record '" + kind + "'");
    }
  });

  for (const Record& r : by_corner) {
    Corner* corner = nullptr;
    for (Corner& candidate : problem.corners)
      if (candidate.name == r.text(1)) corner = &candidate;
    if (!corner) r.fail(r.kind() + " names corner " + r.text(1) + ", which no corner record declares", 8);
    if (r.kind() == "layer_rc")
      corner->layer_rc[r.text(2)] = {r.real(3), r.real(4)};
    else if (r.kind() == "via_r")
      corner->via_resistance[r.text(2)] = r.real(3);
    else
      corner->liberty_files.push_back(r.text(2));
  }

  for (const Record& r : clock_pins) {
    Partition* partition = nullptr;
    for (Partition& candidate : problem.partitions)
      if (candidate.instance == r.text(1)) partition = &candidate;
    if (!partition) r.fail("clock_pin names " + r.text(1) + ", which no partition record declares");
    partition->clock_pin = {r.text(2), {r.integer(3), r.integer(4)}, r.text(5)};
  }

  return problem;
}

void write_problem(const Problem& problem, const std::string& path) {
  std::ofstream out = open_output(path);
  auto n = number_text;

  out << "gresik-problem " << problem.version << "\n";
  if (!problem.design.empty()) out << "design " << problem.design << "\n";
  out << "dbu " << problem.dbu << "\n";
  out << "die " << box_text(problem.die) << "\n";
  for (const Site& site : problem.sites) out << "site " << site.name << " " << site.width << " " << site.height << "\n";
  for (const Row& row : problem.rows)
    out << "row " << row.name << " " << row.site << " " << row.x << " " << row.y << " " << orient_name(row.orient)
        << " " << row.count << " " << row.step << "\n";
  for (const Layer& layer : problem.layers)
    out << "layer " << layer.name << " " << layer.index << " "
        << (layer.direction == Direction::Horizontal ? "H" : "V") << " " << layer.pitch << " " << layer.width << "\n";
  if (!problem.clock_layer_low.empty() || !problem.clock_layer_high.empty())
    out << "clock_layers " << problem.clock_layer_low << " " << problem.clock_layer_high << "\n";
  for (const Box& box : problem.blockages) out << "blockage " << box_text(box) << "\n";
  for (const auto& [instance, box] : problem.occupied) out << "occupied " << instance << " " << box_text(box) << "\n";

  for (const Corner& corner : problem.corners) out << "corner " << corner.name << " " << n(corner.derate) << "\n";
  for (const Corner& corner : problem.corners) {
    for (const std::string& file : corner.liberty_files) out << "liberty " << corner.name << " " << file << "\n";
    for (const auto& [layer, rc] : corner.layer_rc)
      out << "layer_rc " << corner.name << " " << layer << " " << n(rc.resistance_per_um) << " "
          << n(rc.capacitance_per_um) << "\n";
    for (const auto& [layer, resistance] : corner.via_resistance)
      out << "via_r " << corner.name << " " << layer << " " << n(resistance) << "\n";
  }
  for (const Mode& mode : problem.modes) out << "mode " << mode.name << " " << n(mode.period) << "\n";

  for (const Partition& partition : problem.partitions) {
    out << "partition " << partition.instance << " " << partition.master << " " << box_text(partition.box) << " "
        << orient_name(partition.orient) << " " << partition.halo << " " << group_name(partition.group) << "\n";
    const ClockPin& pin = partition.clock_pin;
    if (!pin.pin.empty())
      out << "clock_pin " << partition.instance << " " << pin.pin << " " << pin.position.x << " " << pin.position.y
          << " " << pin.layer << "\n";
  }
  for (const auto& [master, layers] : problem.free_layers) {
    out << "free_layers " << master;
    for (const std::string& layer : layers) out << " " << layer;
    out << "\n";
  }

  for (const GroupStart& start : problem.starts)
    out << "root " << group_name(start.group) << " " << start.instance << " " << start.pin << "\n";
  for (const RootStage& stage : problem.root_stages)
    out << "root_stage " << group_name(stage.group) << " " << stage.order << " " << stage.instance << " "
        << stage.master << " " << stage_kind_name(stage.kind) << "\n";
  for (const RootSelect& select : problem.root_selects)
    out << "root_select " << select.mode << " " << select.instance << " " << select.pin << " " << select.value << "\n";
  for (const RootArrival& arrival : problem.root_arrivals)
    out << "root_arrival " << group_name(arrival.group) << " " << arrival.corner << " " << arrival.mode << " "
        << side_name(arrival.side) << " " << n(arrival.arrival) << " " << n(arrival.slew) << "\n";

  for (const CatalogCell& cell : problem.cells)
    out << "cell " << cell.master << " " << cell_kind_name(cell.kind) << " " << cell.width << " " << cell.height
        << " " << cell.input_pin << " " << cell.output_pin << "\n";
  for (const CrossPath& path_record : problem.paths)
    out << "path " << path_record.from << " " << path_record.to << " " << path_record.corner << " "
        << path_record.mode << " " << n(path_record.setup_slack) << " " << n(path_record.hold_slack) << "\n";
  for (const auto& [name, value] : problem.options) out << "option " << name << " " << value << "\n";
  for (const Feedback& feedback : problem.feedback)
    out << "feedback " << feedback.instance << " " << feedback.corner << " " << feedback.mode << " "
        << n(feedback.offset) << "\n";
  for (const std::string& instance : problem.resolve) out << "resolve " << instance << "\n";
  for (const AttachArrival& attach : problem.attach)
    out << "attach " << attach.segment << " " << attach.corner << " " << attach.mode << " " << side_name(attach.side)
        << " " << n(attach.arrival) << " " << n(attach.slew) << "\n";

  close_output(out, path);
}

Plan read_plan(const std::string& path) {
  Plan plan;
  plan.version = read_records(path, "gresik-plan", {2, 3}, [&](const Record& r, int version) {
    const std::string& kind = r.kind();
    if (kind == "target") {
      r.expect(3);
      plan.target[r.text(1)] = r.real(2);
    } else if (kind == "segment") {
      r.expect(5);
      PlanSegment segment;
      segment.id = static_cast<int>(r.integer(1));
      segment.parent = static_cast<int>(r.integer(2));
      segment.group = r.group(3);
      segment.driver = r.text(4);
      plan.segments.push_back(segment);
    } else if (kind == "cell") {
      r.expect(version >= 3 ? 9 : 8);
      PlanCell cell;
      cell.name = r.text(1);
      cell.master = r.text(2);
      cell.origin = {r.integer(3), r.integer(4)};
      cell.orient = r.orient(5, "cell " + cell.name);
      cell.segment = static_cast<int>(r.integer(6));
      const std::string& role = r.text(7);
      if (role == "buffer")
        cell.role = CellRole::Buffer;
      else if (role == "pad")
        cell.role = CellRole::Pad;
      else if (role == "reserve")
        cell.role = CellRole::Reserve;
      else
        r.fail("cell role must be buffer, pad or reserve, found '" + role + "'");
      if (version >= 3 && r.text(8) != flavor_text(cell.master))
        r.fail("cell " + cell.name + " is given flavor " + r.text(8) + ", but its master " + cell.master + " is " +
               flavor_text(cell.master));
      plan.cells.push_back(cell);
    } else if (kind == "swap" && version >= 3) {
      r.expect(5);
      PlanSwap swap{r.text(1), r.text(2), r.text(3), static_cast<int>(r.integer(4))};
      if (swap.from == swap.to || flavor_stem(swap.from) != flavor_stem(swap.to))
        r.fail("swap of " + swap.cell + " from " + swap.from + " to " + swap.to + " is not a change of flavor alone");
      bool placed = false;
      for (const PlanCell& cell : plan.cells) placed |= cell.name == swap.cell && cell.master == swap.to;
      if (!placed) r.fail("swap names " + swap.cell + ", which no earlier cell line holds as a " + swap.to);
      plan.swaps.push_back(swap);
    } else if (kind == "leakage" && version >= 3) {
      r.expect(3);
      if (plan.leakage.count(r.text(1))) r.fail("leakage of corner " + r.text(1) + " is given twice");
      plan.leakage[r.text(1)] = r.real(2);
      if (plan.leakage[r.text(1)] < 0) r.fail("leakage must not be negative");
    } else if (kind == "trim") {
      r.expect(8);
      PlanTrim trim;
      trim.name = r.text(1);
      trim.net = r.text(2);
      trim.driver = r.text(3);
      trim.load = r.text(4);
      trim.length = r.integer(5);
      trim.segment = static_cast<int>(r.integer(6));
      if (trim.length < 0) r.fail("trim length must not be negative");
      const std::string& role = r.text(7);
      if (role == "pad")
        trim.role = CellRole::Pad;
      else if (role == "reserve")
        trim.role = CellRole::Reserve;
      else
        r.fail("trim role must be pad or reserve, found '" + role + "'");
      plan.trims.push_back(trim);
    } else if (kind == "removable") {
      r.expect(5);
      PlanRemoval removal;
      removal.element = r.text(1);
      removal.left = r.integer(2);
      if (removal.left < -1) r.fail("removable left must be -1 or a length");
      removal.slow = r.real(3);
      removal.fast = r.real(4);
      plan.removals.push_back(removal);
    } else if (kind == "net") {
      r.expect(3);
      plan.nets.emplace_back(r.text(1), static_cast<int>(r.integer(2)));
    } else if (kind == "conn") {
      r.expect(4);
      plan.conns.push_back({r.text(1), r.text(2), r.text(3)});
    } else if (kind == "wire") {
      r.expect(7);
      plan.wires.push_back({r.text(1), r.text(2), r.box(3)});
    } else if (kind == "offset") {
      r.expect(4);
      plan.offsets.emplace_back(r.text(1), r.text(2), r.real(3));
    } else if (kind == "predicted") {
      r.expect(9);
      Prediction prediction;
      prediction.instance = r.text(1);
      prediction.corner = r.text(2);
      prediction.mode = r.text(3);
      prediction.side = r.side(4);
      prediction.arrival = r.real(5);
      prediction.slew = r.real(6);
      prediction.insertion = r.real(7);
      prediction.latency = r.real(8);
      plan.predictions.push_back(prediction);
    } else if (kind == "unfixable") {
      r.expect_at_least(2);
      std::string reason;
      for (size_t i = 2; i < r.size(); ++i) reason += (i > 2 ? " " : "") + r.text(i);
      plan.unfixable.emplace_back(r.text(1), reason);
    } else if (kind == "capacitance") {
      r.expect(4);
      plan.capacitance.known = true;
      plan.capacitance.trunk = r.real(1);
      plan.capacitance.trims = r.real(2);
      plan.capacitance.shared = r.real(3);
    } else if (kind == "capacitance_bar") {
      r.expect(4);
      plan.capacitance.baseline = r.real(1);
      plan.capacitance.limit = r.real(2);
      plan.capacitance.margin = r.real(3);
      if (plan.capacitance.baseline <= 0) r.fail("capacitance_bar baseline must be positive");
    } else if (kind == "reserve_range") {
      r.expect(5);
      ReserveRange& range = plan.reserve_range;
      range.known = true;
      range.slow = r.real(1);
      range.fast = r.real(2);
      range.ratio_low = r.real(3);
      range.ratio_high = r.real(4);
      if (range.slow < 0 || range.fast < 0 || range.ratio_high < range.ratio_low)
        r.fail("reserve_range needs magnitudes of zero or more and ratios with low at most high");
    } else {
      r.fail("unknown record '" + kind + "'");
    }
  });
  return plan;
}

void write_plan(const Plan& plan, const std::string& path) {
  std::ofstream out = open_output(path);
  auto n = number_text;

  out << "gresik-plan " << plan_version << "\n";
  for (const auto& [corner, latency] : plan.target) out << "target " << corner << " " << n(latency) << "\n";
  for (const PlanSegment& segment : plan.segments)
    out << "segment " << segment.id << " " << segment.parent << " " << group_name(segment.group) << " "
        << segment.driver << "\n";
  for (const PlanCell& cell : plan.cells)
    out << "cell " << cell.name << " " << cell.master << " " << cell.origin.x << " " << cell.origin.y << " "
        << orient_name(cell.orient) << " " << cell.segment << " " << role_name(cell.role) << " "
        << flavor_text(cell.master) << "\n";
  for (const PlanSwap& swap : plan.swaps)
    out << "swap " << swap.cell << " " << swap.from << " " << swap.to << " " << swap.segment << "\n";
  for (const auto& [net, segment] : plan.nets) out << "net " << net << " " << segment << "\n";
  for (const PlanTrim& trim : plan.trims)
    out << "trim " << trim.name << " " << trim.net << " " << trim.driver << " " << trim.load << " " << trim.length
        << " " << trim.segment << " " << role_name(trim.role) << "\n";
  for (const PlanConn& conn : plan.conns) out << "conn " << conn.net << " " << conn.instance << " " << conn.pin << "\n";
  for (const PlanWire& wire : plan.wires)
    out << "wire " << wire.net << " " << wire.layer << " " << box_text(wire.span) << "\n";
  for (const auto& [instance, corner, offset] : plan.offsets)
    out << "offset " << instance << " " << corner << " " << n(offset) << "\n";
  for (const Prediction& p : plan.predictions)
    out << "predicted " << p.instance << " " << p.corner << " " << p.mode << " " << side_name(p.side) << " "
        << n(p.arrival) << " " << n(p.slew) << " " << n(p.insertion) << " " << n(p.latency) << "\n";
  for (const PlanRemoval& removal : plan.removals)
    out << "removable " << removal.element << " " << removal.left << " " << n(removal.slow) << " " << n(removal.fast)
        << "\n";
  for (const auto& [instance, reason] : plan.unfixable) {
    // the reader splits on white space, so runs of it are written as one space
    std::istringstream words(reason);
    out << "unfixable " << instance;
    for (std::string word; words >> word;) out << " " << word;
    out << "\n";
  }
  if (plan.capacitance.known) {
    const PlanCapacitance& capacitance = plan.capacitance;
    out << "capacitance " << n(capacitance.trunk) << " " << n(capacitance.trims) << " " << n(capacitance.shared)
        << "\n";
    if (capacitance.baseline > 0)
      out << "capacitance_bar " << n(capacitance.baseline) << " " << n(capacitance.limit) << " "
          << n(capacitance.margin) << "\n";
  }
  if (plan.reserve_range.known) {
    const ReserveRange& range = plan.reserve_range;
    out << "reserve_range " << n(range.slow) << " " << n(range.fast) << " " << n(range.ratio_low) << " "
        << n(range.ratio_high) << "\n";
  }
  for (const auto& [corner, leakage] : plan.leakage) out << "leakage " << corner << " " << n(leakage) << "\n";

  close_output(out, path);
}

}  // namespace gresik
