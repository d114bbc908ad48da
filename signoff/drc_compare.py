#!/usr/bin/env python3
import argparse
import collections
import math
import shutil
import sys
from pathlib import Path

BIN_UM = 2.0


def fail(message):
    sys.exit(f"drc_compare: {message}")


def read_run(folder):
    folder = Path(folder)
    for name in ("windows.txt", "violations.txt", "summary.txt"):
        if not (folder / name).is_file():
            fail(f"{folder} has no {name}; the deck did not finish there")
    windows = (folder / "windows.txt").read_text()
    if not windows.strip():
        fail(f"{folder}/windows.txt lists no window")
    rules = [line.split()[1] for line in (folder / "summary.txt").read_text().splitlines() if line.startswith("rules ")]
    if len(rules) != 1:
        fail(f"{folder}/summary.txt gives no count of the deck's rules")
    markers = collections.defaultdict(set)
    for number, line in enumerate((folder / "violations.txt").read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            markers[words[0]].add(tuple(float(word) for word in words[1:5]))
        except ValueError:
            fail(f"{folder}/violations.txt:{number}: expected 'rule x1 y1 x2 y2', read '{line}'")
    return windows, rules[0], markers


class Shapes:
    """The clock network's own wires, vias and cells of one top, each box grown by its halo."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"{path} is missing; the trunk's shapes were not written")
        self.boxes, self.bins, totals = [], collections.defaultdict(list), {}
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            words = line.split()
            try:
                if len(words) == 2 and words[0] in ("vias", "wire_um"):
                    totals[words[0]] = float(words[1])
                elif len(words) == 7 and words[0] in ("wire", "via", "cell"):
                    self.add(words[0], words[1], words[2], tuple(map(float, words[3:7])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: expected 'wire|via|cell NAME LAYER x1 y1 x2 y2' or a total, read '{line}'")
        if set(totals) != {"vias", "wire_um"}:
            fail(f"{path} gives no count of vias or length of wire")
        self.vias, self.wire_mm = totals["vias"], totals["wire_um"] / 1000
        if self.vias <= 0 or self.wire_mm <= 0 or not self.boxes:
            fail(f"{path} holds {self.vias:.0f} vias and {self.wire_mm:.3f} mm of wire, so no density can be taken")

    def add(self, kind, name, label, box):
        if box[0] > box[2] or box[1] > box[3]:
            raise ValueError
        self.boxes.append((kind, name, label, box))
        for key in self.keys(box):
            self.bins[key].append(len(self.boxes) - 1)

    @staticmethod
    def keys(box):
        for i in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
            for j in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
                yield i, j

    def touched(self, marker):
        found = set()
        for key in self.keys(marker):
            for index in self.bins.get(key, ()):
                box = self.boxes[index][3]
                if box[0] <= marker[2] and marker[0] <= box[2] and box[1] <= marker[3] and marker[1] <= box[3]:
                    found.add(index)
        return [self.boxes[index] for index in sorted(found)]


def stock_rules():
    # signoff judges every rule of the deck but those that stock blocks break,
    # and its own list of them is read here so that both agree
    launcher = shutil.which("signoff")
    if launcher is None:
        fail("signoff is not on PATH, and its list of stock rules is needed")
    sys.path.insert(0, str(Path(launcher).resolve().parent.parent))
    try:
        from signoff.asap7 import STOCK
    except ImportError as error:
        fail(f"signoff's list of stock rules can't be read ({error})")
    return STOCK


def cause(touched):
    kinds = collections.Counter(what for each in touched for what in {f"{kind} {label}" for kind, _, label, _ in each})
    nets = collections.Counter(name for each in touched for name in {name for kind, name, _, _ in each if kind != "cell"})
    text = ", ".join(f"{count} at {what}" for what, count in kinds.most_common(3))
    if nets:
        text += "; nets " + ", ".join(f"{name} ({count})" for name, count in nets.most_common(3))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tool_run")
    parser.add_argument("tool_shapes")
    parser.add_argument("baseline_run")
    parser.add_argument("baseline_shapes")
    args = parser.parse_args()
    tool_windows, tool_rules, tool = read_run(args.tool_run)
    base_windows, base_rules, base = read_run(args.baseline_run)
    if tool_windows != base_windows:
        fail("the two runs checked different windows")
    if tool_rules != base_rules:
        fail(f"the deck ran {tool_rules} rules on the tool's top and {base_rules} on the baseline's")
    tool_shapes, base_shapes = Shapes(args.tool_shapes), Shapes(args.baseline_shapes)
    stock = stock_rules()

    # markers on each top's own clock network
    on_tool, on_base = {}, {}
    for rule in tool.keys() | base.keys():
        on_tool[rule] = [(marker, tool_shapes.touched(marker)) for marker in sorted(tool[rule])]
        on_tool[rule] = [(marker, touched) for marker, touched in on_tool[rule] if touched]
        on_base[rule] = [marker for marker in base[rule] if base_shapes.touched(marker)]

    print(f"windows {len(tool_windows.splitlines())}")
    print(f"own shapes: tool {tool_shapes.vias:.0f} vias, {tool_shapes.wire_mm:.3f} mm, {len(tool_shapes.boxes)} shapes; "
          f"baseline {base_shapes.vias:.0f} vias, {base_shapes.wire_mm:.3f} mm, {len(base_shapes.boxes)} shapes")
    print(f"{'rule':<16} {'kind':<6} {'tool':>7} {'base':>7} {'on tool':>7} {'on base':>7} "
          f"{'tool/via':>9} {'base/via':>9} {'tool/mm':>8} {'base/mm':>8}  verdict")
    failed, listed = [], []
    for rule in sorted(tool.keys() | base.keys()):
        ours, theirs = len(tool[rule]), len(base[rule])
        near_ours, near_theirs = len(on_tool[rule]), len(on_base[rule])
        excess = []
        if ours > theirs:
            excess.append(f"{ours - theirs} more")
        if near_ours * base_shapes.vias > near_theirs * tool_shapes.vias:
            excess.append("per via")
        if near_ours * base_shapes.wire_mm > near_theirs * tool_shapes.wire_mm:
            excess.append("per mm")
        kind = "stock" if rule in stock else "judged"
        verdict = ", ".join(excess) or "ok"
        print(f"{rule:<16} {kind:<6} {ours:>7} {theirs:>7} {near_ours:>7} {near_theirs:>7} "
              f"{near_ours / tool_shapes.vias:>9.4f} {near_theirs / base_shapes.vias:>9.4f} "
              f"{near_ours / tool_shapes.wire_mm:>8.2f} {near_theirs / base_shapes.wire_mm:>8.2f}  {verdict}")
        if excess and kind == "judged":
            failed.append(rule)
        elif excess:
            listed.append(rule)

    # excess of stock rules, with what the markers touch
    for rule in listed:
        where = on_tool[rule]
        text = f"excess: {rule} stock, {len(tool[rule])} markers against {len(base[rule])}, " \
               f"{len(where)} on the tool's shapes against {len(on_base[rule])} on the baseline's"
        if where:
            first = where[0][0]
            text += f"; {cause([touched for _, touched in where])}; first at {first[0]:.3f},{first[1]:.3f} um"
        else:
            text += "; none on the tool's shapes, so the count follows wiring away from the trunk"
        print(text)
    for rule in failed:
        where = on_tool[rule]
        if where:
            print(f"fail: {rule} {cause([touched for _, touched in where])}; first at {where[0][0][0]:.3f},{where[0][0][1]:.3f} um")
    if failed:
        print(f"FAIL: {len(failed)} judged rules with an excess over the baseline: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS: no judged rule has more markers, or more per via or per mm on the tool's shapes, than the baseline; "
          f"{sum(map(len, tool.values()))} markers in {len(tool)} rules, {len(listed)} stock rules listed")


if __name__ == "__main__":
    main()
