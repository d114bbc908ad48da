#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.tsv")
COLUMNS = ["id", "file", "line", "operator", "occurrence", "check", "text", "status", "note"]
# A row that does not build or whose logic is deleted is kept as left, and a
# fault shown equivalent is kept as equivalent, each with its reason in the note.
# Neither is planted again.
STATUSES = ("planted", "left", "equivalent")

# operators, each a list of (pattern, replacement) tried in order
OPERATORS = {
    "relational": [(r"<=", "<"), (r">=", ">"), (r"==", "!="), (r"!=", "=="),
                   (r"(?<![<>=!-])<(?![<=])", "<="), (r"(?<![<>=-])>(?![>=])", ">=")],
    "arithmetic": [(r"(?<![+\-\w\"])\+(?![+=])", "-"), (r"(?<![\-\w\"<>])-(?![\->=\d\w])", "+")],
    "logical": [(r"&&", "||"), (r"\|\|", "&&")],
    "constant": [(r"(?<![\w.])(\d+)(?![\w.])", None)],
    "delete": [],
}
COMMENT = {".cpp": "// ", ".h": "// ", ".sv": "// ", ".v": "// ", ".tcl": "# ", ".sdc": "# ",
           ".mk": "# ", ".py": "# "}


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        for number, line in enumerate(handle, 1):
            if number == 1 or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutants: {TABLE}:{number}: {len(fields)} fields, want {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["status"] not in STATUSES:
                sys.exit(f"mutants: {TABLE}:{number}: status {row['status']}, want one of {', '.join(STATUSES)}")
            rows.append(row)
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[c]) for c in COLUMNS) + "\n")


def sites(operator, text):
    if operator == "delete":
        return [None]
    found = []
    for pattern, replacement in OPERATORS[operator]:
        for match in re.finditer(pattern, text):
            found.append((pattern, replacement, match.start(), match.end()))
    return found


def mutate(operator, occurrence, text, suffix):
    if operator == "delete":
        return COMMENT.get(suffix, "# ") + text
    found = sites(operator, text)
    if occurrence >= len(found):
        return None
    pattern, replacement, start, end = found[occurrence]
    if operator == "constant":
        replacement = str(int(text[start:end]) + 1)
    return text[:start] + replacement + text[end:]


def code_line(text, suffix):
    stripped = text.strip()
    if not stripped:
        return False
    marker = COMMENT.get(suffix, "# ").strip()
    return not stripped.startswith(marker) and not stripped.startswith("/*") and not stripped.startswith("*")


def block(pattern, lines):
    # from the first line matching the pattern to the line that closes its braces
    start = next((i for i, text in enumerate(lines) if re.search(pattern, text)), None)
    if start is None:
        sys.exit(f"mutants: no line matches {pattern}")
    depth, opened = 0, False
    for i in range(start, len(lines)):
        depth += lines[i].count("{") - lines[i].count("}")
        opened = opened or "{" in lines[i]
        if not opened and lines[i].rstrip().endswith(";"):
            sys.exit(f"mutants: the line at {pattern} is a declaration, not a block")
        if opened and depth <= 0:
            return range(start + 1, i + 2)
    sys.exit(f"mutants: the block at {pattern} does not close")


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    path = os.path.join(ROOT, args.file)
    suffix = os.path.splitext(path)[1]
    with open(path) as handle:
        lines = handle.read().split("\n")
    allowed = set()
    for pattern in args.within:
        allowed.update(block(pattern, lines))
    candidates = []
    for number, text in enumerate(lines, 1):
        if not code_line(text, suffix) or (allowed and number not in allowed):
            continue
        for operator in sorted(OPERATORS):
            for occurrence, _ in enumerate(sites(operator, text)):
                candidates.append((number, operator, occurrence))
    if not candidates:
        sys.exit(f"mutants: no line of {args.file} takes an operator")
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    for _ in range(args.count):
        number, operator, occurrence = rng.choice(candidates)
        row = {"id": next_id, "file": args.file, "line": number, "operator": operator,
               "occurrence": occurrence, "check": args.check, "text": lines[number - 1].strip(),
               "status": "planted", "note": "-"}
        rows.append(row)
        print("drew", row)
        next_id += 1
    write_table(rows)


def retire(args):
    rows = read_table()
    found = [row for row in rows if row["id"] == args.id]
    if not found:
        sys.exit(f"mutants: no row {args.id}")
    if "\t" in args.note or "\n" in args.note:
        sys.exit("mutants: the note must be one line without tabs")
    found[0]["status"] = args.status
    found[0]["note"] = args.note
    print("kept", found[0])
    write_table(rows)


def locate(row, lines):
    # the fault follows its line: exact text first, nearest to the recorded number
    matches = [i for i, text in enumerate(lines) if text.strip() == row["text"]]
    if not matches:
        return None
    recorded = int(row["line"]) - 1
    return min(matches, key=lambda i: abs(i - recorded))


def reads_flow(row):
    return re.search(r"\bCONFIG=", row["check"]) is not None


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutants: the table is empty")
    if args.only:
        rows = [row for row in rows if row["id"] == args.only]
    if args.stage != "all":
        rows = [row for row in rows if reads_flow(row) == (args.stage == "flow")]
    if not rows:
        sys.exit(f"mutants: no row for stage {args.stage}" + (f" and id {args.only}" if args.only else ""))
    for row in rows:
        if row["status"] != "planted":
            print(f"mutant {row['id']}: not planted, {row['status']}: {row['note']}")
    rows = [row for row in rows if row["status"] == "planted"]
    if not rows:
        sys.exit("mutants: no planted row to run")
    copy = sync_tree(args.stage, any(reads_flow(row) for row in rows))

    # A check that already fails on the unmodified tree would catch every
    # fault, so each check is first run once without one and must pass.
    broken = {}
    for number, check in enumerate(sorted({row["check"] for row in rows}), 1):
        result, log = trial(copy, check, f"original-{number}")
        if result != 0:
            broken[check] = log
            print(f"check '{check}' fails on the unmodified tree, so its rows are not planted (log {log})")
        else:
            print(f"check '{check}' passes on the unmodified tree")

    failures = 0
    for row in rows:
        if row["check"] in broken:
            failures += 1
            continue
        path = os.path.join(copy, row["file"])
        suffix = os.path.splitext(path)[1]
        with open(path) as handle:
            original = handle.read()
        lines = original.split("\n")
        index = locate(row, lines)
        if index is None:
            print(f"mutant {row['id']}: line not found in {row['file']}: {row['text']}")
            failures += 1
            continue
        changed = mutate(row["operator"], int(row["occurrence"]), lines[index], suffix)
        if changed is None or changed == lines[index]:
            print(f"mutant {row['id']}: operator {row['operator']} no longer applies")
            failures += 1
            continue
        lines[index] = changed
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        try:
            result, log = trial(copy, row["check"], f"mutant-{row['id']}")
        finally:
            # the original goes back with a new time, so that the next check rebuilds what the fault changed
            with open(path, "w") as handle:
                handle.write(original)
        where = f"{row['file']}:{index + 1}: {changed.strip()}"
        if result == 0:
            print(f"mutant {row['id']}: MISSED by '{row['check']}' ({where}, log {log})")
            failures += 1
        else:
            print(f"mutant {row['id']}: caught by '{row['check']}' ({where})")
            print(f"mutant {row['id']}: first failure: {first_failure(log)}")
    if failures:
        sys.exit(f"mutants: {failures} not caught or not planted")
    print(f"mutants: every planted fault was caught ({len(rows)} rows, stage {args.stage})")


def prepare(args):
    copy = sync_tree(args.stage, False)
    log = os.path.join(os.path.dirname(copy), "engine.log")
    with open(log, "w") as handle:
        result = subprocess.run("make engine", shell=True, cwd=copy, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"mutants: the engine of the {args.stage} copy does not build (log {log})")
    print(f"mutants: {args.stage} copy built in {copy}")


def sync_tree(stage, flow):
    # One copy per stage is kept under build/ and brought up to date with
    # the sources, so that its engine build is redone only where a file
    # changed. Copies in /tmp were removed by other jobs on a shared machine.
    copy = os.path.join(ROOT, "build", "mutants", stage, "tree")
    os.makedirs(copy, exist_ok=True)
    wanted = set()
    for folder, folders, files in os.walk(ROOT):
        relative = os.path.relpath(folder, ROOT)
        if relative == ".":
            folders[:] = [name for name in folders if name not in (".git", "build")]
        for name in folders + files:
            source = os.path.join(folder, name)
            target = os.path.normpath(os.path.join(copy, relative, name))
            wanted.add(target)
            if os.path.islink(source):
                if not os.path.islink(target) or os.readlink(target) != os.readlink(source):
                    remove(target)
                    os.symlink(os.readlink(source), target)
                if name in folders:
                    folders.remove(name)
            elif name in folders:
                if os.path.islink(target) or (os.path.exists(target) and not os.path.isdir(target)):
                    remove(target)
                os.makedirs(target, exist_ok=True)
            elif not same_file(source, target):
                remove(target)
                shutil.copyfile(source, target)
                shutil.copymode(source, target)
    for folder, folders, files in os.walk(copy, topdown=False):
        relative = os.path.relpath(folder, copy)
        if relative == "build" or relative.startswith("build" + os.sep):
            continue
        for name in files + folders:
            target = os.path.join(folder, name)
            if relative == "." and name == "build":
                continue
            if target not in wanted:
                remove(target)

    build = os.path.join(copy, "build")
    os.makedirs(build, exist_ok=True)
    # Only a check run with CONFIG= sees the original's flow results, and
    # everything else is built again in the copy. A check on sources alone
    # can then run while the flow is still writing its folders.
    for config in ("full", "reduced"):
        link = os.path.join(build, config)
        original = os.path.join(os.path.realpath(os.path.join(ROOT, "build")), config)
        if os.path.islink(link):
            os.remove(link)
        if flow and os.path.isdir(original):
            os.symlink(original, link)
    return copy


def same_file(source, target):
    if not os.path.isfile(target) or os.path.islink(target):
        return False
    if os.path.getsize(source) != os.path.getsize(target):
        return False
    with open(source, "rb") as first, open(target, "rb") as second:
        return first.read() == second.read()


def remove(path):
    if os.path.islink(path) or os.path.isfile(path):
        os.remove(path)
    elif os.path.isdir(path):
        shutil.rmtree(path)


def trial(copy, check, name):
    log = os.path.join(os.path.dirname(copy), f"{name}.log")
    # the unit tests stop at their first failure, which is all a planted fault needs
    environment = dict(os.environ, UNIT_FLAGS="--stop-on-failure")
    with open(log, "w") as handle:
        result = subprocess.run(check, shell=True, cwd=copy, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log


def first_failure(log):
    with open(log, errors="replace") as handle:
        for line in handle:
            if re.search(r"error|fail", line, re.IGNORECASE) and not re.search(r"-Werror|stop-on-failure|no-tests=error", line):
                return line.strip()[:200]
    return "no line names an error"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, default=1)
    # draw only inside the blocks that open at these patterns, such as a function's first line
    drawing.add_argument("--within", action="append", default=[])
    running = sub.add_parser("run")
    running.add_argument("--only")
    # sources: checks that read no flow result; flow: checks run with CONFIG=
    running.add_argument("--stage", choices=["all", "sources", "flow"], default="all")
    preparing = sub.add_parser("prepare")
    preparing.add_argument("--stage", choices=["all", "sources", "flow"], default="all")
    retiring = sub.add_parser("retire")
    retiring.add_argument("--id", required=True)
    retiring.add_argument("--status", choices=["left", "equivalent"], required=True)
    retiring.add_argument("--note", required=True)
    args = parser.parse_args()
    {"draw": draw, "run": run, "prepare": prepare, "retire": retire}[args.command](args)


if __name__ == "__main__":
    main()
