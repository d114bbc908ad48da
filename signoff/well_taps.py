#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

NWELL = (1, 0)


def fail(message):
    sys.exit(f"well_taps: {message}")


# LEF class and whether the macro has a signal pin
def read_masters(paths):
    masters = {}
    for path in paths:
        name, kind, signal, use = None, None, False, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, signal = words[1], None, False
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                use = "SIGNAL"
            elif name and words[0] == "USE" and use is not None:
                use = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] != name and use is not None:
                signal |= use not in ("POWER", "GROUND")
                use = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                masters[name] = (kind or "", signal)
                name = None
    if not masters:
        fail("no macro in the LEF files")
    return masters


def region(shapes):
    found = db.Region()
    found.insert(shapes)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

masters = read_masters(args.lef)
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
names = {cell.cell_index(): re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell()}
taps = [index for index, name in names.items() if masters.get(name, ("", False))[0] == "CORE WELLTAP"]
logic = [index for index, name in names.items()
         if masters.get(name, ("", False))[0].startswith("CORE") and masters[name][1]]
if not taps or not logic:
    fail(f"{args.gds} holds {len(taps)} tap and {len(logic)} logic masters of the LEF files")


def wells_of(cells):
    shapes = top.begin_shapes_rec(layout.layer(*NWELL))
    shapes.unselect_all_cells()
    shapes.select_cells(cells)
    return region(shapes)


# every n-well that holds a logic cell must hold a tap of any threshold voltage
wells = region(top.begin_shapes_rec(layout.layer(*NWELL)))
if wells.is_empty():
    fail(f"{args.gds} has no n-well")
untied = wells.not_interacting(wells_of(taps)).interacting(wells_of(logic))

blocks = [(names[inst.cell_index], inst.bbox()) for inst in top.each_inst()
          if names[inst.cell_index] not in masters and not layout.cell(inst.cell_index).is_leaf()]
places = collections.Counter()
first = {}
for shape in untied.each():
    centre = shape.bbox().center()
    place = next((name for name, box in blocks if box.contains(centre)), "top")
    places[place] += 1
    first.setdefault(place, shape.bbox().to_dtype(layout.dbu).center())
print(f"well_taps: {wells.merged().count()} n-wells, {untied.count()} with logic and no tap")
for place, count in sorted(places.items()):
    print(f"well_taps: {count} in {place}, first at {first[place]} um")
if untied.count():
    sys.exit(1)
