#pragma once

#include <array>
#include <functional>
#include <memory>
#include <string>
#include <vector>

namespace gresik {

// a catalog element or a wire trim step, with its delay at the two corners
struct BalanceElement {
  std::string name;
  double slow = 0, fast = 0;
  double capacitance = 0, area = 0;
};

struct BalanceResult {
  std::vector<int> chosen;  // indices into the elements, repeats allowed
  double slow = 0, fast = 0;
  double error = 0;  // largest of the two corners' absolute errors
  double capacitance = 0, area = 0;
};

// two-dimensional dynamic program over (slow, fast) delay in steps of step
// ps; minimises the error, then capacitance, then area; max_elements bounds
// the chain length, and errors up to tolerance ps count as none
BalanceResult balance(const std::vector<BalanceElement>& elements, double want_slow, double want_fast, double step,
                      int max_elements = 8, double tolerance = 0);

// The same program over one list of elements, kept for many wants. The
// table grows to the largest want asked, and each query gives exactly what
// balance() gives for it.
struct BalanceState;
class BalanceTable {
 public:
  BalanceTable(std::vector<BalanceElement> elements, double step, int max_elements = 8);
  ~BalanceTable();
  BalanceTable(const BalanceTable&) = delete;
  BalanceTable& operator=(const BalanceTable&) = delete;

  BalanceResult query(double want_slow, double want_fast, double tolerance = 0);
  const std::vector<BalanceElement>& elements() const { return elements_; }

 private:
  struct Shape;
  void grow(int span_slow, int span_fast);

  std::vector<BalanceElement> elements_;
  double step_ = 1;
  int max_elements_ = 8;
  std::unique_ptr<Shape> shape_;
  int span_slow_ = 0, span_fast_ = 0;
  std::vector<std::vector<BalanceState>> layers_;
};

// A removable element of the reserve and the ways it can be taken out, each
// a (slow, fast) delay removed. A cell has one way, whole. A wire trim has
// one per length it can be shortened to, and last the whole trim with its
// driver. At most one way of each element is used at a time.
struct RemovableElement {
  std::string name;
  std::vector<std::array<double, 2>> removals;
};

// rises the reserve must absorb: up to slow and fast ps, at every
// slow-to-fast ratio from ratio_low to ratio_high
struct RiseRange {
  double slow = 70, fast = 40;
  double ratio_low = 1.3, ratio_high = 2.1;
};

struct ReserveCheck {
  bool met = false;
  int rises = 0;                   // rises checked
  double shortfall[2] = {0, 0};    // largest remaining error less half the band, slow and fast
  double worst_rise[2] = {0, 0};   // the rise with the largest shortfall at either corner
  double worst_error[2] = {0, 0};  // what is left of it at each corner
};

// Every rise of the range on the sample grid of the specification must be
// met within half of band by a removal, less at most two additions, counted
// on a grid of 0.25 ps.
ReserveCheck check_reserve(const std::vector<RemovableElement>& reserve,
                           const std::vector<BalanceElement>& additions, const RiseRange& range, double band);

// the rises that check_reserve samples, (slow, fast) each
std::vector<std::array<double, 2>> sample_rises(const RiseRange& range);

// The range of rises that a reserve takes back, within magnitudes of slow
// and fast ps: along each ratio from 1.00 to 3.00 in steps of 0.05, the
// largest fast rise up to which every sample is absorbed, then the run of
// ratios whose width times its least such rise is largest, among the runs
// that hold the given ratio where a rise at that ratio is absorbed at all.
// All zero when no sample is absorbed.
RiseRange covered_range(const std::function<bool(double, double)>& absorbed, double slow, double fast,
                        double ratio = 0);

}  // namespace gresik
