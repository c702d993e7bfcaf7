#!/usr/bin/env python3
# ============================================================================
# release_tables.py : release record tables from a make full run
# ============================================================================
"""usage: release_tables.py [--build DIR] [--output FILE] [--section TITLE]...

Reads the reports that flow/full.sh leaves in the build folder and writes the
tables of the release record as markdown. Every line of a report section that
is read must be understood. A missing report or section, or a line that is
not understood, is an error, and then nothing is written.
"""

import argparse
import os
import re
import sys

SEEDS = ("seed 1", "seed 2", "seed 3", "seed 4")
CLOCK = r"(core|transmit|sdram|bridge|receive \d|other)"
NUMBER = r"(-?\d+(?:\.\d+)?)"


class ReportError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError("missing report %s" % path)
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def unparsed(path, number, line):
    raise ReportError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# place and route reports
# ----------------------------------------------------------------------------
def timing(build):
    path = os.path.join(build, "pnr", "timing.txt")
    lines = read_lines(path)
    rows, globals_row, result_row, summary, notes = [], None, None, None, []
    for number, line in enumerate(lines, 1):
        if number == 1:
            labels = re.findall(r"seed \d+", line)
            if not re.fullmatch(r"clock\s+target(\s+seed \d+)+", line) or tuple(labels) != SEEDS:
                raise ReportError("%s:1: header does not name seeds 1 to 4: %s" % (path, line))
            continue
        match = re.fullmatch(CLOCK + r"\s+(\d+\.\d\d)((?:\s+(?:\d+\.\d\d|-)){4})", line)
        if match:
            rows.append([match.group(1), match.group(2)] + match.group(3).split())
            continue
        match = re.fullmatch(r"globals((?:\s+(?:\d+/\d+|-)){4})", line)
        if match:
            globals_row = match.group(1).split()
            continue
        match = re.fullmatch(r"result((?:\s+(?:met|NOT MET)){4})", line)
        if match:
            result_row = re.findall(r"NOT MET|met", match.group(1))
            continue
        match = re.fullmatch(r"check_timing: committed seed 1 (met|NOT MET), (\d+) of (\d+) other seeds met", line)
        if match:
            summary = line[len("check_timing: "):]
            continue
        match = re.fullmatch(r"check_timing: (seed \d+): (.+)", line)
        if match:
            notes.append("%s: %s" % match.groups())
            continue
        unparsed(path, number, line)
    if len(rows) != 8 or globals_row is None or result_row is None or summary is None:
        raise ReportError("%s: clock rows, globals, result or summary missing" % path)
    body = table(["Clock", "Target MHz"] + [label.capitalize() for label in SEEDS],
                 rows + [["globals", ""] + globals_row, ["result", ""] + result_row])
    text = "Maximum frequency in MHz after routing (`flow/check_timing.py`): %s.\n\n%s" % (summary, body)
    for note in notes:
        text += "\n\n" + note
    return text


def hold(build):
    columns = {}
    order = []
    for seed in range(1, 5):
        path = os.path.join(build, "pnr", "seed_%d" % seed, "hold.txt")
        lines = read_lines(path)
        section = "clocks"
        found = 0
        for number, line in enumerate(lines, 1):
            if number == 1:
                if not re.fullmatch(r"clock\s+net\s+checks\s+slack ns\s+result", line):
                    unparsed(path, number, line)
                continue
            if not line.strip():
                section = "blank"
                continue
            if section == "clocks":
                match = re.fullmatch(CLOCK + r"\s+(\S+)\s+(\d+)\s+(-?\d+\.\d{3}|-)\s+(met|VIOLATED|no path|NO PATH)",
                                     line)
                if not match:
                    unparsed(path, number, line)
                clock, _, _, slack, result = match.groups()
                found += 1
                if result == "no path":
                    continue
                if clock not in order:
                    order.append(clock)
                columns.setdefault(clock, {})[seed] = slack if result == "met" else "%s %s" % (slack, result)
                continue
            if line in ("worst path of each clock (data arrival, capture clock, hold, ns):", "not timed here:",
                        "assumed:"):
                section = "detail"
                continue
            if section == "detail" and re.fullmatch(r"  +\S.*", line):
                continue
            if re.fullmatch(r"check_hold: .+", line):
                columns.setdefault("failures", {}).setdefault(seed, []).append(line)
                continue
            unparsed(path, number, line)
        if not found:
            raise ReportError("%s: no clock rows" % path)
    rows = [[clock] + [columns[clock].get(seed, "missing") for seed in range(1, 5)] for clock in order]
    text = ("Worst hold slack in ns of each clock on each seed (`flow/check_hold.py` on the routed netlist "
            "and SDF).\n\n" + table(["Clock"] + [label.capitalize() for label in SEEDS], rows))
    for seed, failures in sorted(columns.get("failures", {}).items()):
        text += "\n\nSeed %d: %s" % (seed, "; ".join(failures))
    return text


def crossings(build):
    path = os.path.join(build, "pnr", "crossings.txt")
    lines = read_lines(path)
    rows, section, chains, summary, verdict, problems = [], "pairs", 0, None, None, []
    for number, line in enumerate(lines, 1):
        if number == 1:
            if not re.fullmatch(r"from\s+to\s+sync\s+reset\s+storage\s+other\s+delay\s+bound\s+result", line):
                unparsed(path, number, line)
            continue
        if not line.strip():
            section = "chains" if section == "pairs" else "end"
            continue
        if section == "pairs":
            fields = line[21:].split(None, 6)
            if len(fields) != 7 or not all(field.isdigit() for field in fields[:4]) \
                    or not all(re.fullmatch(r"\d+\.\d\d|-", field) for field in fields[4:6]):
                unparsed(path, number, line)
            source, target = line[:10].strip(), line[11:21].strip()
            if not source or not target:
                unparsed(path, number, line)
            rows.append([source, target] + fields)
            continue
        if section == "chains":
            if line.startswith("reset synchronizer first stage"):
                continue
            if not re.fullmatch(r"\S+\s+\S+(?: \d)?\s+\d+\s+\S.*", line):
                unparsed(path, number, line)
            chains += 1
            continue
        match = re.fullmatch(r"check_crossings: (\d+) crossing inputs in (\d+) domain pairs, (\d+) reset synchronizers",
                             line)
        if match:
            summary = match.groups()
            continue
        match = re.fullmatch(r"check_crossings: (pass|FAIL, \d+ problems)", line)
        if match:
            verdict = match.group(1)
            continue
        if line.startswith("check_crossings: "):
            problems.append(line[len("check_crossings: "):])
            continue
        unparsed(path, number, line)
    if not rows or summary is None or verdict is None:
        raise ReportError("%s: pair table, summary or verdict missing" % path)
    if int(summary[2]) != chains:
        raise ReportError("%s: %s reset synchronizers in the summary, %d listed" % (path, summary[2], chains))
    text = ("%s crossing inputs in %s domain pairs and %s reset synchronizers on seed 1 "
            "(`flow/check_crossings.py`), result %s. Delays are the worst routed delay of each pair in ns.\n\n"
            % (summary + (verdict,)))
    text += table(["From", "To", "Sync", "Reset", "Storage", "Other", "Delay", "Bound", "Result"], rows)
    for problem in problems:
        text += "\n\n" + problem
    return text


def io_margins(build):
    path = os.path.join(build, "pnr", "io_timing.txt")
    lines = read_lines(path)
    rows, summary, verdict, notes = [], None, None, []
    header = False
    for number, line in enumerate(lines, 1):
        if line.startswith("NOTE ") or line.startswith("FAIL "):
            notes.append(line)
            continue
        if re.fullmatch(r"section\s+path\s+budget\s+margin", line):
            header = True
            continue
        match = re.fullmatch(r"check_io_timing: (\d+) margins, (\d+) negative; .+", line)
        if match:
            summary = line[len("check_io_timing: "):]
            continue
        match = re.fullmatch(r"check_io_timing: (passed|\d+ failures?)", line)
        if match:
            verdict = match.group(1)
            continue
        if header and summary is None:
            fields = line[69:].split()
            section, route = line[:28].strip(), line[29:69].strip()
            if len(fields) != 2 or not re.fullmatch(NUMBER, fields[1]) or not section or not route:
                unparsed(path, number, line)
            rows.append([section, route, fields[0], fields[1]])
            continue
        unparsed(path, number, line)
    if not rows or summary is None or verdict is None:
        raise ReportError("%s: margin table, summary or verdict missing" % path)
    text = ("I/O budgets with the routed figures of seed 1 (`flow/check_io_timing.py --routed`): %s, %s. "
            "Margins in ns.\n\n" % (summary, verdict))
    text += table(["Section", "Path", "Budget", "Routed"], rows)
    failures = [note for note in notes if note.startswith("FAIL ")]
    for failure in failures:
        text += "\n\n" + failure
    return text


# ----------------------------------------------------------------------------
# simulation
# ----------------------------------------------------------------------------
# Lines of a simulation that carry a figure. Each pattern names its kind.
FIGURES = [
    ("configuration", r"configuration ([0-9a-f]{8}): (\d+) descriptors, (\d+) contexts"),
    ("payload", r"port (\d): ([\d.]+) MB/s of payload"),
    ("edges", r" SDRAM ([AB]): data on ([\d.]+)% of the clock edges in the window"),
    ("sdram", r" SDRAM ([AB]): (\d+) data and (\d+) busy cycles of (\d+), data share ([\d.]+)%, busy share ([\d.]+)%, "
              r"efficiency ([\d.]+)% \(need ([\d.]+)%\), ([\d.]+) MB/s"),
    ("beats", r" SDRAM ([AB]): the SDRAM model saw (\d+) data beats"),
    ("memory", r"SDRAM A and B: ([\d.]+) MB/s in all, against (\d+) MB/s"),
    ("bridge reads", r"host memory reads: ([\d.]+) MB/s over the bridge"),
    ("background", r"background: ([\d.]+) M completions a second"),
    ("lookups", r"burst: (\d+) lookups of the burst keys in (\d+) cycles, ([\d.]+) M lookups a second"),
    ("drained", r"burst and background drained ([\d.]+) us after the burst"),
    ("burst", r"burst (\d): bucket ([0-9a-f]{3}), (\d+) targets"),
    ("capture", r"burst (\d) capture: (\d+) records, cycles (\d+) to (\d+), (-?[\d.]+) to ([\d.]+) us after "
                r"the first post"),
    ("readback", r"burst (\d) readback: at most (\d+) of (\d+) records held, (\d+) full groups read in ([\d.]+) to "
                 r"([\d.]+) us"),
    ("burst whole", r"burst (\d): (\d+) of 1024 completions captured, (\d+) of (\d+) cycles from the first post to "
                    r"the drain captured \(([\d.]+)%\)"),
    ("burst lookups", r"burst (\d): (\d+) lookups of the burst keys in (\d+) cycles, ([\d.]+) M lookups a second, "
                      r"(\d+) joined a wait list, (\d+) retries captured"),
    ("burst drained", r"burst (\d): drained ([\d.]+) us after its first post, (\d+) requests left"),
    ("background bursts", r"background during the bursts: ([\d.]+) M completions a second, (\d+) posted"),
    ("filled", r"store filled ([\d.]+) us after the first post"),
    ("at loss", r"at the loss: (\d+) descriptors in use, (\d+) contexts free, (\d+) DATA frames sent, "
                r"(\d+) requests completed"),
    ("loss", r"loss (\d+), kind (\d) on port (\d): LINK cause (\d) after ([\d.]+) us, (\d+) migrations, "
             r"(\d+) of (\d+) queued requests moved, (\d+) HALTING freed, last after ([\d.]+) us"),
    ("snapshot", r"snapshot of ([\d.]+) us, loss ([\d.]+) us after its start, LINK ([\d.]+) us after its end"),
    ("return", r"port (\d) back: LINK up ([\d.]+) us after the first loss, last move ([\d.]+) us after it"),
    ("loss start", r"loss (\d+) of kind (\d): pool empty, (\d+) descriptors in use"),
    ("long loss", r"loss (\d+) on port (\d): LINK cause (\d) after ([\d.]+) us, (\d+) migrations and (\d+) moves, "
                  r"last after ([\d.]+) us"),
    ("held", r"  (\d+) held frames released, (\d+) dropped as stale"),
    ("old replies", r"  (\d+) old replies sent to port (\d), (\d+) counted as dropped"),
    ("unknown outputs", r"(\d+) unknown control outputs seen"),
    ("worst loss", r"worst loss: (\d+) contexts bound on port (\d) with (\d+) descriptors in use, "
                   r"(\d+) contexts free"),
    ("halt storm", r"halt storm: (\d+) contexts bound, (\d+) HALT frames, (\d+) RELEASE and (\d+) FREE records, "
                   r"pool refilled ([\d.]+) us after it emptied"),
    ("halt spread", r"halt storm: releases within ([\d.]+) us of each other, idle time (\d+) us, (\d+) aborted"),
    ("first frame", r"  first frame received by the PHYs ([\d.]+) us after (\d+) us from the write"),
    ("trace", r"trace: (\d+) records, status [0-9a-f]+, (\d+) lost"),
    ("lost groups", r"trace lost by group: binding (\d+), queue (\d+), port (\d+), snapshot (\d+); "
                    r"migration records lost (\d+)"),
    ("move presented", r"last MOVE stamped (-?[\d.]+) us after the first loss, presented ([\d.]+) us after it"),
    ("worst context", r"worst context: context (\d+) holds (\d+) requests, the other (\d+) contexts on port (\d) "
                      r"hold (\d+)"),
]

# Model and testbench reports that carry no figure of the release tables.
REPORTS = [
    r"port \d: \d+ frames in \(.*",
    r"targets: \d+ keys, .*",
    r" SDRAM [AB]: \d+ activates, .*",
    r"host: \d+ posted, .*",
    r"bridge: \d+ words down, .*",
    r"  port \d: \d+ frames sent after the release, .*",
    r"  port \d: receive crossing open [\d.]+ ns after the release",
    r"  (core|transmit|SDRAM|bridge) domain: \d+ releases?, \d+ with an access waiting in the first cycle, "
    r"last at\s+\d+",
    r"(receive reset of port \d|transmit reset|SDRAM reset|bridge reset|core reset|memory PLL lock loss)"
    r"( by [a-zA-Z_ ]+)? with \d+ requests out at\s+\d+",
    r"\d+ completions lost in the bridge reset",
    r"TEST PASSED",
    r"- .*",
    r"\S+\.v:\d+: \$finish called at .*",
    r"WATCH .*",
]

REPLAY = [
    ("replay", r"replay: PASS (\S+): (\d+) records, cycles (\d+) to (\d+), from (.+)"),
    ("replay failed", r"replay: FAIL (\S+)"),
    (None, r"  bind \d+  hit \d+  wait .*"),
    (None, r"  at end: .*"),
    (None, r"  \d+ records before the snapshot were not replayed"),
]


def simulation_results(build):
    path = os.path.join(build, "pnr", "simulation.log")
    results, closing = [], None
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"(PASS|FAIL|MISS|ERROR)\s+(\S+\.f)\s*(.*)", line)
        if match:
            results.append(match.groups())
            continue
        if re.fullmatch(r"\d+ listed misses", line):
            continue
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", line)
        if match:
            closing = match.groups()
            continue
        unparsed(path, number, line)
    if closing is None or not results:
        raise ReportError("%s: no results or no closing line" % path)
    return results, closing


def test_log(build, name):
    """Figures of one test: (figures, replays, failures), each a list."""
    path = os.path.join(build, "tests", name, "test.log")
    lines = read_lines(path)
    figures, replays, failures = [], [], []
    section = None
    simulated = False
    for number, line in enumerate(lines, 1):
        if line.startswith("$ "):
            command = line[2:].split()
            if command[0].endswith("/simulation") or command[0] == "vvp":
                section, simulated = "simulation", True
            elif "dci_model.replay" in command:
                section = "check"
            elif command[0] in ("verilator", "iverilog") or (command[0] == "make" and "build.mk" in command):
                section = "compile"
            else:
                unparsed(path, number, line)
            continue
        if section in (None, "compile") or not line.strip():
            continue
        if line.startswith("TEST FAILED") or line.startswith("TIMEOUT after"):
            failures.append(line)
            continue
        if section == "simulation":
            for kind, pattern in FIGURES:
                match = re.fullmatch(pattern, line)
                if match:
                    figures.append((kind, match.groups()))
                    break
            else:
                if not any(re.fullmatch(pattern, line) for pattern in REPORTS):
                    unparsed(path, number, line)
            continue
        for kind, pattern in REPLAY:
            match = re.fullmatch(pattern, line)
            if match:
                if kind == "replay failed":
                    section = "replay failure"
                if kind:
                    replays.append((kind, match.groups()))
                break
        else:
            # the lines that explain a failed replay are free text
            if section != "replay failure":
                unparsed(path, number, line)
    if not simulated:
        raise ReportError("%s: no simulation run in the log" % path)
    return figures, replays, failures


def pick(figures, kind):
    return [values for name, values in figures if name == kind]


def listing(values):
    values = list(values)
    return values[0] if len(values) == 1 else ", ".join(values[:-1]) + " and " + values[-1]


def count(number, one, many):
    return "%d %s" % (number, one if number == 1 else many)


def summarize(name, figures, replays):
    """One line of figures for the manifest table."""
    parts = []
    for _, descriptors, contexts in pick(figures, "configuration")[:1]:
        parts.append("%s contexts" % contexts)
    payload = pick(figures, "payload")
    if payload:
        parts.append("payload %s MB/s on ports %s" % (listing(value for _, value in payload),
                                                        listing(port for port, _ in payload)))
    for controller, _, _, _, _, busy, efficiency, need, rate in pick(figures, "sdram"):
        parts.append("SDRAM %s %s%% data over busy cycles (need %s%%), busy %s%%, %s MB/s"
                     % (controller, efficiency, need, busy, rate))
    for total, against in pick(figures, "memory"):
        parts.append("both SDRAMs %s MB/s against %s MB/s" % (total, against))
    for rate, in pick(figures, "bridge reads"):
        if float(rate) > 0:
            parts.append("host reads %s MB/s over the bridge" % rate)
    for rate, in pick(figures, "background"):
        parts.append("%s M completions a second" % rate)
    for lookups, cycles, rate in pick(figures, "lookups"):
        parts.append("burst of %s looked up in %s cycles, %s M a second" % (lookups, cycles, rate))
    for drained, in pick(figures, "drained"):
        parts.append("drained %s us after the burst" % drained)
    for rate, posted in pick(figures, "background bursts"):
        parts.append("%s M completions a second during the bursts" % rate)
    bursts = pick(figures, "burst lookups")
    if bursts:
        parts.append("bursts looked up at %s M a second" % listing(rate for _, _, _, rate, _, _ in bursts))
    losses = pick(figures, "loss")
    lasts = sorted(float(loss[9]) for loss in losses)
    if losses:
        parts.append("%s, last move %.2f to %.2f us after the loss" % (count(len(losses), "loss", "losses"),
                                                                       lasts[0], lasts[-1]))
    for port, up, last in pick(figures, "return"):
        parts.append("port %s back %s us after the first loss, last move %s us after it" % (port, up, last))
    for length, start, link in pick(figures, "snapshot"):
        parts.append("loss %s us into a %s us snapshot, LINK %s us after its end" % (start, length, link))
    long_losses = pick(figures, "long loss")
    if long_losses:
        lasts = [float(loss[6]) for loss in long_losses]
        links = [float(loss[3]) for loss in long_losses]
        parts.append("%d losses, LINK after at most %.2f us, last move at most %.2f us"
                     % (len(long_losses), max(links), max(lasts)))
    for values in pick(figures, "worst loss"):
        parts.append("%s contexts bound on port %s with %s descriptors in use" % values[:3])
    for context, requests, others, port, held in pick(figures, "worst context"):
        parts.append("context %s holding %s requests and %s others holding %s on port %s"
                     % (context, requests, others, held, port))
    lost_groups = pick(figures, "lost groups")
    if lost_groups:
        sums = [sum(int(values[index]) for values in lost_groups) for index in range(5)]
        parts.append("trace records lost by group: binding %d, queue %d, port %d, snapshot %d in %s, "
                     "migration records lost %d" % tuple(sums[:4] + [count(len(lost_groups), "capture", "captures")]
                                                        + sums[4:]))
    for values in pick(figures, "halt storm"):
        parts.append("%s contexts bound, %s HALT frames, %s RELEASE and %s FREE records, pool refilled %s us "
                     "after it emptied" % values)
    for values in pick(figures, "halt spread"):
        parts.append("releases within %s us against an idle time of %s us" % values[:2])
    for unknown, in pick(figures, "unknown outputs"):
        parts.append("%s unknown control outputs" % unknown)
    wholes = pick(figures, "burst whole")
    if wholes:
        parts.append("bursts captured whole in %s%% of their cycles" % listing(values[4] for values in wholes))
    passed = [values for kind, values in replays if kind == "replay"]
    if passed:
        parts.append("%s replayed" % count(len(passed), "trace", "traces"))
    return "; ".join(parts) if parts else "no figures"


def full_length(build):
    results, closing = simulation_results(build)
    rows, burst_rows, loss_rows, notes = [], [], [], []
    for result, manifest, detail in results:
        name = manifest[:-2]
        try:
            figures, replays, failures = test_log(build, name)
        except ReportError:
            if result == "PASS":
                raise
            rows.append([name, result, detail, "no test log"])
            continue
        rows.append([name, result, detail.strip("()"), summarize(name, figures, replays)])
        for failure in failures:
            notes.append("%s: %s" % (name, failure))

        # A burst row opens at its lookup figure, after the burst's own line
        # and its capture lines where the scenario prints them.
        burst, held, captured = ["-", "-", "-"], "-", "-"
        for kind, values in figures:
            if kind == "burst":
                burst, held, captured = [values[0], "0x" + values[1].upper(), values[2]], "-", "-"
            elif kind == "readback":
                held = values[1]
            elif kind == "burst whole":
                captured = values[4] + "%"
            elif kind in ("lookups", "burst lookups"):
                lookups, cycles, rate = values[-3:] if kind == "lookups" else values[1:4]
                waits = values[4] if kind == "burst lookups" else "-"
                verdict = "met" if float(rate) >= 10.0 and lookups == "1024" else "NOT MET"
                burst_rows.append([name] + burst + [lookups, cycles, rate, verdict, waits, "-", captured, held])
            elif kind == "burst drained" and burst_rows and burst_rows[-1][1] == values[0]:
                burst_rows[-1][-3] = values[1]
            elif kind == "drained" and burst_rows and burst_rows[-1][0] == name:
                burst_rows[-1][-3] = values[0]
        # With every port down the bound runs from the returning port's LINK.
        returns = pick(figures, "return")
        for values in pick(figures, "loss"):
            loss, kind, port, cause, link, migrations, moved, queued, freed, last = values
            if returns:
                verdict = "%s, %s us after port %s returned" % (
                    "met" if float(returns[0][2]) <= 100.0 else "NOT MET", returns[0][2], returns[0][0])
            else:
                verdict = "met" if float(last) <= 100.0 else "NOT MET"
            loss_rows.append([name, loss, port, kind, cause, link, migrations, "%s of %s" % (moved, queued),
                              last, verdict])
        # The long scenario numbers its losses in its start lines.
        starts = pick(figures, "loss start")
        for index, values in enumerate(pick(figures, "long loss")):
            _, port, cause, link, migrations, moves, last = values
            loss, kind = starts[index][:2] if index < len(starts) else ("-", "-")
            loss_rows.append([name, loss, port, kind, cause, link, migrations, moves, last,
                              "met" if float(last) <= 100.0 else "NOT MET"])

    text = ("Full-length runs (`build/pnr/simulation.log`, %s passed, %s failed), with the figures that each "
            "test printed.\n\n" % closing)
    text += table(["Manifest", "Result", "Time", "Figures"], rows)
    if burst_rows:
        text += ("\n\nEach burst is judged against ten million lookups a second.\n\n"
                 + table(["Manifest", "Burst", "Bucket", "Targets", "Lookups", "Cycles", "M lookups/s", "10 M/s",
                          "Joined a wait list", "Drained after us", "Cycles captured", "Most records held"],
                         burst_rows))
    if loss_rows:
        text += ("\n\nEach link loss is judged against the 100 us bound.\n\n"
                 + table(["Manifest", "Loss", "Port", "Kind", "LINK cause", "LINK after us", "Migrations",
                          "Moved", "Last move after us", "100 us"], loss_rows))
    for note in notes:
        text += "\n\n" + note
    return text


# ----------------------------------------------------------------------------
# coverage and netlist
# ----------------------------------------------------------------------------
def coverage(build):
    path = os.path.join(build, "coverage", "report.txt")
    lines = read_lines(path)
    below, total, verdict, section = [], None, None, "files"
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if number == 1:
            if not re.fullmatch(r"File\s+Lines\s+Hit\s+Coverage", line):
                unparsed(path, number, line)
            continue
        if line in ("No coverage point (not elaborated, or no procedural code):", "Uncovered lines:"):
            section = "list"
            continue
        match = re.fullmatch(r"Line coverage ([\d.]+)% against a minimum of ([\d.]+)%: (pass|FAIL)", line)
        if match:
            verdict = match.groups()
            continue
        if section == "list" and re.fullmatch(r"  \S.*", line):
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+%|-)", line) if section == "files" else None
        if not match:
            unparsed(path, number, line)
        source, lines_total, hit, figure = match.groups()
        if source == "Total":
            total = (lines_total, hit, figure)
        elif figure != "-" and figure != "100.0%":
            below.append([source, lines_total, hit, figure])
    if total is None or verdict is None:
        raise ReportError("%s: total or verdict missing" % path)

    scenarios = []
    log = os.path.join(build, "pnr", "coverage.log")
    for number, line in enumerate(read_lines(log), 1):
        match = re.fullmatch(r"coverage: (\S+) (passed|FAILED, see \S+)", line)
        if match:
            scenarios.append(match.groups())
    if not scenarios:
        raise ReportError("%s: no scenario result" % log)
    failed = [name for name, result in scenarios if result != "passed"]
    text = ("Line coverage of `rtl/` by %d top-level scenarios (%s): %s of %s lines, %s against %s%%, %s.\n\n"
            % (len(scenarios), "every one passed" if not failed else "failed: " + ", ".join(failed),
               total[1], total[0], total[2], verdict[1], verdict[2]))
    text += "The files below 100% are listed below.\n\n"
    text += table(["File", "Lines", "Hit", "Coverage"], below + [["Total", total[0], total[1], total[2]]])
    return text


def netlist(build):
    path = os.path.join(build, "pnr", "netlist.log")
    cells, times, tests, failures = None, None, [], []
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"netlist_smoke: cell types (.+)", line)
        if match:
            cells = match.group(1)
            continue
        match = re.fullmatch(r"netlist_smoke: synthesis (\d+) s, memory shapes, Verilator build and simulation "
                             r"(\d+) s", line)
        if match:
            times = match.groups()
            continue
        match = re.fullmatch(r"(PASS|FAIL|MISS|ERROR)\s+(\S+\.f)\s*(.*)", line)
        if match:
            tests.append(match.groups())
            continue
        if line.startswith("netlist_smoke: "):
            failures.append(line)
            continue
        if re.fullmatch(r"make\[\d+\]: .*|PYTHON=.*|Warning: .*|\d+ passed, \d+ failed|", line):
            continue
        unparsed(path, number, line)
    if failures:
        text = "The netlist smoke test failed: %s" % "; ".join(failures)
        return text
    if cells is None or times is None or not tests:
        raise ReportError("%s: cell types, times or test results missing" % path)
    figures, replays, test_failures = test_log(build, "top_smoke_netlist")
    rows = [[manifest, result, detail.strip("()")] for result, manifest, detail in tests]
    text = ("`make netlist-smoke` (synthesis %s s, build and simulation %s s), cell types %s.\n\n"
            % (times[0], times[1], cells))
    text += table(["Manifest", "Result", "Time"], rows)
    for delay, window in pick(figures, "first frame"):
        text += ("\n\nAfter the transmit reset the first frame reached the PHYs %s us after the %s us window "
                 "started." % (delay, window))
    for kind, values in replays:
        if kind == "replay":
            text += "\n\nThe smoke trace replays: %s records, cycles %s to %s, from %s." % values[1:]
        elif kind == "replay failed":
            text += "\n\nThe smoke trace does not replay."
    for failure in test_failures:
        text += "\n\n" + failure
    return text


# ----------------------------------------------------------------------------
# record
# ----------------------------------------------------------------------------
SECTIONS = [
    ("Timing on four seeds", timing),
    ("Hold", hold),
    ("Clock crossings of seed 1", crossings),
    ("I/O budgets with routed figures", io_margins),
    ("Full-length runs", full_length),
    ("Line coverage", coverage),
    ("Netlist smoke test", netlist),
]


def main(argv):
    parser = argparse.ArgumentParser(description="Write the release record tables of a make full run.")
    parser.add_argument("--build", default="build", help="build folder of the run (build)")
    parser.add_argument("--output", help="markdown file to write (standard output)")
    parser.add_argument("--section", action="append", choices=[title for title, _ in SECTIONS],
                        help="write only this section (every section when not given)")
    arguments = parser.parse_args(argv)

    parts = []
    try:
        for title, section in SECTIONS:
            if arguments.section and title not in arguments.section:
                continue
            parts.append("## %s\n\n%s\n" % (title, section(arguments.build)))
    except ReportError as error:
        print("release_tables: %s" % error, file=sys.stderr)
        return 1
    text = "\n".join(parts)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
