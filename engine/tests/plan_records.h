#pragma once

#include <fcntl.h>
#include <sys/file.h>
#include <unistd.h>

#include <cstdint>
#include <cstdio>
#include <filesystem>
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

// A plan that several tests, or a test and its bad twin, check without
// changing is planned once per build of the test program. The first process
// to ask for it plans it and writes its file, and the others wait on a lock
// and read that file. The file is named by a hash of the program, the
// problem and the problem's Liberty files, so that a rebuilt engine or a
// changed case plans again.

inline void add_to_hash(uint64_t& hash, const std::string& bytes) {
  for (unsigned char byte : bytes) {
    hash ^= byte;
    hash *= 1099511628211ULL;
  }
}

inline std::string file_bytes(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  std::stringstream bytes;
  bytes << in.rdbuf();
  return bytes.str();
}

class PlanLock {
 public:
  explicit PlanLock(const std::string& path) : handle_(open(path.c_str(), O_CREAT | O_RDWR, 0644)) {
    if (handle_ < 0 || flock(handle_, LOCK_EX) != 0) check::fail(__FILE__, __LINE__, "no lock on " + path);
  }
  ~PlanLock() {
    if (handle_ >= 0) close(handle_);
  }
  PlanLock(const PlanLock&) = delete;
  PlanLock& operator=(const PlanLock&) = delete;

 private:
  int handle_;
};

inline gresik::Plan shared_plan_of(const gresik::Problem& problem) {
  std::filesystem::path folder = std::filesystem::current_path() / "shared_plans";
  std::filesystem::create_directories(folder);
  std::string own = (folder / ("problem_" + std::to_string(getpid()) + ".txt")).string();
  gresik::write_problem(problem, own);
  std::string problem_text = file_bytes(own);
  std::filesystem::remove(own);
  CHECK(!problem_text.empty());

  uint64_t hash = 14695981039346656037ULL;
  add_to_hash(hash, file_bytes("/proc/self/exe"));
  add_to_hash(hash, problem_text);
  for (const gresik::Corner& corner : problem.corners)
    for (const std::string& file : corner.liberty_files) add_to_hash(hash, file_bytes(file));
  char name[32];
  std::snprintf(name, sizeof name, "%016llx", static_cast<unsigned long long>(hash));
  std::string path = (folder / (std::string(name) + ".txt")).string();

  PlanLock lock(path + ".lock");
  if (!std::filesystem::exists(path)) {
    gresik::Plan planned = gresik::plan_trunk(problem);
    gresik::write_plan(planned, path + ".new");
    // the tests see the plan as its file gives it back, so the file must hold all of it
    gresik::write_plan(gresik::read_plan(path + ".new"), path + ".again");
    if (file_bytes(path + ".new") != file_bytes(path + ".again"))
      check::fail(__FILE__, __LINE__, "the plan file " + path + ".new does not read back as written");
    std::filesystem::remove(path + ".again");
    std::filesystem::rename(path + ".new", path);
  }
  return gresik::read_plan(path);
}

}  // namespace
