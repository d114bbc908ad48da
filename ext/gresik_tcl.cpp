#include <tcl.h>

#include <cstdio>
#include <exception>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "gresik/error.h"
#include "gresik/geometry.h"
#include "gresik/incremental.h"
#include "gresik/liberty.h"
#include "gresik/model.h"

namespace {

Tcl_Obj* text(const std::string& value) { return Tcl_NewStringObj(value.c_str(), static_cast<int>(value.size())); }

Tcl_Obj* number(double value) { return Tcl_NewDoubleObj(value); }

Tcl_Obj* integer(long value) { return Tcl_NewWideIntObj(value); }

Tcl_Obj* list(std::initializer_list<Tcl_Obj*> items) {
  Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
  for (Tcl_Obj* item : items) Tcl_ListObjAppendElement(nullptr, result, item);
  return result;
}

const char* group_name(gresik::Group group) { return group == gresik::Group::Main ? "main" : "half"; }

const char* side_name(gresik::Side side) { return side == gresik::Side::Late ? "late" : "early"; }

const char* role_name(gresik::CellRole role) {
  switch (role) {
    case gresik::CellRole::Buffer:
      return "buffer";
    case gresik::CellRole::Pad:
      return "pad";
    case gresik::CellRole::Reserve:
      return "reserve";
  }
  return "buffer";
}

// engine errors keep their GCTS code in errorCode, so Tcl callers can tell them apart
int fail(Tcl_Interp* interp, const std::exception& error) {
  Tcl_SetObjResult(interp, text(error.what()));
  if (auto engine_error = dynamic_cast<const gresik::Error*>(&error)) {
    Tcl_SetErrorCode(interp, "GRESIK", std::to_string(engine_error->code()).c_str(), nullptr);
  } else {
    Tcl_SetErrorCode(interp, "GRESIK", "internal", nullptr);
  }
  return TCL_ERROR;
}

int parse_double(Tcl_Interp* interp, Tcl_Obj* object, double& value) {
  return Tcl_GetDoubleFromObj(interp, object, &value);
}

// a corner's libraries are read once a session; the report asks for every pin
const gresik::LibrarySet& read_libraries(Tcl_Interp* interp, Tcl_Obj* paths) {
  static std::map<std::vector<std::string>, gresik::LibrarySet> cache;
  int count = 0;
  Tcl_Obj** items = nullptr;
  if (Tcl_ListObjGetElements(interp, paths, &count, &items) != TCL_OK || count == 0)
    throw gresik::Error(8, "no Liberty file given");
  std::vector<std::string> files;
  for (int i = 0; i < count; ++i) files.push_back(Tcl_GetString(items[i]));
  auto found = cache.find(files);
  if (found != cache.end()) return found->second;
  gresik::LibrarySet libraries;
  for (const std::string& file : files) libraries.add(gresik::read_liberty(file));
  return cache.emplace(files, std::move(libraries)).first->second;
}

int engine_plan(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 3) {
    Tcl_WrongNumArgs(interp, 1, objv, "problem plan");
    return TCL_ERROR;
  }
#ifdef GRESIK_HAVE_PLAN
  try {
    gresik::Problem problem = gresik::read_problem(Tcl_GetString(objv[1]));
    gresik::Plan plan = gresik::plan_trunk(problem);
    gresik::write_plan(plan, Tcl_GetString(objv[2]));
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
#else
  Tcl_SetObjResult(interp, text("the planning method is not built into this extension"));
  Tcl_SetErrorCode(interp, "GRESIK", "internal", nullptr);
  return TCL_ERROR;
#endif
}

int engine_incremental(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 4) {
    Tcl_WrongNumArgs(interp, 1, objv, "problem previous_plan plan");
    return TCL_ERROR;
  }
  try {
    gresik::Problem problem = gresik::read_problem(Tcl_GetString(objv[1]));
    gresik::Plan previous = gresik::read_plan(Tcl_GetString(objv[2]));
    gresik::Plan plan = gresik::plan_incremental(problem, previous);
    gresik::write_plan(plan, Tcl_GetString(objv[3]));
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
}

// what re-solving the given instances takes out of a plan, as a dict
int incremental_scope(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 3) {
    Tcl_WrongNumArgs(interp, 1, objv, "plan instances");
    return TCL_ERROR;
  }
  int count = 0;
  Tcl_Obj** items = nullptr;
  if (Tcl_ListObjGetElements(interp, objv[2], &count, &items) != TCL_OK) return TCL_ERROR;
  std::set<std::string> resolve;
  for (int i = 0; i < count; ++i) resolve.insert(Tcl_GetString(items[i]));
  try {
    gresik::Plan plan = gresik::read_plan(Tcl_GetString(objv[1]));
    gresik::RemovalScope scope = gresik::removal_scope(plan, resolve);
    auto names = [](const std::set<std::string>& set) {
      Tcl_Obj* result = Tcl_NewListObj(0, nullptr);
      for (const std::string& name : set) Tcl_ListObjAppendElement(nullptr, result, text(name));
      return result;
    };
    Tcl_Obj* result = Tcl_NewDictObj();
    Tcl_Obj* segments = Tcl_NewListObj(0, nullptr);
    for (int id : scope.removed_segments) Tcl_ListObjAppendElement(nullptr, segments, integer(id));
    Tcl_DictObjPut(nullptr, result, text("segments"), segments);
    Tcl_Obj* subtrees = Tcl_NewListObj(0, nullptr);
    for (int id : scope.subtrees)
      for (const gresik::PlanSegment& segment : plan.segments)
        if (segment.id == id)
          Tcl_ListObjAppendElement(nullptr, subtrees,
                                   list({integer(id), integer(segment.parent), text(group_name(segment.group)),
                                         text(segment.driver)}));
    Tcl_DictObjPut(nullptr, result, text("subtrees"), subtrees);
    Tcl_DictObjPut(nullptr, result, text("cells"), names(scope.removed_cells));
    Tcl_DictObjPut(nullptr, result, text("nets"), names(scope.removed_nets));
    Tcl_Obj* owners = Tcl_NewDictObj();
    for (const auto& [id, set] : gresik::segment_owners(plan))
      Tcl_DictObjPut(nullptr, owners, integer(id), names(set));
    Tcl_DictObjPut(nullptr, result, text("owners"), owners);
    Tcl_SetObjResult(interp, result);
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
}

int check_problem(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 2) {
    Tcl_WrongNumArgs(interp, 1, objv, "problem");
    return TCL_ERROR;
  }
  try {
    gresik::read_problem(Tcl_GetString(objv[1]));
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
}

int insertion_delay(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 5) {
    Tcl_WrongNumArgs(interp, 1, objv, "liberty_files cell pin slew_ps");
    return TCL_ERROR;
  }
  double slew = 0;
  if (parse_double(interp, objv[4], slew) != TCL_OK) return TCL_ERROR;
  try {
    const gresik::LibrarySet& libraries = read_libraries(interp, objv[1]);
    double delay = gresik::insertion_delay(libraries, Tcl_GetString(objv[2]), Tcl_GetString(objv[3]), slew);
    Tcl_SetObjResult(interp, number(delay));
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
}

int clock_tree_path(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 5) {
    Tcl_WrongNumArgs(interp, 1, objv, "liberty_files cell pin slew_ps");
    return TCL_ERROR;
  }
  double slew = 0;
  if (parse_double(interp, objv[4], slew) != TCL_OK) return TCL_ERROR;
  try {
    const gresik::LibrarySet& libraries = read_libraries(interp, objv[1]);
    gresik::ClockTreePath path =
        gresik::clock_tree_path(libraries, Tcl_GetString(objv[2]), Tcl_GetString(objv[3]), slew);
    Tcl_SetObjResult(interp, list({number(path.min_rise), number(path.max_rise)}));
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
}

// the plan as a dict of lists, one list per record kind, fields in file order
int read_plan(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  if (objc != 2) {
    Tcl_WrongNumArgs(interp, 1, objv, "plan");
    return TCL_ERROR;
  }
  try {
    gresik::Plan plan = gresik::read_plan(Tcl_GetString(objv[1]));
    Tcl_Obj* result = Tcl_NewDictObj();
    auto put = [&](const char* key, Tcl_Obj* value) { Tcl_DictObjPut(nullptr, result, text(key), value); };

    Tcl_Obj* targets = Tcl_NewListObj(0, nullptr);
    for (const auto& [corner, latency] : plan.target) {
      Tcl_ListObjAppendElement(nullptr, targets, text(corner));
      Tcl_ListObjAppendElement(nullptr, targets, number(latency));
    }
    put("target", targets);

    Tcl_Obj* segments = Tcl_NewListObj(0, nullptr);
    for (const gresik::PlanSegment& segment : plan.segments)
      Tcl_ListObjAppendElement(nullptr, segments,
                               list({integer(segment.id), integer(segment.parent), text(group_name(segment.group)),
                                     text(segment.driver)}));
    put("segment", segments);

    Tcl_Obj* cells = Tcl_NewListObj(0, nullptr);
    for (const gresik::PlanCell& cell : plan.cells)
      Tcl_ListObjAppendElement(nullptr, cells,
                               list({text(cell.name), text(cell.master), integer(cell.origin.x), integer(cell.origin.y),
                                     text(gresik::orient_name(cell.orient)), integer(cell.segment),
                                     text(role_name(cell.role))}));
    put("cell", cells);

    Tcl_Obj* nets = Tcl_NewListObj(0, nullptr);
    for (const auto& [name, segment] : plan.nets)
      Tcl_ListObjAppendElement(nullptr, nets, list({text(name), integer(segment)}));
    put("net", nets);

    Tcl_Obj* conns = Tcl_NewListObj(0, nullptr);
    for (const gresik::PlanConn& conn : plan.conns)
      Tcl_ListObjAppendElement(nullptr, conns, list({text(conn.net), text(conn.instance), text(conn.pin)}));
    put("conn", conns);

    Tcl_Obj* wires = Tcl_NewListObj(0, nullptr);
    for (const gresik::PlanWire& wire : plan.wires)
      Tcl_ListObjAppendElement(nullptr, wires,
                               list({text(wire.net), text(wire.layer), integer(wire.span.x0), integer(wire.span.y0),
                                     integer(wire.span.x1), integer(wire.span.y1)}));
    put("wire", wires);

    Tcl_Obj* offsets = Tcl_NewListObj(0, nullptr);
    for (const auto& [instance, corner, offset] : plan.offsets)
      Tcl_ListObjAppendElement(nullptr, offsets, list({text(instance), text(corner), number(offset)}));
    put("offset", offsets);

    Tcl_Obj* predictions = Tcl_NewListObj(0, nullptr);
    for (const gresik::Prediction& p : plan.predictions)
      Tcl_ListObjAppendElement(nullptr, predictions,
                               list({text(p.instance), text(p.corner), text(p.mode), text(side_name(p.side)),
                                     number(p.arrival), number(p.slew), number(p.insertion), number(p.latency)}));
    put("predicted", predictions);

    Tcl_Obj* unfixable = Tcl_NewListObj(0, nullptr);
    for (const auto& [instance, reason] : plan.unfixable)
      Tcl_ListObjAppendElement(nullptr, unfixable, list({text(instance), text(reason)}));
    put("unfixable", unfixable);

    // empty lists when the plan states no figure
    const gresik::PlanCapacitance& figures = plan.capacitance;
    Tcl_Obj* capacitance = figures.known
                               ? list({number(figures.trunk), number(figures.trims), number(figures.shared)})
                               : Tcl_NewListObj(0, nullptr);
    if (figures.known && figures.baseline > 0)
      for (double value : {figures.baseline, figures.limit, figures.margin})
        Tcl_ListObjAppendElement(nullptr, capacitance, number(value));
    put("capacitance", capacitance);

    const gresik::ReserveRange& range = plan.reserve_range;
    put("reserve_range", range.known ? list({number(range.slow), number(range.fast), number(range.ratio_low),
                                             number(range.ratio_high)})
                                     : Tcl_NewListObj(0, nullptr));

    Tcl_SetObjResult(interp, result);
  } catch (const std::exception& error) {
    return fail(interp, error);
  }
  return TCL_OK;
}

}  // namespace

extern "C" int Gresik_tcl_Init(Tcl_Interp* interp) {
  if (Tcl_InitStubs(interp, "8.6", 0) == nullptr) return TCL_ERROR;
  Tcl_CreateObjCommand(interp, "gresik::engine_plan", engine_plan, nullptr, nullptr);
  Tcl_CreateObjCommand(interp, "gresik::check_problem", check_problem, nullptr, nullptr);
  Tcl_CreateObjCommand(interp, "gresik::engine_incremental", engine_incremental, nullptr, nullptr);
  Tcl_CreateObjCommand(interp, "gresik::incremental_scope", incremental_scope, nullptr, nullptr);
  Tcl_CreateObjCommand(interp, "gresik::insertion_delay", insertion_delay, nullptr, nullptr);
  Tcl_CreateObjCommand(interp, "gresik::clock_tree_path", clock_tree_path, nullptr, nullptr);
  Tcl_CreateObjCommand(interp, "gresik::read_plan", read_plan, nullptr, nullptr);
  return Tcl_PkgProvide(interp, "gresik_engine", GRESIK_VERSION);
}
