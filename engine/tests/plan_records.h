#pragma once

#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"
#include "gresik/model.h"

// records of a plan as its file holds them, for those the tests read by name
namespace {

struct PlanRecords {
  std::vector<std::vector<std::string>> lines;

  // the figures of the only record of this name, which must hold count of them
  std::vector<double> figures(const std::string& name, size_t count) const {
    std::vector<double> found;
    int seen = 0;
    for (const std::vector<std::string>& fields : lines) {
      if (fields.empty() || fields[0] != name) continue;
      ++seen;
      found.clear();
      for (size_t i = 1; i < fields.size(); ++i) {
        try {
          size_t used = 0;
          found.push_back(std::stod(fields[i], &used));
          if (used != fields[i].size()) throw std::invalid_argument(fields[i]);
        } catch (const std::exception&) {
          check::fail(__FILE__, __LINE__, "record " + name + " holds " + fields[i] + ", not a figure");
          return {};
        }
      }
    }
    if (seen != 1) {
      check::fail(__FILE__, __LINE__, "the plan holds " + std::to_string(seen) + " records " + name + ", not one");
      return {};
    }
    if (found.size() != count) {
      check::fail(__FILE__, __LINE__, "record " + name + " holds " + std::to_string(found.size()) + " figures, not " +
                                          std::to_string(count));
      return {};
    }
    return found;
  }
};

inline PlanRecords plan_records(const gresik::Plan& plan, const std::string& folder) {
  std::string path = folder + "/plan.txt";
  gresik::write_plan(plan, path);
  std::ifstream in(path);
  CHECK(in.good());
  PlanRecords records;
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream fields(line);
    std::vector<std::string> words;
    for (std::string word; fields >> word;) words.push_back(word);
    records.lines.push_back(words);
  }
  CHECK(!records.lines.empty());
  return records;
}

}  // namespace
