#pragma once

#include <array>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "gresik/model.h"

namespace gresik {

// what a held plan asked of each branch before its pads, slow and fast, and
// the floor of pad delay each branch keeps
struct HeldWants {
  std::map<std::string, std::array<double, 2>> added;
  std::array<double, 2> floor = {0, 0};
};

// what a plan of part of the trunk is held to: the kept target and offsets,
// and the only instances it plans
struct PlanHold {
  std::map<std::string, double> target;                          // by corner
  std::map<std::string, std::map<std::string, double>> offset;   // by instance, then corner
  std::set<std::string> instances;
  HeldWants* wants = nullptr;  // filled by the plan when given
};

// the method of a full run on the held instances alone (plan.cpp)
Plan plan_trunk(const Problem& problem, const PlanHold& hold);

// each buffer and delay cell of the list timed driving another of its kind,
// as the balance program times a pad, by master and then corner (plan.cpp)
std::map<std::string, std::vector<double>> catalog_chain_delays(const Problem& problem);

// instances fed by each segment, read from the plan's conn, net and segment records
std::map<int, std::set<std::string>> segment_owners(const Plan& plan);

// what a list of re-solved instances takes out of a plan
struct RemovalScope {
  std::set<int> removed_segments;
  std::vector<int> subtrees;  // removed segments whose parent is kept, or group roots, in plan order
  std::set<std::string> removed_cells;
  std::set<std::string> removed_nets;
};

RemovalScope removal_scope(const Plan& previous, const std::set<std::string>& resolve);

// largest move of an instance's modeled insertion delay against the previous
// plan's predictions, over its records
struct InsertionChange {
  std::string instance, corner, mode;
  double difference = 0;  // ps, new less previous
};

std::vector<InsertionChange> insertion_changes(const Problem& problem, const Plan& previous);

// the previous plan with the removed subtrees planned again; GCTS-8 for an
// instance that changed but is not re-solved, GCTS-9 for a change the
// re-solved segments can't absorb
Plan plan_incremental(const Problem& problem, const Plan& previous);

}  // namespace gresik
