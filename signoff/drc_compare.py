#!/usr/bin/env python3
import collections
import sys
from pathlib import Path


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
    markers = collections.defaultdict(set)
    for number, line in enumerate((folder / "violations.txt").read_text().splitlines(), 1):
        words = line.split()
        try:
            markers[words[0]].add(tuple(float(word) for word in words[1:5]))
            if len(words) != 5:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{folder}/violations.txt:{number}: expected 'rule x1 y1 x2 y2', read '{line}'")
    return windows, markers


def main():
    if len(sys.argv) != 3:
        fail("usage: drc_compare.py TOOL_RUN BASELINE_RUN")
    tool_windows, tool = read_run(sys.argv[1])
    base_windows, base = read_run(sys.argv[2])
    if tool_windows != base_windows:
        fail("the two runs checked different windows")

    # A rule fails when the tool's top has more markers of it than the
    # baseline's. Markers at places where the baseline has none are counted
    # too, but they move with any rerouted wire and decide nothing.
    print(f"windows {len(tool_windows.splitlines())}")
    print(f"{'rule':<20} {'tool':>7} {'baseline':>8} {'moved':>7}  verdict")
    new = []
    for rule in sorted(tool.keys() | base.keys()):
        ours, theirs = len(tool[rule]), len(base[rule])
        moved = len(tool[rule] - base[rule])
        if ours > theirs:
            verdict = "new" if theirs == 0 else f"{ours - theirs} more"
            new.append(rule)
        else:
            verdict = "ok"
        print(f"{rule:<20} {ours:>7} {theirs:>8} {moved:>7}  {verdict}")
    if new:
        print(f"FAIL: {len(new)} rules with markers beyond the baseline's: {', '.join(new)}")
        sys.exit(1)
    print(f"PASS: no rule has more markers than the baseline's, {sum(map(len, tool.values()))} markers in {len(tool)} rules")


if __name__ == "__main__":
    main()
