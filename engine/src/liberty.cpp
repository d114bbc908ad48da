#include "gresik/liberty.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <charconv>
#include <cmath>
#include <cstring>
#include <memory>
#include <set>

#include "gresik/error.h"

namespace gresik {

namespace {

// tokens

enum class TokenKind { Word, String, Punct, End };

struct Token {
  TokenKind kind = TokenKind::End;
  std::string text;
  int line = 0;
  bool continued = false;  // a backslash line break came before it
};

class Lexer {
 public:
  Lexer(const std::string& text, const std::string& path) : text_(text), path_(path) {}

  Token next() {
    Token token;
    skip(token);
    token.line = line_;
    if (pos_ >= text_.size()) return token;

    char c = text_[pos_];
    if (c == '"') {
      token.kind = TokenKind::String;
      ++pos_;
      while (pos_ < text_.size() && text_[pos_] != '"') {
        char s = text_[pos_];
        if (s == '\\' && pos_ + 1 < text_.size()) {
          size_t after = pos_ + 1;
          while (after < text_.size() && (text_[after] == ' ' || text_[after] == '\t' || text_[after] == '\r')) ++after;
          if (after < text_.size() && text_[after] == '\n') {
            pos_ = after + 1;
            ++line_;
            continue;
          }
        }
        if (s == '\n') ++line_;
        token.text += s;
        ++pos_;
      }
      if (pos_ >= text_.size()) throw Error(6, path_ + ":" + std::to_string(token.line) + ": unterminated string");
      ++pos_;
      return token;
    }
    if (std::strchr("(){}:;,", c)) {
      token.kind = TokenKind::Punct;
      token.text = c;
      ++pos_;
      return token;
    }
    token.kind = TokenKind::Word;
    while (pos_ < text_.size()) {
      char w = text_[pos_];
      if (std::isspace(static_cast<unsigned char>(w)) || std::strchr("(){}:;,\"", w)) break;
      if (w == '\\' && continuation(pos_)) break;
      if (w == '/' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '*' || text_[pos_ + 1] == '/')) break;
      token.text += w;
      ++pos_;
    }
    return token;
  }

 private:
  bool continuation(size_t at) const {
    size_t after = at + 1;
    while (after < text_.size() && (text_[after] == ' ' || text_[after] == '\t' || text_[after] == '\r')) ++after;
    return after >= text_.size() || text_[after] == '\n';
  }

  void skip(Token& token) {
    while (pos_ < text_.size()) {
      char c = text_[pos_];
      if (c == '\n') {
        ++line_;
        ++pos_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++pos_;
      } else if (c == '\\' && continuation(pos_)) {
        token.continued = true;
        ++pos_;
        while (pos_ < text_.size() && text_[pos_] != '\n') ++pos_;
        if (pos_ < text_.size()) {
          ++line_;
          ++pos_;
        }
      } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
        size_t end = text_.find("*/", pos_ + 2);
        if (end == std::string::npos) throw Error(6, path_ + ":" + std::to_string(line_) + ": unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + pos_, text_.begin() + end, '\n'));
        pos_ = end + 2;
      } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '/') {
        while (pos_ < text_.size() && text_[pos_] != '\n') ++pos_;
      } else {
        break;
      }
    }
  }

  const std::string& text_;
  const std::string& path_;
  size_t pos_ = 0;
  int line_ = 1;
};

// statement tree

struct Attribute {
  std::string name;
  std::vector<std::string> values;
  int line = 0;
  bool complex = false;
};

struct Group {
  std::string type;
  std::vector<std::string> args;
  int line = 0;
  std::vector<Attribute> attributes;
  std::vector<std::unique_ptr<Group>> groups;

  const Attribute* attribute(const std::string& name) const {
    for (const auto& attribute : attributes)
      if (attribute.name == name) return &attribute;
    return nullptr;
  }
};

// groups the engine never reads; their bodies are parsed and dropped
const std::set<std::string> skipped_groups = {
    "internal_power", "normalized_driver_waveform", "power_lut_template", "output_current_template",
    "receiver_capacitance", "output_current_rise", "output_current_fall", "ccsn_first_stage", "ccsn_last_stage",
    "input_voltage", "output_voltage", "operating_conditions", "statetable", "ff", "latch", "memory", "memory_read",
    "memory_write", "test_cell", "pg_pin", "dynamic_current", "intrinsic_parasitic", "leakage_current"};

class Parser {
 public:
  Parser(const std::string& text, const std::string& path) : lexer_(text, path), path_(path) { advance(); }

  std::unique_ptr<Group> parse_library() {
    if (token_.kind != TokenKind::Word) fail("expected a library group");
    std::string type = token_.text;
    int line = token_.line;
    advance();
    if (!is_punct("(")) fail("expected ( after " + type);
    auto group = std::make_unique<Group>();
    group->type = type;
    group->line = line;
    group->args = arguments();
    if (!is_punct("{")) fail("expected { after " + type);
    advance();
    body(*group, false);
    if (token_.kind != TokenKind::End) fail("text after the end of the library group");
    return group;
  }

 private:
  [[noreturn]] void fail(const std::string& what) const {
    throw Error(6, path_ + ":" + std::to_string(token_.line) + ": " + what);
  }

  bool is_punct(const char* p) const { return token_.kind == TokenKind::Punct && token_.text == p; }

  void advance() { token_ = lexer_.next(); }

  std::vector<std::string> arguments() {
    advance();
    std::vector<std::string> args;
    while (!is_punct(")")) {
      if (token_.kind == TokenKind::End) fail("unterminated argument list");
      if (is_punct(",")) {
        advance();
        continue;
      }
      if (token_.kind == TokenKind::Punct && token_.text != ":") fail("unexpected '" + token_.text + "' in arguments");
      args.push_back(token_.text);
      advance();
    }
    advance();
    return args;
  }

  // reads statements up to the closing brace
  void body(Group& group, bool discard) {
    while (true) {
      if (token_.kind == TokenKind::End) fail("missing } for " + group.type + " at line " + std::to_string(group.line));
      if (is_punct("}")) {
        advance();
        if (is_punct(";")) advance();
        return;
      }
      if (is_punct(";")) {
        advance();
        continue;
      }
      if (token_.kind != TokenKind::Word && token_.kind != TokenKind::String)
        fail("unexpected '" + token_.text + "'");
      std::string name = token_.text;
      int line = token_.line;
      advance();

      if (is_punct(":")) {
        advance();
        Attribute attribute;
        attribute.name = name;
        attribute.line = line;
        int last_line = line;
        bool first = true;
        while (token_.kind == TokenKind::Word || token_.kind == TokenKind::String ||
               (token_.kind == TokenKind::Punct && token_.text == ",")) {
          // a value without its semicolon ends at the line break
          if (!first && token_.line != last_line && !token_.continued) break;
          if (first && token_.line != line && !token_.continued) break;
          if (token_.text != ",") attribute.values.push_back(token_.text);
          last_line = token_.line;
          first = false;
          advance();
        }
        if (attribute.values.empty()) fail("attribute " + name + " has no value");
        if (is_punct(";")) advance();
        if (!discard) group.attributes.push_back(std::move(attribute));
        continue;
      }

      if (is_punct("(")) {
        std::vector<std::string> args = arguments();
        if (is_punct("{")) {
          advance();
          bool drop = discard || skipped_groups.count(name) > 0;
          auto child = std::make_unique<Group>();
          child->type = name;
          child->args = std::move(args);
          child->line = line;
          body(*child, drop);
          if (!drop) group.groups.push_back(std::move(child));
        } else {
          if (is_punct(";")) advance();
          if (!discard) {
            Attribute attribute;
            attribute.name = name;
            attribute.values = std::move(args);
            attribute.line = line;
            attribute.complex = true;
            group.attributes.push_back(std::move(attribute));
          }
        }
        continue;
      }

      fail("expected : or ( after " + name);
    }
  }

  Lexer lexer_;
  const std::string& path_;
  Token token_;
};

std::string read_file(const std::string& path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) throw Error(6, "can't open Liberty file " + path);
  std::string text;
  char buffer[1 << 16];
  while (true) {
    int count = gzread(file, buffer, sizeof buffer);
    if (count < 0) {
      int code = 0;
      std::string message = gzerror(file, &code);
      gzclose(file);
      throw Error(6, "can't read Liberty file " + path + ": " + message);
    }
    if (count == 0) break;
    text.append(buffer, static_cast<size_t>(count));
  }
  gzclose(file);
  return text;
}

// conversion to the library model

bool parse_number(const std::string& text, double& value) {
  const char* begin = text.data();
  const char* end = begin + text.size();
  while (begin < end && std::isspace(static_cast<unsigned char>(*begin))) ++begin;
  while (end > begin && std::isspace(static_cast<unsigned char>(end[-1]))) --end;
  if (begin < end && *begin == '+') ++begin;
  auto result = std::from_chars(begin, end, value);
  return result.ec == std::errc() && result.ptr == end;
}

std::vector<std::string> split_list(const std::string& text) {
  std::vector<std::string> items;
  std::string item;
  for (char c : text) {
    if (c == ',' || std::isspace(static_cast<unsigned char>(c))) {
      if (!item.empty()) items.push_back(item);
      item.clear();
    } else {
      item += c;
    }
  }
  if (!item.empty()) items.push_back(item);
  return items;
}

std::string lower(std::string text) {
  for (char& c : text) c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
  return text;
}

enum class AxisKind { Time, Capacitance, Other };

AxisKind axis_kind(const std::string& variable) {
  if (variable.find("transition") != std::string::npos) return AxisKind::Time;
  if (variable.find("capacitance") != std::string::npos) return AxisKind::Capacitance;
  return AxisKind::Other;
}

struct Template {
  std::vector<std::string> variables;
  std::vector<std::vector<double>> indices;
};

class Builder {
 public:
  Builder(const std::string& path) : path_(path) {}

  Library build(const Group& root) {
    if (root.type != "library") throw Error(6, path_ + ": top group is " + root.type + ", not library");
    Library library;
    library.path = path_;
    library.name = root.args.empty() ? "" : root.args[0];

    if (const Attribute* unit = root.attribute("time_unit")) time_scale_ = time_unit(*unit);
    if (const Attribute* unit = root.attribute("capacitive_load_unit")) cap_scale_ = capacitance_unit(*unit);
    if (const Attribute* unit = root.attribute("leakage_power_unit")) leakage_scale_ = power_unit(*unit);
    library.time_scale_ps = time_scale_;
    library.cap_scale_ff = cap_scale_;
    library.leakage_scale_nw = leakage_scale_;
    if (const Attribute* value = root.attribute("default_max_transition"))
      library.default_max_transition = number(*value, "default_max_transition") * time_scale_;

    for (const auto& group : root.groups)
      if (group->type == "lu_table_template") read_template(*group);
    for (const auto& group : root.groups)
      if (group->type == "cell") {
        for (const std::string& name : group->args) {
          LibCell cell = read_cell(*group, name);
          library.cells[name] = std::move(cell);
        }
      }
    return library;
  }

 private:
  [[noreturn]] void fail(int line, const std::string& what) const {
    std::string where = path_ + ":" + std::to_string(line) + ":";
    if (!cell_.empty()) where += " cell " + cell_;
    if (!pin_.empty()) where += " pin " + pin_;
    throw Error(6, where + " " + what);
  }

  double number(const Attribute& attribute, const std::string& what) const {
    double value = 0;
    if (attribute.values.empty() || !parse_number(attribute.values[0], value))
      fail(attribute.line, what + " is not a number");
    return value;
  }

  double time_unit(const Attribute& attribute) const {
    std::string text = lower(attribute.values.at(0));
    size_t split = 0;
    while (split < text.size() && (std::isdigit(static_cast<unsigned char>(text[split])) || text[split] == '.')) ++split;
    double count = 1;
    if (split > 0 && !parse_number(text.substr(0, split), count)) fail(attribute.line, "bad time_unit " + text);
    std::string unit = text.substr(split);
    if (unit == "ps") return count;
    if (unit == "ns") return count * 1e3;
    if (unit == "us") return count * 1e6;
    if (unit == "fs") return count * 1e-3;
    fail(attribute.line, "unknown time_unit " + text);
  }

  double capacitance_unit(const Attribute& attribute) const {
    double count = 0;
    if (attribute.values.size() != 2 || !parse_number(attribute.values[0], count))
      fail(attribute.line, "bad capacitive_load_unit");
    std::string unit = lower(attribute.values[1]);
    if (unit == "ff") return count;
    if (unit == "pf") return count * 1e3;
    if (unit == "nf") return count * 1e6;
    fail(attribute.line, "unknown capacitive_load_unit " + unit);
  }

  // in nW; a file without leakage_power_unit is taken as nW
  double power_unit(const Attribute& attribute) const {
    std::string text = lower(attribute.values.at(0));
    size_t split = 0;
    while (split < text.size() && (std::isdigit(static_cast<unsigned char>(text[split])) || text[split] == '.')) ++split;
    double count = 1;
    if (split > 0 && !parse_number(text.substr(0, split), count)) fail(attribute.line, "bad leakage_power_unit " + text);
    std::string unit = text.substr(split);
    if (unit == "fw") return count * 1e-6;
    if (unit == "pw") return count * 1e-3;
    if (unit == "nw") return count;
    if (unit == "uw") return count * 1e3;
    if (unit == "mw") return count * 1e6;
    if (unit == "w") return count * 1e9;
    fail(attribute.line, "unknown leakage_power_unit " + text);
  }

  std::vector<double> numbers(const Attribute& attribute) const {
    std::vector<double> values;
    for (const std::string& text : attribute.values)
      for (const std::string& item : split_list(text)) {
        double value = 0;
        if (!parse_number(item, value)) fail(attribute.line, attribute.name + " holds '" + item + "'");
        values.push_back(value);
      }
    return values;
  }

  void read_template(const Group& group) {
    if (group.args.empty()) fail(group.line, "lu_table_template without a name");
    Template entry;
    for (int k = 1; k <= 3; ++k) {
      const Attribute* variable = group.attribute("variable_" + std::to_string(k));
      const Attribute* index = group.attribute("index_" + std::to_string(k));
      if (!variable) break;
      entry.variables.push_back(variable->values.at(0));
      entry.indices.push_back(index ? numbers(*index) : std::vector<double>{});
    }
    templates_[group.args[0]] = std::move(entry);
  }

  double scale(AxisKind kind) const {
    if (kind == AxisKind::Time) return time_scale_;
    if (kind == AxisKind::Capacitance) return cap_scale_;
    return 1;
  }

  // table values are times, axes are stored as (transition, load)
  Table read_table(const Group& group) {
    std::string name = group.args.empty() ? "scalar" : group.args[0];
    Template shape;
    if (name != "scalar") {
      auto found = templates_.find(name);
      if (found == templates_.end()) fail(group.line, group.type + " uses unknown template " + name);
      shape = found->second;
    }
    for (size_t k = 0; k < 3; ++k) {
      const Attribute* index = group.attribute("index_" + std::to_string(k + 1));
      if (!index) continue;
      if (k >= shape.variables.size()) fail(group.line, group.type + " has index_" + std::to_string(k + 1) + " beyond its template");
      shape.indices[k] = numbers(*index);
    }
    if (shape.indices.size() > 2) fail(group.line, group.type + " has three axes");

    const Attribute* values_attribute = group.attribute("values");
    if (!values_attribute) fail(group.line, group.type + " has no values");
    std::vector<double> values = numbers(*values_attribute);

    size_t expected = 1;
    for (const auto& index : shape.indices) {
      if (index.empty()) fail(group.line, group.type + " has an empty index");
      expected *= index.size();
    }
    if (values.size() != expected)
      fail(group.line, group.type + " has " + std::to_string(values.size()) + " values, expected " +
                           std::to_string(expected));
    for (double& value : values) value *= time_scale_;

    std::vector<AxisKind> kinds;
    for (size_t k = 0; k < shape.indices.size(); ++k) {
      kinds.push_back(axis_kind(shape.variables[k]));
      for (double& value : shape.indices[k]) value *= scale(kinds[k]);
    }

    Table table;
    table.values = values;
    if (shape.indices.size() == 1) {
      if (kinds[0] == AxisKind::Capacitance)
        table.index2 = shape.indices[0];
      else
        table.index1 = shape.indices[0];
    } else if (shape.indices.size() == 2) {
      if (kinds[0] == AxisKind::Capacitance && kinds[1] != AxisKind::Capacitance) {
        table.index1 = shape.indices[1];
        table.index2 = shape.indices[0];
        size_t rows = table.index1.size(), columns = table.index2.size();
        for (size_t i = 0; i < rows; ++i)
          for (size_t j = 0; j < columns; ++j) table.values[i * columns + j] = values[j * rows + i];
      } else {
        table.index1 = shape.indices[0];
        table.index2 = shape.indices[1];
      }
    }
    return table;
  }

  TimingArc read_arc(const Group& group) {
    TimingArc arc;
    if (const Attribute* a = group.attribute("related_pin")) {
      for (size_t i = 0; i < a->values.size(); ++i) arc.related_pin += (i ? " " : "") + a->values[i];
    }
    if (const Attribute* a = group.attribute("timing_type")) arc.timing_type = a->values.at(0);
    if (const Attribute* a = group.attribute("timing_sense")) arc.timing_sense = a->values.at(0);
    for (const auto& table : group.groups) {
      if (table->type == "cell_rise")
        arc.cell_rise = read_table(*table);
      else if (table->type == "cell_fall")
        arc.cell_fall = read_table(*table);
      else if (table->type == "rise_transition")
        arc.rise_transition = read_table(*table);
      else if (table->type == "fall_transition")
        arc.fall_transition = read_table(*table);
    }
    return arc;
  }

  void read_pin(const Group& group, const std::string& name, const LibPin* parent, LibCell& cell) {
    pin_ = name;
    LibPin pin;
    if (parent) {
      pin.direction = parent->direction;
      pin.capacitance = parent->capacitance;
      pin.early_capacitance = parent->early_capacitance;
      pin.max_capacitance = parent->max_capacitance;
      pin.max_transition = parent->max_transition;
      pin.is_clock = parent->is_clock;
    }
    pin.name = name;

    // rise capacitance wins because every arc the engine times is a rising edge
    bool rise_given = false, range_given = false;
    for (const auto& attribute : group.attributes) {
      const std::string& key = attribute.name;
      if (key == "direction")
        pin.direction = attribute.values.at(0);
      else if (key == "capacitance" && !rise_given)
        pin.capacitance = number(attribute, key) * cap_scale_;
      else if (key == "rise_capacitance") {
        pin.capacitance = number(attribute, key) * cap_scale_;
        rise_given = true;
      } else if (key == "rise_capacitance_range") {
        pin.early_capacitance = number(attribute, key) * cap_scale_;
        range_given = true;
      } else if (key == "max_capacitance")
        pin.max_capacitance = number(attribute, key) * cap_scale_;
      else if (key == "max_transition")
        pin.max_transition = number(attribute, key) * time_scale_;
      else if (key == "clock")
        pin.is_clock = lower(attribute.values.at(0)) == "true";
    }
    if (!range_given) pin.early_capacitance = pin.capacitance;
    for (const auto& child : group.groups)
      if (child->type == "timing") pin.arcs.push_back(read_arc(*child));

    for (const auto& child : group.groups)
      if (child->type == "pin")
        for (const std::string& member : child->args) read_pin(*child, member, &pin, cell);

    pin_ = name;
    cell.pins[name] = std::move(pin);
    pin_.clear();
  }

  LibCell read_cell(const Group& group, const std::string& name) {
    cell_ = name;
    LibCell cell;
    cell.name = name;
    if (const Attribute* area = group.attribute("area")) cell.area = number(*area, "area");
    cell.leakage = leakage(group);
    for (const auto& child : group.groups) {
      if (child->type == "pin" || child->type == "bus" || child->type == "bundle")
        for (const std::string& pin : child->args) read_pin(*child, pin, nullptr, cell);
    }
    cell_.clear();
    return cell;
  }

  // cell_leakage_power where the cell gives it, as the asap7 files do not;
  // otherwise the leakage_power groups without a when condition, summed
  // over their supply pins, or failing those the mean of the conditional
  // ones on each supply pin
  double leakage(const Group& cell) const {
    if (const Attribute* total = cell.attribute("cell_leakage_power"))
      return number(*total, "cell_leakage_power") * leakage_scale_;
    double plain = 0;
    bool any_plain = false;
    std::map<std::string, std::pair<double, int>> conditional;
    for (const auto& child : cell.groups) {
      if (child->type != "leakage_power") continue;
      const Attribute* value = child->attribute("value");
      if (!value) fail(child->line, "leakage_power has no value");
      double figure = number(*value, "leakage_power value");
      if (!child->attribute("when")) {
        plain += figure;
        any_plain = true;
        continue;
      }
      const Attribute* supply = child->attribute("related_pg_pin");
      auto& entry = conditional[supply ? supply->values.at(0) : ""];
      entry.first += figure;
      entry.second += 1;
    }
    if (any_plain) return plain * leakage_scale_;
    double total = 0;
    for (const auto& [supply, entry] : conditional) total += entry.first / entry.second;
    return total * leakage_scale_;
  }

  std::string path_;
  std::string cell_, pin_;
  double time_scale_ = 1, cap_scale_ = 1, leakage_scale_ = 1;
  std::map<std::string, Template> templates_;
};

size_t axis_index(const std::vector<double>& axis, double value) {
  size_t size = axis.size();
  if (size <= 1 || value <= axis[0]) return 0;
  if (value >= axis[size - 1]) return size - 2;
  size_t index = static_cast<size_t>(std::upper_bound(axis.begin(), axis.end(), value) - axis.begin()) - 1;
  return std::min(index, size - 2);
}

double fraction(const std::vector<double>& axis, size_t index, double value) {
  double span = axis[index + 1] - axis[index];
  return span == 0 ? 0 : (value - axis[index]) / span;
}

double interpolate(const std::vector<double>& axis, const double* values, size_t stride, double value) {
  if (axis.size() <= 1) return values[0];
  size_t i = axis_index(axis, value);
  double f = fraction(axis, i, value);
  return (1 - f) * values[i * stride] + f * values[(i + 1) * stride];
}

std::string files_of(const LibrarySet& libraries) {
  std::string list;
  for (const auto& library : libraries.libraries()) list += (list.empty() ? "" : ", ") + library.path;
  return list.empty() ? "no Liberty files" : list;
}

const TimingArc* clock_tree_arc(const LibrarySet& libraries, const std::string& cell_name, const std::string& pin_name,
                                const std::string& type) {
  const LibCell* cell = libraries.find(cell_name);
  if (!cell) throw Error(2, "no Liberty cell " + cell_name + " in " + files_of(libraries));
  auto pin = cell->pins.find(pin_name);
  if (pin == cell->pins.end()) throw Error(2, "Liberty cell " + cell_name + " has no pin " + pin_name);
  for (const TimingArc& arc : pin->second.arcs)
    if (arc.timing_type == type && !arc.cell_rise.values.empty()) return &arc;

  std::string path;
  for (auto it = libraries.libraries().rbegin(); it != libraries.libraries().rend(); ++it)
    if (it->cells.count(cell_name)) {
      path = it->path;
      break;
    }
  throw Error(2, path + ": cell " + cell_name + " pin " + pin_name + " has no " + type + " arc with cell_rise");
}

}  // namespace

double Table::lookup(double x, double y) const {
  if (values.empty()) throw Error(6, "lookup in an empty table");
  if (index1.empty() && index2.empty()) return values[0];
  if (index2.empty()) return interpolate(index1, values.data(), 1, x);
  if (index1.empty()) return interpolate(index2, values.data(), 1, y);

  size_t columns = index2.size();
  if (index1.size() == 1) return interpolate(index2, values.data(), 1, y);
  if (columns == 1) return interpolate(index1, values.data(), 1, x);

  size_t i = axis_index(index1, x), j = axis_index(index2, y);
  double fx = fraction(index1, i, x), fy = fraction(index2, j, y);
  double v00 = values[i * columns + j], v01 = values[i * columns + j + 1];
  double v10 = values[(i + 1) * columns + j], v11 = values[(i + 1) * columns + j + 1];
  return (1 - fx) * (1 - fy) * v00 + (1 - fx) * fy * v01 + fx * (1 - fy) * v10 + fx * fy * v11;
}

Library read_liberty(const std::string& path) {
  std::string text = read_file(path);
  Parser parser(text, path);
  std::unique_ptr<Group> root = parser.parse_library();
  Builder builder(path);
  return builder.build(*root);
}

void LibrarySet::add(Library library) { libraries_.push_back(std::move(library)); }

const LibCell* LibrarySet::find(const std::string& cell) const {
  for (auto it = libraries_.rbegin(); it != libraries_.rend(); ++it) {
    auto found = it->cells.find(cell);
    if (found != it->cells.end()) return &found->second;
  }
  return nullptr;
}

double total_leakage(const LibrarySet& libraries, const std::vector<std::string>& masters) {
  double total = 0;
  for (const std::string& master : masters) {
    const LibCell* cell = libraries.find(master);
    if (!cell) throw Error(8, "cell " + master + " is in no Liberty file of " + files_of(libraries));
    total += cell->leakage;
  }
  return total;
}

double insertion_delay(const LibrarySet& libraries, const std::string& cell, const std::string& clock_pin,
                       double pin_slew_ps) {
  const TimingArc* arc = clock_tree_arc(libraries, cell, clock_pin, "max_clock_tree_path");
  return arc->cell_rise.lookup(pin_slew_ps, 0);
}

ClockTreePath clock_tree_path(const LibrarySet& libraries, const std::string& cell, const std::string& clock_pin,
                              double pin_slew_ps) {
  ClockTreePath path;
  path.min_rise = clock_tree_arc(libraries, cell, clock_pin, "min_clock_tree_path")->cell_rise.lookup(pin_slew_ps, 0);
  path.max_rise = clock_tree_arc(libraries, cell, clock_pin, "max_clock_tree_path")->cell_rise.lookup(pin_slew_ps, 0);
  return path;
}

}  // namespace gresik
