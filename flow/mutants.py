#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted faults that the checks must catch
# ============================================================================
"""Draw faults into tests/mutants.tsv and run the checks against each.

usage:
    mutants.py draw --seed N --count K --check TARGET [--operator NAME] [--lines FIRST-LAST] FILE...
    mutants.py run [ID...]

draw picks K random lines of the given files (or of the line range given,
which keeps a draw to one block of a file) to which an operator of the
fixed list (or the one named) applies, and appends one row per line to the table, with the make
target that must catch it. Rows are never rewritten by this script; a row
whose line is gone or that does not build is marked by hand and stays listed.
run copies the committed tree for each live or missed row, or for each row
named whatever its status, plants the fault and runs the row's target, which
must fail. A fault that survives, a line that cannot be found and a target
that cannot start all fail the run. The status column keeps the result of a
row's first run, so a missed row stays listed as missed and is run like a
live one, and fails the run until a check catches it.
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
FIELDS = ["id", "file", "operator", "original", "mutated", "check", "status"]

# operator name, pattern, replacement
OPERATORS = [
    ("equal_to_not_equal",  r" == ",                  " != "),
    ("and_to_or",           r" && ",                  " || "),
    ("invert_condition",    r"\bif \((.*)\)",         r"if (!(\1))"),
    ("one_to_zero",         r"1'b1\b",                "1'b0"),
    ("zero_to_one",         r"1'b0\b",                "1'b1"),
    ("increment_by_two",    r"\+ 1'b1\b",             "+ 2'd2"),
    ("less_to_less_equal",  r" < ",                   " <= "),
    ("io_type_swap",        r"IO_TYPE=LVCMOS25",      "IO_TYPE=LVCMOS33"),
    ("drop_locate",         r"^LOCATE COMP .*$",      ""),
    ("frequency_change",    r"(FREQUENCY (PORT|NET)\s+\S+\s+)(\d+)",  r"\g<1>1\3"),
]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("#")),
                                   delimiter="\t"))


def write_rows(rows):
    exists = os.path.exists(TABLE)
    with open(TABLE, "a", newline="") as handle:
        if not exists:
            handle.write("# Planted faults, drawn by flow/mutants.py; rows are only ever added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        if not exists:
            writer.writeheader()
        writer.writerows(rows)


def draw(arguments):
    generator = random.Random(arguments.seed)
    existing = read_table()
    next_id = 1 + max([int(row["id"]) for row in existing] or [0])
    taken = {(row["file"], row["original"]) for row in existing}
    candidates = []
    for path in arguments.files:
        relative = os.path.relpath(os.path.abspath(path), ROOT)
        for number, line in enumerate(open(path), 1):
            if arguments.lines and not arguments.lines[0] <= number <= arguments.lines[1]:
                continue
            text = line.rstrip("\n")
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            if (relative, text) in taken:
                continue
            for name, pattern, replacement in OPERATORS:
                if arguments.operator and name != arguments.operator:
                    continue
                if re.search(pattern, text):
                    candidates.append((relative, text, name, re.sub(pattern, replacement, text, count=1)))
    if len(candidates) < arguments.count:
        sys.exit("mutants: only %d candidate lines" % len(candidates))
    rows = []
    for relative, text, name, mutated in generator.sample(candidates, arguments.count):
        rows.append({"id": next_id, "file": relative, "operator": name, "original": text,
                     "mutated": mutated, "check": arguments.check, "status": "live"})
        next_id += 1
    write_rows(rows)
    for row in rows:
        print("%(id)s %(file)s %(operator)s" % row)


def tracked_files():
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, stdout=subprocess.PIPE, text=True, check=True)
    return [line for line in output.stdout.splitlines() if line]


def run(arguments):
    rows = read_table()
    if arguments.ids:
        unknown = sorted(set(arguments.ids) - set(row["id"] for row in rows))
        if unknown:
            sys.exit("mutants: no row %s in %s" % (", ".join(unknown), TABLE))
        rows = [row for row in rows if row["id"] in arguments.ids]
    else:
        rows = [row for row in rows if row["status"] in ("live", "missed")]
    if not rows:
        sys.exit("mutants: no row to run in %s" % TABLE)
    files = tracked_files()

    def attempt(row):
        """Plant one fault in a copy of the tree and run its check."""
        folder = os.path.join(ROOT, "build", "mutants", row["id"])
        shutil.rmtree(folder, ignore_errors=True)
        for path in files:
            target = os.path.join(folder, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(ROOT, path), target)

        # plant
        path = os.path.join(folder, row["file"])
        lines = open(path).read().split("\n")
        matches = [index for index, line in enumerate(lines) if line == row["original"]]
        if not matches:
            return False, "mutant %s: line gone from %s" % (row["id"], row["file"])
        lines[matches[0]] = row["mutated"]
        open(path, "w").write("\n".join(lines))

        # A target missing from the committed Makefile would fail for that
        # alone and pass for a caught fault, so it fails the run instead.
        known = subprocess.run(["make", "-n", "-C", folder, row["check"]],
                               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if known.returncode != 0:
            return False, "mutant %s: target %s cannot start" % (row["id"], row["check"])

        # check
        log = os.path.join(folder, "mutant.log")
        with open(log, "w") as handle:
            result = subprocess.run(["make", "-C", folder, row["check"], "PYTHON=" + sys.executable],
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            return False, ("mutant %s SURVIVED: %s line %d, %s (%s), listed as %s"
                           % (row["id"], row["file"], matches[0] + 1, row["operator"], row["check"],
                              row["status"]))
        return True, ("mutant %s caught by %s: %s, %s, listed as %s"
                      % (row["id"], row["check"], row["file"], row["operator"], row["status"]))

    # Each row runs in its own copy, so the rows run side by side and report
    # in table order.
    jobs = int(os.environ.get("MUTANT_JOBS", "8"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(attempt, rows))
    survived = 0
    for caught, message in outcomes:
        print(message)
        if not caught:
            survived += 1
    print("%d passed, %d failed" % (len(rows) - survived, survived))
    sys.exit(1 if survived else 0)


def line_range(text):
    match = re.match(r"^(\d+)-(\d+)$", text)
    if match is None or int(match.group(1)) > int(match.group(2)):
        raise argparse.ArgumentTypeError("a line range is FIRST-LAST, got %r" % text)
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--operator", choices=[name for name, _, _ in OPERATORS])
    drawing.add_argument("--lines", type=line_range)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    main()
