#pragma once

#include <map>
#include <string>
#include <vector>

namespace gresik {

// NLDM table, index_1 input transition (ps), index_2 output load (fF)
struct Table {
  std::vector<double> index1, index2;
  std::vector<double> values;  // row-major, index1 by index2
  double lookup(double x, double y = 0) const;  // bilinear, extrapolates at the edges
};

struct TimingArc {
  std::string related_pin, timing_type, timing_sense;
  Table cell_rise, cell_fall, rise_transition, fall_transition;
};

struct LibPin {
  std::string name, direction;
  double capacitance = 0, max_capacitance = 0, max_transition = 0;
  // low end of rise_capacitance_range, which the timer's early side uses;
  // equal to capacitance when the library gives no range
  double early_capacitance = 0;
  bool is_clock = false;
  std::vector<TimingArc> arcs;  // arcs into this pin, as Liberty groups them under the output
};

struct LibCell {
  std::string name;
  double area = 0;
  double leakage = 0;  // nW
  std::map<std::string, LibPin> pins;
};

struct Library {
  std::string name, path;
  double time_scale_ps = 1, cap_scale_ff = 1;  // units of this file
  double leakage_scale_nw = 1;
  double default_max_transition = 0;
  std::map<std::string, LibCell> cells;
};

// reads plain or gzip Liberty; throws Error 6 on a file or table it can't read
Library read_liberty(const std::string& path);

// a corner's libraries, searched in read order, later files win
class LibrarySet {
 public:
  void add(Library library);
  const LibCell* find(const std::string& cell) const;
  const std::vector<Library>& libraries() const { return libraries_; }

 private:
  std::vector<Library> libraries_;
};

// summed leakage in nW of the given masters, each counted once per entry;
// GCTS-8 for a master in no library of the set
double total_leakage(const LibrarySet& libraries, const std::vector<std::string>& masters);

// modeled insertion delay: the max_clock_tree_path arc (rise) on the clock
// pin, at the given pin transition; throws Error 2 where the arc is missing
double insertion_delay(const LibrarySet& libraries, const std::string& cell, const std::string& clock_pin,
                       double pin_slew_ps);

// both clock tree path arcs, for the judge's comparison and validation
struct ClockTreePath {
  double min_rise = 0, max_rise = 0;
};
ClockTreePath clock_tree_path(const LibrarySet& libraries, const std::string& cell, const std::string& clock_pin,
                              double pin_slew_ps);

}  // namespace gresik
