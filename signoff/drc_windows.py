#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import random
import re
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

# window grid and cut as signoff draws them for asap7
WINDOW_UM, MARGIN_UM = 10.0, 0.6
DRAWN, PIN = 0, 251
METAL_LAYERS = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}


def fail(message):
    sys.exit(f"drc_windows: {message}")


def read_boxes(paths):
    boxes = []
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines:
            fail(f"{path} holds no boxes")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 5:
                fail(f"{path}:{number}: expected 'net x1 y1 x2 y2', read '{line}'")
            boxes.append(db.DBox(*map(float, words[1:])))
    return boxes


def grid(outline):
    columns = math.ceil(outline.width() / WINDOW_UM)
    rows = math.ceil(outline.height() / WINDOW_UM)
    xs = [outline.left + outline.width() * i / columns for i in range(columns + 1)]
    ys = [outline.bottom + outline.height() * j / rows for j in range(rows + 1)]
    return {(i, j): db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(columns) for j in range(rows)}


def cut(top, window, taps, path):
    # Every shape near the window is written whole, so that a cut edge is not
    # read as a fault. The nearest tap goes in too for the latch-up rule.
    layout, part = top.layout(), db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(MARGIN_UM).to_itype(layout.dbu)
    nearest = sorted(taps, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())[:1]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN and not (info.datatype == PIN and info.layer in METAL_LAYERS):
            continue
        shapes = cell.shapes(part.layer(info.layer, DRAWN))
        region = db.Region(top.begin_shapes_rec_touching(index, zone))
        shapes.insert(region)
        for tap, place in nearest:
            shapes.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    cell.write(str(path), options)


def rule_name(name):
    # The deck leaves one rule unnamed and writes some names twice over.
    name = (name.strip() or "M1.S.2").split(" :")[0]
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def markers(report, top):
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise RuntimeError(f"{report} is no report on {top}")
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    found = []
    for item in root.iterfind("items/item"):
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)
        xs, ys = zip(*[(float(x), float(y)) for x, y in points] or [(0.0, 0.0)])
        found.append((item.findtext("category", "").strip("'\""), db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return rules, found


def check(deck, gds, top, minutes):
    log, report = gds.with_suffix(".log"), gds.with_suffix(".lyrdb")
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with log.open("w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=minutes * 60, check=False)
    if "DECK FINISHED" not in log.read_text(errors="replace"):
        raise RuntimeError(f"the deck stopped early on {gds.name}, see {log}")
    return markers(report, top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--near", nargs="+", default=[], help="box files; windows touched by a box are checked")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--share", type=float, default=0.0, help="with --near, draw other windows up to this share of the die")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--minutes", type=float, default=30)
    args = parser.parse_args()
    if args.all == bool(args.near):
        fail("give either --all or --near")
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in [*out.glob("window*"), out / "violations.txt", out / "summary.txt"]:
        old.unlink(missing_ok=True)

    # layout and windows
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    die = grid(top.dbbox())
    windows = dict(die)
    if args.near:
        boxes = read_boxes(args.near)
        windows = {key: box for key, box in die.items() if any(box.touches(each) for each in boxes)}
        near = len(windows)
        others = sorted(set(die) - set(windows))
        wanted = max(0, math.ceil(args.share * len(die)) - near)
        for key in random.Random(args.seed).sample(others, min(wanted, len(others))):
            windows[key] = die[key]
    with (out / "windows.txt").open("w") as listing:
        for (i, j), box in sorted(windows.items()):
            kind = "drawn" if args.near and (i, j) in others else "near" if args.near else "all"
            listing.write(f"{i} {j} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} {kind}\n")

    # deck without its tiling and thread settings, which a window does not need
    text = ElementTree.parse(args.deck).findtext("text")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    deck = out / "deck.drc"
    deck.write_text(text + '\nputs "DECK FINISHED"\n')

    # cut and check
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]
    files = {}
    for at, (key, box) in enumerate(sorted(windows.items())):
        files[key] = out / f"window{at}.gds"
        cut(top, box, taps, files[key])
    cut_seconds = time.time() - start
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(files, pool.map(lambda key: check(deck, files[key].resolve(), args.top, args.minutes), files)))

    # markers that touch their own window, each counted once
    declared = set.intersection(*(rules for rules, _ in results.values()))
    found = set()
    for key, (_, items) in results.items():
        for rule, box in items:
            if box.touches(windows[key]):
                found.add((rule_name(rule), round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)))
    with (out / "violations.txt").open("w") as listing:
        for marker in sorted(found):
            listing.write(" ".join(map(str, marker)) + "\n")
    counts = {}
    for marker in found:
        counts[marker[0]] = counts.get(marker[0], 0) + 1
    with (out / "summary.txt").open("w") as summary:
        summary.write(f"windows {len(windows)} of {len(die)}" + (f", {near} near the boxes" if args.near else "") + "\n")
        summary.write(f"rules {len({rule_name(rule) for rule in declared})}\n")
        summary.write(f"markers {len(found)}\n")
        summary.write(f"seconds {time.time() - start:.0f} (cut {cut_seconds:.0f}) on {args.jobs} jobs\n")
        for rule in sorted(counts):
            summary.write(f"rule {rule} {counts[rule]}\n")
    for window in out.glob("window*.gds"):
        window.unlink()
    print((out / "summary.txt").read_text(), end="")


if __name__ == "__main__":
    main()
