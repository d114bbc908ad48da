#include "gresik/incremental.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <limits>
#include <tuple>

#include "gresik/error.h"
#include "gresik/liberty.h"

namespace gresik {

namespace {

const char* group_text(Group group) { return group == Group::Main ? "main" : "half"; }

std::string ps_text(double value, bool sign = false) {
  char text[32];
  std::snprintf(text, sizeof text, sign ? "%+.2f" : "%.2f", value);
  return text;
}

// the first conn of a net is its driver
std::map<std::string, PlanConn> net_drivers(const Plan& plan) {
  std::map<std::string, PlanConn> drivers;
  for (const PlanConn& conn : plan.conns) drivers.emplace(conn.net, conn);
  return drivers;
}

const PlanSegment& segment_of(const Plan& plan, int id) {
  for (const PlanSegment& segment : plan.segments)
    if (segment.id == id) return segment;
  throw Error(7, "the previous plan has no segment " + std::to_string(id));
}

// highest number of the tool's names in a group, as in gcts_half_pad_12 or gcts_net_main_3
long highest_number(const std::vector<std::string>& names, const std::string& prefix) {
  long highest = -1;
  for (const std::string& name : names) {
    if (name.compare(0, prefix.size(), prefix) != 0) continue;
    size_t underscore = name.rfind('_');
    if (underscore == std::string::npos || underscore + 1 >= name.size()) continue;
    const std::string digits = name.substr(underscore + 1);
    if (digits.find_first_not_of("0123456789") != std::string::npos) continue;
    highest = std::max(highest, std::stol(digits));
  }
  return highest;
}

double skew_bar(const Problem& problem) {
  if (problem.modes.empty()) throw Error(8, "the problem names no mode");
  return 0.04 * problem.modes.front().period;
}

// planned latency of each held instance at the two schedule corners,
// averaged over the late and early sides in the first mode, less what it wants
std::map<std::string, std::array<double, 2>> planned_errors(const Problem& problem, const Plan& plan,
                                                            const PlanHold& hold) {
  std::map<std::string, std::array<double, 2>> sum, errors;
  std::map<std::string, std::array<int, 2>> seen;
  int corners = std::min<int>(2, static_cast<int>(problem.corners.size()));
  for (const Prediction& prediction : plan.predictions) {
    if (!hold.instances.count(prediction.instance) || prediction.mode != problem.modes.front().name) continue;
    for (int c = 0; c < corners; ++c) {
      if (prediction.corner != problem.corners[c].name) continue;
      sum[prediction.instance][c] += prediction.latency;
      seen[prediction.instance][c] += 1;
    }
  }
  for (const std::string& instance : hold.instances) {
    for (int c = 0; c < corners; ++c) {
      const std::string& corner = problem.corners[c].name;
      if (!seen.count(instance) || seen[instance][c] == 0)
        throw Error(8, "the plan of " + instance + " has no prediction at corner " + corner);
      double offset = 0;
      auto found = hold.offset.find(instance);
      if (found != hold.offset.end() && found->second.count(corner)) offset = found->second.at(corner);
      errors[instance][c] = sum[instance][c] / seen[instance][c] - (hold.target.at(corner) + offset);
    }
    if (corners < 2) errors[instance][1] = errors[instance][0];
  }
  return errors;
}

}  // namespace

std::map<int, std::set<std::string>> segment_owners(const Plan& plan) {
  std::map<int, int> parent;
  std::map<int, std::set<std::string>> owners;
  for (const PlanSegment& segment : plan.segments) {
    parent[segment.id] = segment.parent;
    owners[segment.id];
  }
  std::map<std::string, int> net_segment;
  for (const auto& [net, segment] : plan.nets) net_segment[net] = segment;
  std::set<std::string> cells;
  for (const PlanCell& cell : plan.cells) cells.insert(cell.name);
  std::map<std::string, PlanConn> drivers = net_drivers(plan);

  for (const PlanConn& conn : plan.conns) {
    const PlanConn& driver = drivers.at(conn.net);
    if ((driver.instance == conn.instance && driver.pin == conn.pin) || conn.instance == "PIN" ||
        cells.count(conn.instance))
      continue;
    auto found = net_segment.find(conn.net);
    if (found == net_segment.end()) throw Error(7, "conn names net " + conn.net + ", which no net record declares");
    int steps = 0;
    for (int segment = found->second; segment >= 0; segment = parent.at(segment)) {
      if (!parent.count(segment)) throw Error(7, "net " + conn.net + " is in segment " + std::to_string(segment) +
                                                     ", which no segment record declares");
      owners[segment].insert(conn.instance);
      if (++steps > static_cast<int>(parent.size())) throw Error(7, "the plan's segments form a loop");
    }
  }
  return owners;
}

RemovalScope removal_scope(const Plan& previous, const std::set<std::string>& resolve) {
  RemovalScope scope;
  for (const auto& [segment, owners] : segment_owners(previous)) {
    if (owners.empty()) continue;
    bool inside = std::all_of(owners.begin(), owners.end(), [&](const std::string& name) { return resolve.count(name); });
    if (inside) scope.removed_segments.insert(segment);
  }
  for (const PlanSegment& segment : previous.segments)
    if (scope.removed_segments.count(segment.id) &&
        (segment.parent < 0 || !scope.removed_segments.count(segment.parent)))
      scope.subtrees.push_back(segment.id);
  for (const PlanCell& cell : previous.cells)
    if (scope.removed_segments.count(cell.segment)) scope.removed_cells.insert(cell.name);
  for (const auto& [net, segment] : previous.nets)
    if (scope.removed_segments.count(segment)) scope.removed_nets.insert(net);
  return scope;
}

std::vector<InsertionChange> insertion_changes(const Problem& problem, const Plan& previous) {
  std::vector<LibrarySet> libraries;
  for (const Corner& corner : problem.corners) {
    LibrarySet set;
    for (const std::string& path : corner.liberty_files) set.add(read_liberty(path));
    libraries.push_back(std::move(set));
  }
  std::map<std::string, const Partition*> partitions;
  for (const Partition& partition : problem.partitions) partitions[partition.instance] = &partition;

  std::map<std::string, InsertionChange> largest;
  for (const Prediction& prediction : previous.predictions) {
    auto partition = partitions.find(prediction.instance);
    if (partition == partitions.end())
      throw Error(8, "the previous plan predicts " + prediction.instance + ", which is not a partition on the trunk");
    int c = -1;
    for (size_t i = 0; i < problem.corners.size(); ++i)
      if (problem.corners[i].name == prediction.corner) c = static_cast<int>(i);
    if (c < 0) throw Error(8, "the previous plan predicts corner " + prediction.corner + ", which -corners does not list");
    const Partition& here = *partition->second;
    double now = insertion_delay(libraries[c], here.master, here.clock_pin.pin, prediction.slew);
    double difference = now - prediction.insertion;
    auto found = largest.find(here.instance);
    if (found == largest.end() || std::fabs(difference) > std::fabs(found->second.difference))
      largest[here.instance] = {here.instance, prediction.corner, prediction.mode, difference};
  }

  std::vector<InsertionChange> changes;
  for (const Partition& partition : problem.partitions) {
    auto found = largest.find(partition.instance);
    if (found == largest.end())
      throw Error(8, "the previous plan has no prediction for " + partition.instance +
                         ", so it was made for another design");
    changes.push_back(found->second);
  }
  return changes;
}

namespace {

// one part of the incremental plan: the removed subtrees it replaces and the
// problem and hold it is planned with
struct Part {
  std::vector<int> subtrees;
  Problem problem;
  PlanHold hold;
  bool reserve = false;
  HeldWants wants;  // of the plan kept without feedback
};

class Splice {
 public:
  Splice(const Problem& problem, const Plan& previous) : problem_(problem), previous_(previous) {}
  Plan run();

 private:
  const Problem& problem_;
  const Plan& previous_;
  RemovalScope scope_;
  std::map<int, std::set<std::string>> owners_;
  std::set<std::string> resolve_;
  double band_ = 0;

  void check_changes() const;
  bool swap_flavors(Plan& swapped) const;
  Part make_part(const std::vector<int>& subtrees, const std::vector<PlanCell>& placed) const;
  Plan plan_part(Part& part) const;
  void check_absorbed(const std::vector<std::pair<Part, Plan>>& parts) const;
};

void Splice::check_changes() const {
  double share = problem_.option("model_share_ps", skew_bar(problem_) / 9);
  for (const InsertionChange& change : insertion_changes(problem_, previous_)) {
    if (std::fabs(change.difference) <= share || resolve_.count(change.instance)) continue;
    throw Error(8, change.instance + " is not named in -instances, but its modeled insertion delay differs from the "
                                     "previous plan's by " +
                       ps_text(change.difference, true) + " ps at corner " + change.corner + " (mode " +
                       change.mode + "), more than the model share of " + ps_text(share) + " ps");
  }
}

Part Splice::make_part(const std::vector<int>& subtrees, const std::vector<PlanCell>& placed) const {
  Part part;
  part.subtrees = subtrees;
  part.problem = problem_;
  Problem& sub = part.problem;
  sub.resolve.clear();
  sub.attach.clear();

  part.hold.target = previous_.target;
  for (const auto& [instance, corner, offset] : previous_.offsets) part.hold.offset[instance][corner] = offset;
  for (int id : subtrees)
    for (const std::string& instance : owners_.at(id)) part.hold.instances.insert(instance);
  sub.feedback.clear();
  for (const Feedback& record : problem_.feedback)
    if (part.hold.instances.count(record.instance)) sub.feedback.push_back(record);

  // new cells of the parts already planned take their sites; their names
  // are the part's own and may repeat a kept cell's
  for (size_t k = 0; k < placed.size(); ++k) {
    const PlanCell& cell = placed[k];
    for (const CatalogCell& catalog : problem_.cells)
      if (catalog.master == cell.master)
        sub.occupied["planned " + std::to_string(k)] = {cell.origin.x, cell.origin.y, cell.origin.x + catalog.width,
                                                         cell.origin.y + catalog.height};
  }

  const PlanSegment& first = segment_of(previous_, subtrees.front());
  bool group_root = first.parent < 0;
  if (group_root) {
    std::set<Group> groups;
    for (int id : subtrees) groups.insert(segment_of(previous_, id).group);
    sub.starts.clear();
    for (const GroupStart& start : problem_.starts)
      if (groups.count(start.group)) sub.starts.push_back(start);
    part.reserve = groups.count(Group::Half) > 0;
    if (!part.reserve) {
      sub.options["reserve_slow_ps"] = "0";
      sub.options["reserve_fast_ps"] = "0";
    }
    return part;
  }

  // a subtree below a kept segment starts at the cell that drove it, or at
  // the group start where no cell did
  sub.options["reserve_slow_ps"] = "0";
  sub.options["reserve_fast_ps"] = "0";
  sub.starts.clear();
  for (const GroupStart& start : problem_.starts)
    if (start.group == first.group && first.driver == "root") sub.starts.push_back(start);
  if (first.driver == "root") {
    if (sub.starts.empty())
      throw Error(8, std::string("the ") + group_text(first.group) + " group has no start in the design");
    return part;
  }

  const PlanCell* driver = nullptr;
  for (const PlanCell& cell : previous_.cells)
    if (cell.name == first.driver) driver = &cell;
  if (!driver)
    throw Error(7, "segment " + std::to_string(first.id) + " is driven by " + first.driver +
                       ", which the previous plan does not hold");
  const CatalogCell* catalog = nullptr;
  for (const CatalogCell& cell : problem_.cells)
    if (cell.master == driver->master) catalog = &cell;
  if (!catalog)
    throw Error(8, "kept cell " + driver->name + " is a " + driver->master + ", which -cells does not list");
  sub.starts.push_back({first.group, driver->name, catalog->output_pin});
  sub.root_stages = {{first.group, 0, driver->name, driver->master, StageKind::PortBuffer}};
  sub.root_arrivals.clear();
  for (const AttachArrival& attach : problem_.attach)
    if (attach.segment == first.id)
      sub.root_arrivals.push_back({first.group, attach.corner, attach.mode, attach.side, attach.arrival, attach.slew});
  for (const Corner& corner : problem_.corners)
    for (const Mode& mode : problem_.modes)
      for (Side side : {Side::Late, Side::Early}) {
        bool found = false;
        for (const RootArrival& arrival : sub.root_arrivals)
          found |= arrival.corner == corner.name && arrival.mode == mode.name && arrival.side == side;
        if (!found)
          throw Error(8, "no attach record for segment " + std::to_string(first.id) + " at corner " + corner.name +
                             " mode " + mode.name + (side == Side::Late ? " late" : " early"));
      }
  return part;
}

// A kept cell of the re-solved segments may take another flavor of its
// master in place, on its site and nets, which moves every instance below it
// by the difference of the two flavors' chain stage delays. Only cells that
// drive one load over a short net are swapped (pads, and the reserve's
// removable cells that drive no trim), because their transition does not
// need timing again; span buffers, last drivers and trim drivers keep their
// flavor. The swaps are chosen, cells on shared segments first and each
// instance's own cells under them, to bring every re-solved instance within
// half the balance band of its kept target and offset, with the fewest
// swaps. When no choice does, the segments are planned again instead.
constexpr double short_net_um = 20;

bool Splice::swap_flavors(Plan& swapped) const {
  int corners = static_cast<int>(problem_.corners.size());
  if (corners == 0) return false;
  int schedule[2] = {0, corners > 1 ? 1 : 0};

  // cells that may be swapped, with the other flavors the list holds
  std::map<std::string, std::vector<std::string>> stems;
  for (const CatalogCell& cell : problem_.cells)
    if (cell.kind != CellKind::Inverter) stems[flavor_stem(cell.master)].push_back(cell.master);
  bool flavored = false;
  for (const PlanCell& cell : previous_.cells)
    flavored |= scope_.removed_cells.count(cell.name) && stems[flavor_stem(cell.master)].size() > 1;
  if (!flavored) return false;
  std::map<std::string, std::vector<double>> delays = catalog_chain_delays(problem_);
  std::set<std::string> trim_drivers;
  for (const PlanTrim& trim : previous_.trims) trim_drivers.insert(trim.driver);
  std::set<std::string> removable;
  for (const PlanRemoval& removal : previous_.removals) removable.insert(removal.element);
  std::map<std::string, std::vector<std::string>> loads;  // by driver cell
  std::map<std::string, std::string> output_net;
  std::map<std::string, PlanConn> drivers = net_drivers(previous_);
  for (const PlanConn& conn : previous_.conns) {
    const PlanConn& driver = drivers.at(conn.net);
    if (driver.instance == conn.instance && driver.pin == conn.pin) {
      output_net[conn.instance] = conn.net;
      continue;
    }
    loads[driver.instance].push_back(conn.instance);
  }
  std::map<std::string, double> net_length;  // um
  for (const PlanWire& wire : previous_.wires)
    net_length[wire.net] += static_cast<double>(wire.span.x1 - wire.span.x0 + wire.span.y1 - wire.span.y0) /
                            std::max(1L, problem_.dbu);

  struct Candidate {
    const PlanCell* cell = nullptr;
    std::vector<std::string> options;
    std::vector<std::string> below;
  };
  std::vector<Candidate> shared;
  std::map<std::string, std::vector<Candidate>> own;
  bool any = false;
  for (const PlanCell& cell : previous_.cells) {
    if (!scope_.removed_cells.count(cell.name) || !delays.count(cell.master) || trim_drivers.count(cell.name)) continue;
    bool pad = cell.role == CellRole::Pad || (cell.role == CellRole::Reserve && removable.count(cell.name));
    auto net = output_net.find(cell.name);
    if (!pad || net == output_net.end() || loads[cell.name].size() != 1 || net_length[net->second] > short_net_um)
      continue;
    Candidate candidate;
    candidate.cell = &cell;
    for (const std::string& other : stems[flavor_stem(cell.master)])
      if (other != cell.master) candidate.options.push_back(other);
    if (candidate.options.empty()) continue;
    any = true;
    const std::set<std::string>& fed = owners_.at(cell.segment);
    candidate.below.assign(fed.begin(), fed.end());
    if (candidate.below.size() > 1)
      shared.push_back(candidate);
    else
      own[candidate.below.front()].push_back(candidate);
  }
  if (!any) return false;

  // what each re-solved instance is off its kept target and offset with the
  // new views, late and early sides of the first mode averaged, measured
  // correction included
  std::vector<LibrarySet> libraries;
  for (const Corner& corner : problem_.corners) {
    LibrarySet set;
    for (const std::string& path : corner.liberty_files) set.add(read_liberty(path));
    libraries.push_back(std::move(set));
  }
  std::map<std::string, const Partition*> partitions;
  for (const Partition& partition : problem_.partitions) partitions[partition.instance] = &partition;
  std::map<std::string, std::map<std::string, double>> offset;
  for (const auto& [instance, corner, value] : previous_.offsets) offset[instance][corner] = value;
  std::map<std::string, std::array<double, 2>> error, correction;
  std::map<std::string, std::array<int, 2>> seen;
  for (const Prediction& prediction : previous_.predictions) {
    if (!resolve_.count(prediction.instance) || prediction.mode != problem_.modes.front().name) continue;
    for (int slot : {0, 1}) {
      int c = schedule[slot];
      if (prediction.corner != problem_.corners[c].name) continue;
      const Partition& partition = *partitions.at(prediction.instance);
      double insertion = insertion_delay(libraries[c], partition.master, partition.clock_pin.pin, prediction.slew);
      error[prediction.instance][slot] += prediction.arrival + insertion;
      seen[prediction.instance][slot] += 1;
    }
  }
  for (const std::string& instance : resolve_)
    for (int slot : {0, 1}) {
      const std::string& corner = problem_.corners[schedule[slot]].name;
      if (seen[instance][slot] == 0) return false;
      double& measured = correction[instance][slot];
      int records = 0;
      for (const Feedback& record : problem_.feedback)
        if (record.instance == instance && record.corner == corner) {
          measured += record.offset;
          ++records;
        }
      if (records > 0) measured /= records;
      double kept = previous_.target.at(corner) + (offset[instance].count(corner) ? offset[instance][corner] : 0.0);
      error[instance][slot] = error[instance][slot] / seen[instance][slot] + measured - kept;
    }

  auto step_of = [&](const std::string& from, const std::string& to, int slot) {
    return delays.at(to)[schedule[slot]] - delays.at(from)[schedule[slot]];
  };

  // every choice for a list of cells, as (slow, fast) sums with their swap
  // counts, the list cut where the choices would pass a few thousand
  struct Choice {
    std::vector<int> pick;  // per cell, an index into its options or -1
    std::array<double, 2> sum = {0, 0};
    int swaps = 0;
  };
  auto choices = [&](const std::vector<Candidate>& cells, const std::string& instance) {
    std::vector<Choice> all = {{std::vector<int>(cells.size(), -1), {0, 0}, 0}};
    for (size_t k = 0; k < cells.size(); ++k) {
      if (all.size() * (cells[k].options.size() + 1) > 4096) break;
      size_t before = all.size();
      for (size_t o = 0; o < cells[k].options.size(); ++o)
        for (size_t i = 0; i < before; ++i) {
          Choice next = all[i];
          next.pick[k] = static_cast<int>(o);
          next.swaps += 1;
          if (instance.empty() || std::count(cells[k].below.begin(), cells[k].below.end(), instance))
            for (int slot : {0, 1}) next.sum[slot] += step_of(cells[k].cell->master, cells[k].options[o], slot);
          all.push_back(next);
        }
    }
    return all;
  };

  // shared choices outside, each instance's own cells under them
  std::map<std::string, std::vector<Choice>> own_choices;
  for (const std::string& instance : resolve_) own_choices[instance] = choices(own[instance], instance);
  std::vector<Choice> shared_choices = choices(shared, "");
  double best_worst = std::numeric_limits<double>::infinity();
  int best_swaps = 0;
  size_t best_shared = 0;
  std::map<std::string, size_t> best_own;
  for (size_t a = 0; a < shared_choices.size(); ++a) {
    double worst = 0;
    int swaps = shared_choices[a].swaps;
    std::map<std::string, size_t> picks;
    for (const std::string& instance : resolve_) {
      std::array<double, 2> moved = error[instance];
      for (size_t k = 0; k < shared.size(); ++k)
        if (shared_choices[a].pick[k] >= 0 &&
            std::count(shared[k].below.begin(), shared[k].below.end(), instance))
          for (int slot : {0, 1})
            moved[slot] += step_of(shared[k].cell->master, shared[k].options[shared_choices[a].pick[k]], slot);
      double least = std::numeric_limits<double>::infinity();
      int least_swaps = 0;
      size_t pick = 0;
      const std::vector<Choice>& mine = own_choices[instance];
      for (size_t o = 0; o < mine.size(); ++o) {
        double left = std::max(std::fabs(moved[0] + mine[o].sum[0]), std::fabs(moved[1] + mine[o].sum[1]));
        if (left < least - 1e-9 || (left < least + 1e-9 && mine[o].swaps < least_swaps)) {
          least = left;
          least_swaps = mine[o].swaps;
          pick = o;
        }
      }
      worst = std::max(worst, least);
      swaps += least_swaps;
      picks[instance] = pick;
    }
    bool inside = worst <= band_ / 2, best_inside = best_worst <= band_ / 2;
    bool fewer = swaps < best_swaps || (swaps == best_swaps && worst < best_worst - 1e-9);
    if ((inside && !best_inside) || (inside && fewer) || (!inside && !best_inside && worst < best_worst - 1e-9)) {
      best_worst = worst;
      best_swaps = swaps;
      best_shared = a;
      best_own = picks;
    }
  }
  if (best_worst > band_ / 2) return false;

  // the previous plan with the chosen cells in their new flavors
  std::map<std::string, std::string> to;
  for (size_t k = 0; k < shared.size(); ++k)
    if (shared_choices[best_shared].pick[k] >= 0)
      to[shared[k].cell->name] = shared[k].options[shared_choices[best_shared].pick[k]];
  for (const std::string& instance : resolve_) {
    const Choice& choice = own_choices[instance][best_own[instance]];
    for (size_t k = 0; k < own[instance].size(); ++k)
      if (choice.pick[k] >= 0) to[own[instance][k].cell->name] = own[instance][k].options[choice.pick[k]];
  }

  swapped = previous_;
  swapped.version = 3;
  swapped.swaps.clear();
  swapped.capacitance = PlanCapacitance{};
  swapped.reserve_range = ReserveRange{};
  std::map<std::string, std::vector<double>> moved;  // per instance and corner, ps of trunk delay
  for (PlanCell& cell : swapped.cells) {
    auto change = to.find(cell.name);
    if (change == to.end()) continue;
    swapped.swaps.push_back({cell.name, cell.master, change->second, cell.segment});
    for (const std::string& instance : owners_.at(cell.segment)) {
      std::vector<double>& shift = moved[instance];
      shift.resize(corners, 0.0);
      for (int c = 0; c < corners; ++c) shift[c] += delays.at(change->second)[c] - delays.at(cell.master)[c];
    }
    for (PlanRemoval& removal : swapped.removals)
      if (removal.element == cell.name && removal.left < 0) {
        removal.slow = delays.at(change->second)[schedule[0]];
        removal.fast = delays.at(change->second)[schedule[1]];
      }
    cell.master = change->second;
  }
  for (Prediction& prediction : swapped.predictions) {
    if (!resolve_.count(prediction.instance)) continue;
    int c = 0;
    while (c < corners && problem_.corners[c].name != prediction.corner) ++c;
    if (c == corners) continue;
    const Corner& corner = problem_.corners[c];
    double derate = prediction.side == Side::Late ? 1 + corner.derate : 1 - corner.derate;
    if (moved.count(prediction.instance)) prediction.arrival += derate * moved[prediction.instance][c];
    for (int slot : {0, 1})
      if (c == schedule[slot] && (slot == 0 || corners > 1))
        prediction.arrival += correction[prediction.instance][slot];
    const Partition& partition = *partitions.at(prediction.instance);
    prediction.insertion = insertion_delay(libraries[c], partition.master, partition.clock_pin.pin, prediction.slew);
    prediction.latency = prediction.arrival + prediction.insertion;
  }

  // a re-solved instance now within the band keeps only a limit as its reason
  std::vector<std::pair<std::string, std::string>> unfixable;
  for (const auto& entry : swapped.unfixable)
    if (!resolve_.count(entry.first) || entry.second.rfind("transition", 0) == 0 || entry.second.rfind("load", 0) == 0)
      unfixable.push_back(entry);
  swapped.unfixable = unfixable;

  std::vector<std::string> masters;
  for (const PlanCell& cell : swapped.cells) masters.push_back(cell.master);
  swapped.leakage.clear();
  for (int c = 0; c < corners; ++c) swapped.leakage[problem_.corners[c].name] = total_leakage(libraries[c], masters);
  return true;
}

// A re-planned reserve starts at its full size and gives up, at each corner,
// what the branches below it need to keep their floor of pads of their own,
// or the lateness that all of them share, where a full plan would move its
// target instead. The reserve is a chain of whole cells, so a request can
// give the same chain or a worse fit; the best fit is kept, and two requests
// without a better one end the search. The choice is made without feedback,
// so that every refinement round keeps the first round's reserve.
Plan Splice::plan_part(Part& part) const {
  Problem bare = part.problem;
  bare.feedback.clear();
  HeldWants wants;
  PlanHold hold = part.hold;
  hold.wants = &wants;
  Plan plan = plan_trunk(bare, hold);
  part.wants = wants;
  if (!part.reserve) return plan;

  // a branch short of its floor counts before any error of the fit
  auto worst_error = [&](const Plan& candidate) {
    double worst = 0, short_of_floor = 0;
    for (const auto& [instance, error] : planned_errors(problem_, candidate, part.hold))
      worst = std::max({worst, std::fabs(error[0]), std::fabs(error[1])});
    for (const auto& [instance, added] : wants.added)
      for (int c : {0, 1}) short_of_floor = std::max(short_of_floor, wants.floor[c] - added[c] - band_ / 4);
    return 1000 * short_of_floor + worst;
  };
  double reserve[2] = {problem_.option("reserve_slow_ps", 70.0), problem_.option("reserve_fast_ps", 40.0)};
  Plan best = plan;
  double best_error = worst_error(plan), best_reserve[2] = {reserve[0], reserve[1]};
  int without_gain = 0;
  for (int attempt = 0; attempt < 8 && without_gain < 2; ++attempt) {
    double give[2] = {0, 0}, common[2];
    for (int c : {0, 1}) common[c] = std::numeric_limits<double>::infinity();
    for (const auto& [instance, added] : wants.added)
      for (int c : {0, 1}) give[c] = std::max(give[c], wants.floor[c] - added[c]);
    for (const auto& [instance, error] : planned_errors(problem_, plan, part.hold))
      for (int c : {0, 1}) common[c] = std::min(common[c], error[c]);
    for (int c : {0, 1}) give[c] = std::max(give[c], common[c]);
    if (std::max(give[0], give[1]) <= band_ / 4) break;
    double smaller[2] = {std::max(0.0, reserve[0] - std::max(0.0, give[0])),
                         std::max(0.0, reserve[1] - std::max(0.0, give[1]))};
    if (std::fabs(smaller[0] - reserve[0]) < 0.05 && std::fabs(smaller[1] - reserve[1]) < 0.05) break;
    reserve[0] = smaller[0];
    reserve[1] = smaller[1];
    bare.options["reserve_slow_ps"] = ps_text(reserve[0]);
    bare.options["reserve_fast_ps"] = ps_text(reserve[1]);
    plan = plan_trunk(bare, hold);
    double error = worst_error(plan);
    if (error < best_error - 0.01) {
      best = plan;
      best_error = error;
      best_reserve[0] = reserve[0];
      best_reserve[1] = reserve[1];
      part.wants = wants;
      without_gain = 0;
    } else {
      ++without_gain;
    }
  }
  part.problem.options["reserve_slow_ps"] = ps_text(best_reserve[0]);
  part.problem.options["reserve_fast_ps"] = ps_text(best_reserve[1]);
  return best;
}

// A branch that can't keep its floor of pads of its own, with the reserve
// above it given up as far as it goes, has more delay than it can lose.
void Splice::check_absorbed(const std::vector<std::pair<Part, Plan>>& parts) const {
  int corners = std::min<int>(2, static_cast<int>(problem_.corners.size()));
  double worst[2] = {0, 0};
  std::string who[2];
  for (const auto& [part, plan] : parts)
    for (const auto& [instance, added] : part.wants.added)
      for (int c = 0; c < corners; ++c) {
        double need = part.wants.floor[c] - added[c];
        if (who[c].empty() || need > worst[c]) {
          worst[c] = need;
          who[c] = instance;
        }
      }
  if (std::max(worst[0], worst[1]) <= band_ / 4) return;
  std::string message = "the re-solved segments can't absorb the change, shortfall";
  for (int c = 0; c < corners; ++c)
    message += std::string(c ? "," : "") + " corner " + problem_.corners[c].name + " " +
               ps_text(std::max(0.0, worst[c])) + " ps (" + who[c] + ")";
  message += ", beyond the reserve and the pads above the floor";
  throw Error(9, message);
}

Plan Splice::run() {
  band_ = problem_.option("balance_band_ps", skew_bar(problem_) / 7);
  std::set<std::string> partitions;
  for (const Partition& partition : problem_.partitions) partitions.insert(partition.instance);
  for (const std::string& instance : problem_.resolve) {
    if (!partitions.count(instance))
      throw Error(8, "-instances names " + instance + ", which is not a partition instance on the trunk");
    resolve_.insert(instance);
  }
  if (resolve_.empty()) throw Error(8, "-incremental needs -instances");
  check_changes();

  owners_ = segment_owners(previous_);
  scope_ = removal_scope(previous_, resolve_);
  Plan swapped;
  if (swap_flavors(swapped)) return swapped;
  std::vector<std::vector<int>> groups;
  std::vector<int> roots;
  for (int id : scope_.subtrees)
    if (segment_of(previous_, id).parent < 0) roots.push_back(id);
  if (!roots.empty()) groups.push_back(roots);
  for (int id : scope_.subtrees)
    if (segment_of(previous_, id).parent >= 0) groups.push_back({id});

  // every part is planned without feedback first, and the change must be
  // absorbed before any part is planned with it
  std::vector<std::pair<Part, Plan>> parts;
  std::vector<PlanCell> placed;
  for (const std::vector<int>& subtrees : groups) {
    Part part = make_part(subtrees, placed);
    Plan plan = plan_part(part);
    placed.insert(placed.end(), plan.cells.begin(), plan.cells.end());
    parts.emplace_back(std::move(part), std::move(plan));
  }
  check_absorbed(parts);
  if (!problem_.feedback.empty()) {
    placed.clear();
    for (auto& [part, plan] : parts) {
      Part again = make_part(part.subtrees, placed);
      again.problem.options = part.problem.options;
      again.reserve = part.reserve;
      plan = plan_trunk(again.problem, again.hold);
      placed.insert(placed.end(), plan.cells.begin(), plan.cells.end());
    }
  }

  // the kept records, in their order
  Plan merged;
  merged.target = previous_.target;
  merged.offsets = previous_.offsets;
  for (const PlanSegment& segment : previous_.segments)
    if (!scope_.removed_segments.count(segment.id)) merged.segments.push_back(segment);
  for (const PlanCell& cell : previous_.cells)
    if (!scope_.removed_cells.count(cell.name)) merged.cells.push_back(cell);
  for (const auto& net : previous_.nets)
    if (!scope_.removed_nets.count(net.first)) merged.nets.push_back(net);
  for (const PlanConn& conn : previous_.conns)
    if (!scope_.removed_nets.count(conn.net) && !scope_.removed_cells.count(conn.instance))
      merged.conns.push_back(conn);
  for (const PlanWire& wire : previous_.wires)
    if (!scope_.removed_nets.count(wire.net)) merged.wires.push_back(wire);
  for (const Prediction& prediction : previous_.predictions)
    if (!resolve_.count(prediction.instance)) merged.predictions.push_back(prediction);
  for (const auto& entry : previous_.unfixable)
    if (!resolve_.count(entry.first)) merged.unfixable.push_back(entry);

  // new names continue after the previous plan's, removed ones included
  std::vector<std::string> cell_names, net_names;
  for (const PlanCell& cell : previous_.cells) cell_names.push_back(cell.name);
  for (const auto& net : previous_.nets) net_names.push_back(net.first);
  long next_cell[2], next_net[2];
  for (Group group : {Group::Main, Group::Half}) {
    int g = static_cast<int>(group);
    next_cell[g] = highest_number(cell_names, std::string("gcts_") + group_text(group) + "_") + 1;
    next_net[g] = highest_number(net_names, std::string("gcts_net_") + group_text(group) + "_") + 1;
  }
  int next_segment = 0;
  for (const PlanSegment& segment : previous_.segments) next_segment = std::max(next_segment, segment.id + 1);

  std::map<std::string, PlanConn> kept_drivers;
  for (const auto& [net, driver] : net_drivers(previous_))
    if (!scope_.removed_nets.count(net)) kept_drivers[net] = driver;

  for (const auto& [part, plan] : parts) {
    std::map<int, int> segment_map;
    std::map<std::string, std::string> cell_map, net_map;
    std::map<int, const PlanSegment*> replaced;  // sub-plan root segment to the removed one
    std::map<Group, std::string> start_driver;
    for (const PlanSegment& segment : plan.segments) {
      segment_map[segment.id] = next_segment++;
      if (segment.parent >= 0) continue;
      for (int id : part.subtrees)
        if (segment_of(previous_, id).group == segment.group) replaced[segment.id] = &segment_of(previous_, id);
      if (!replaced.count(segment.id))
        throw Error(8, std::string("the re-planned ") + group_text(segment.group) + " group replaces no segment");
      start_driver[segment.group] = replaced.at(segment.id)->driver;
    }
    for (const PlanCell& cell : plan.cells) {
      int g = 0;
      for (const PlanSegment& segment : plan.segments)
        if (segment.id == cell.segment) g = static_cast<int>(segment.group);
      std::string prefix = cell.name.substr(0, cell.name.rfind('_') + 1);
      cell_map[cell.name] = prefix + std::to_string(next_cell[g]++);
    }
    auto cell_name = [&](const std::string& name) {
      auto found = cell_map.find(name);
      return found == cell_map.end() ? name : found->second;
    };

    std::set<std::string> merged_nets;
    std::map<std::string, PlanConn> drivers = net_drivers(plan);
    for (const auto& [net, segment] : plan.nets) {
      const PlanConn& driver = drivers.at(net);
      std::string kept;
      for (const auto& [name, kept_driver] : kept_drivers)
        if (kept_driver.instance == cell_name(driver.instance) && kept_driver.pin == driver.pin) kept = name;
      if (!kept.empty()) {
        net_map[net] = kept;
        merged_nets.insert(net);
        continue;
      }
      Group group = Group::Main;
      for (const PlanSegment& item : plan.segments)
        if (item.id == segment) group = item.group;
      net_map[net] = std::string("gcts_net_") + group_text(group) + "_" + std::to_string(next_net[static_cast<int>(group)]++);
    }

    for (const PlanSegment& segment : plan.segments) {
      PlanSegment copy = segment;
      copy.id = segment_map.at(segment.id);
      if (segment.parent < 0) {
        copy.parent = replaced.at(segment.id)->parent;
        copy.driver = replaced.at(segment.id)->driver;
      } else {
        copy.parent = segment_map.at(segment.parent);
        copy.driver = segment.driver == "root" ? start_driver.at(segment.group) : cell_name(segment.driver);
      }
      merged.segments.push_back(copy);
    }
    for (const PlanCell& cell : plan.cells) {
      PlanCell copy = cell;
      copy.name = cell_map.at(cell.name);
      copy.segment = segment_map.at(cell.segment);
      merged.cells.push_back(copy);
    }
    for (const auto& [net, segment] : plan.nets)
      if (!merged_nets.count(net)) merged.nets.emplace_back(net_map.at(net), segment_map.at(segment));
    for (const PlanConn& conn : plan.conns) {
      const PlanConn& driver = drivers.at(conn.net);
      if (merged_nets.count(conn.net) && driver.instance == conn.instance && driver.pin == conn.pin) continue;
      merged.conns.push_back({net_map.at(conn.net), cell_name(conn.instance), conn.pin});
    }
    for (const PlanWire& wire : plan.wires) merged.wires.push_back({net_map.at(wire.net), wire.layer, wire.span});
    for (const Prediction& prediction : plan.predictions)
      if (part.hold.instances.count(prediction.instance)) merged.predictions.push_back(prediction);
    for (const auto& entry : plan.unfixable)
      if (part.hold.instances.count(entry.first)) merged.unfixable.push_back(entry);
  }

  std::vector<std::string> masters;
  for (const PlanCell& cell : merged.cells) masters.push_back(cell.master);
  for (const Corner& corner : problem_.corners) {
    LibrarySet libraries;
    for (const std::string& path : corner.liberty_files) libraries.add(read_liberty(path));
    merged.leakage[corner.name] = total_leakage(libraries, masters);
  }

  std::map<std::string, int> instance_order, corner_order, mode_order;
  for (size_t p = 0; p < problem_.partitions.size(); ++p) instance_order[problem_.partitions[p].instance] = static_cast<int>(p);
  for (size_t c = 0; c < problem_.corners.size(); ++c) corner_order[problem_.corners[c].name] = static_cast<int>(c);
  for (size_t m = 0; m < problem_.modes.size(); ++m) mode_order[problem_.modes[m].name] = static_cast<int>(m);
  std::stable_sort(merged.predictions.begin(), merged.predictions.end(), [&](const Prediction& a, const Prediction& b) {
    return std::make_tuple(instance_order[a.instance], corner_order[a.corner], mode_order[a.mode], a.side) <
           std::make_tuple(instance_order[b.instance], corner_order[b.corner], mode_order[b.mode], b.side);
  });
  return merged;
}

}  // namespace

Plan plan_incremental(const Problem& problem, const Plan& previous) { return Splice(problem, previous).run(); }

}  // namespace gresik
