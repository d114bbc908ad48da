#include <charconv>
#include <cstdio>
#include <cstring>
#include <iostream>
#include <set>
#include <string>
#include <vector>

#include "gresik/error.h"
#include "gresik/grid.h"
#include "gresik/incremental.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

const char* usage_text =
    "usage: gresik-engine plan PROBLEM PLAN\n"
    "       gresik-engine incremental PROBLEM PREVIOUS_PLAN PLAN\n"
    "       gresik-engine insertion LIBERTY CELL PIN SLEW_PS\n"
    "       gresik-engine clock-tree-path LIBERTY CELL PIN SLEW_PS\n"
    "       gresik-engine validate PROBLEM\n"
    "       gresik-engine route PROBLEM X0 Y0 X1 Y1\n"
    "       gresik-engine version\n";

struct Usage {};

double real_argument(const char* text) {
  double value = 0;
  const char* end = text + std::strlen(text);
  auto result = std::from_chars(text, end, value);
  if (result.ec != std::errc() || result.ptr != end) throw Usage{};
  return value;
}

long integer_argument(const char* text) {
  long value = 0;
  const char* end = text + std::strlen(text);
  auto result = std::from_chars(text, end, value);
  if (result.ec != std::errc() || result.ptr != end) throw Usage{};
  return value;
}

gresik::LibrarySet single_library(const std::string& path) {
  gresik::LibrarySet libraries;
  libraries.add(gresik::read_liberty(path));
  return libraries;
}

int run_plan(const std::string& problem_path, const std::string& plan_path) {
#ifdef GRESIK_HAVE_PLAN
  gresik::Problem problem = gresik::read_problem(problem_path);
  gresik::Plan plan = gresik::plan_trunk(problem);
  gresik::write_plan(plan, plan_path);
  return 0;
#else
  (void)problem_path;
  (void)plan_path;
  std::cerr << "gresik-engine: the planning method is not built into this driver\n";
  return 2;
#endif
}

int run_validate(const std::string& path) {
  gresik::Problem problem = gresik::read_problem(path);

  std::set<std::string> sites;
  for (const gresik::Site& site : problem.sites) sites.insert(site.name);
  for (const gresik::Row& row : problem.rows)
    if (!sites.count(row.site)) throw gresik::Error(8, "row " + row.name + " uses undeclared site " + row.site);
  if (problem.corners.empty()) throw gresik::Error(8, path + ": no corner");
  if (problem.modes.empty()) throw gresik::Error(8, path + ": no mode");

  for (const gresik::Corner& corner : problem.corners) {
    if (corner.liberty_files.empty()) throw gresik::Error(8, "corner " + corner.name + " has no Liberty file");
    gresik::LibrarySet libraries;
    for (const std::string& file : corner.liberty_files) libraries.add(gresik::read_liberty(file));

    for (const gresik::Partition& partition : problem.partitions) {
      if (partition.clock_pin.pin.empty())
        throw gresik::Error(8, "partition " + partition.instance + " has no clock_pin record");
      gresik::clock_tree_path(libraries, partition.master, partition.clock_pin.pin, 0);
    }
    for (const gresik::CatalogCell& cell : problem.cells) {
      const gresik::LibCell* found = libraries.find(cell.master);
      if (!found) throw gresik::Error(8, "cell " + cell.master + " is in no Liberty file of corner " + corner.name);
      if (!found->pins.count(cell.input_pin) || !found->pins.count(cell.output_pin))
        throw gresik::Error(8, "cell " + cell.master + " lacks pin " + cell.input_pin + " or " + cell.output_pin);
    }
  }

  gresik::RoutingGrid grid(problem);
  for (const gresik::Partition& partition : problem.partitions)
    if (!problem.die.contains(partition.clock_pin.position))
      throw gresik::Error(3, "clock pin of " + partition.instance + " lies outside the die");

  std::cout << "problem " << path << ": " << problem.partitions.size() << " partitions, " << problem.corners.size()
            << " corners, " << problem.modes.size() << " modes, " << problem.cells.size() << " catalog cells, "
            << problem.paths.size() << " paths\n";
  return 0;
}

int run_route(const std::string& path, const gresik::Point& from, const gresik::Point& to) {
  gresik::Problem problem = gresik::read_problem(path);
  gresik::RoutingGrid grid(problem);
  gresik::Route route = grid.route(from, to);
  if (!route.found)
    throw gresik::Error(3, "no route from (" + std::to_string(from.x) + ", " + std::to_string(from.y) + ") to (" +
                               std::to_string(to.x) + ", " + std::to_string(to.y) + ")");
  for (const gresik::RouteLeg& leg : route.legs)
    std::cout << "leg " << leg.layer << " " << leg.from.x << " " << leg.from.y << " " << leg.to.x << " " << leg.to.y
              << "\n";
  std::printf("length_um %.3f layer_changes %d\n", route.length_um, route.layer_changes);
  return 0;
}

int dispatch(const std::vector<std::string>& args) {
  if (args.empty()) throw Usage{};
  const std::string& command = args[0];

  if (command == "version" && args.size() == 1) {
    std::printf("gresik-cts %s\n", GRESIK_VERSION);
    return 0;
  }

  if (command == "plan" && args.size() == 3) return run_plan(args[1], args[2]);

  if (command == "incremental" && args.size() == 4) {
    gresik::Problem problem = gresik::read_problem(args[1]);
    gresik::Plan plan = gresik::plan_incremental(problem, gresik::read_plan(args[2]));
    gresik::write_plan(plan, args[3]);
    return 0;
  }

  if (command == "insertion" && args.size() == 5) {
    double slew = real_argument(args[4].c_str());
    gresik::LibrarySet libraries = single_library(args[1]);
    std::printf("%.3f\n", gresik::insertion_delay(libraries, args[2], args[3], slew));
    return 0;
  }

  if (command == "clock-tree-path" && args.size() == 5) {
    double slew = real_argument(args[4].c_str());
    gresik::LibrarySet libraries = single_library(args[1]);
    gresik::ClockTreePath path = gresik::clock_tree_path(libraries, args[2], args[3], slew);
    std::printf("min %.3f max %.3f\n", path.min_rise, path.max_rise);
    return 0;
  }

  if (command == "validate" && args.size() == 2) return run_validate(args[1]);

  if (command == "route" && args.size() == 6) {
    gresik::Point from{integer_argument(args[2].c_str()), integer_argument(args[3].c_str())};
    gresik::Point to{integer_argument(args[4].c_str()), integer_argument(args[5].c_str())};
    return run_route(args[1], from, to);
  }

  throw Usage{};
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> args(argv + 1, argv + argc);
  try {
    return dispatch(args);
  } catch (const Usage&) {
    std::cerr << usage_text;
    return 2;
  } catch (const gresik::Error& error) {
    std::cerr << error.what() << "\n";
    return 1;
  } catch (const std::exception& error) {
    std::cerr << "gresik-engine: " << error.what() << "\n";
    return 1;
  }
}
