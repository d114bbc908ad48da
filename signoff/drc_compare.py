#!/usr/bin/env python3
import collections
import shutil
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
    rules = [line.split()[1] for line in (folder / "summary.txt").read_text().splitlines() if line.startswith("rules ")]
    if len(rules) != 1:
        fail(f"{folder}/summary.txt gives no count of the deck's rules")
    markers = collections.defaultdict(set)
    for number, line in enumerate((folder / "violations.txt").read_text().splitlines(), 1):
        words = line.split()
        try:
            markers[words[0]].add(tuple(float(word) for word in words[1:5]))
            if len(words) != 5:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{folder}/violations.txt:{number}: expected 'rule x1 y1 x2 y2', read '{line}'")
    return windows, rules[0], markers


def stock_rules():
    # signoff does not judge the rules that stock blocks break, and its own
    # list of them is read here so that both agree
    launcher = shutil.which("signoff")
    if launcher is None:
        fail("signoff is not on PATH, and its list of stock rules is needed")
    sys.path.insert(0, str(Path(launcher).resolve().parent.parent))
    from signoff.asap7 import STOCK
    return STOCK


def main():
    if len(sys.argv) != 3:
        fail("usage: drc_compare.py TOOL_RUN BASELINE_RUN")
    tool_windows, tool_rules, tool = read_run(sys.argv[1])
    base_windows, base_rules, base = read_run(sys.argv[2])
    if tool_windows != base_windows:
        fail("the two runs checked different windows")
    if tool_rules != base_rules:
        fail(f"the deck ran {tool_rules} rules on the tool's top and {base_rules} on the baseline's")

    # A rule fails when the tool's top has more markers of it than the
    # baseline's, unless stock blocks break it too. Markers at places where
    # the baseline has none are counted as well, but they follow any
    # rerouted wire and decide nothing.
    stock = stock_rules()
    print(f"windows {len(tool_windows.splitlines())}")
    print(f"{'rule':<20} {'tool':>7} {'baseline':>8} {'moved':>7}  verdict")
    new, more = [], []
    for rule in sorted(tool.keys() | base.keys()):
        ours, theirs = len(tool[rule]), len(base[rule])
        moved = len(tool[rule] - base[rule])
        if ours <= theirs:
            verdict = "ok"
        elif rule in stock:
            verdict = f"{ours - theirs} more, stock"
            more.append(rule)
        else:
            verdict = "new" if theirs == 0 else f"{ours - theirs} more"
            new.append(rule)
        print(f"{rule:<20} {ours:>7} {theirs:>8} {moved:>7}  {verdict}")
    if more:
        print(f"note: stock rules with more markers than the baseline's, not judged: {', '.join(more)}")
    if new:
        print(f"FAIL: {len(new)} rules with markers beyond the baseline's: {', '.join(new)}")
        sys.exit(1)
    print(f"PASS: no judged rule has more markers than the baseline's, {sum(map(len, tool.values()))} markers in {len(tool)} rules")

if __name__ == "__main__":
    main()
