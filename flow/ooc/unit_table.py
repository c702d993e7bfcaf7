#!/usr/bin/env python3
# ============================================================================
# unit_table.py : tables of the out-of-context unit runs
# ============================================================================
"""Write the size and timing tables of the runs of flow/ooc/run_units.sh.

usage: unit_table.py [--seeds "1 2 3"] [--contexts N]

Each unit needs its yosys utilization and one nextpnr report per seed. A
missing report, a clock without a figure or an unread utilization file
fails the script, and so does a clock below its constraint.
"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build")


def units(contexts):
    suffix = "_CONTEXTS_%d" % contexts
    return [
        ("binding core",     os.path.join(BUILD, "ooc", "binding_core" + suffix)),
        ("request queues",   os.path.join(BUILD, "ooc", "request_queues" + suffix)),
        ("packet pipeline",  os.path.join(BUILD, "ooc", "packet_pipeline" + suffix)),
        ("payload DMA",      os.path.join(BUILD, "ooc", "payload_dma")),
        ("memory port",      os.path.join(BUILD, "ooc", "memory_port")),
        ("host interface",   os.path.join(BUILD, "ooc", "host_interface" + suffix)),
        ("trace capture",    os.path.join(BUILD, "ooc", "trace_capture")),
        ("host bridge",      os.path.join(BUILD, "ooc", "host_bridge")),
        ("gigabit MAC",      os.path.join(BUILD, "shell", "ooc_gigabit_mac")),
        ("SDRAM controller", os.path.join(BUILD, "ooc", "memory", "sdram_controller")),
        ("memory subsystem", os.path.join(BUILD, "ooc", "memory", "memory_subsystem")),
    ]


def fail(message):
    print("unit_table: " + message, file=sys.stderr)
    sys.exit(1)


def utilization(folder):
    path = os.path.join(folder, "utilization.txt")
    if not os.path.exists(path):
        fail("%s is missing" % path)
    # A unit with kept modules lists each module and then the totals of the
    # whole hierarchy, which are the ones taken.
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("=== design hierarchy ==="):
            lines = lines[index:]
            break
    cells = {}
    for line in lines:
        match = re.match(r"^ +(\d+) +(LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4)$", line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        fail("%s has no LUT4 or TRELLIS_FF count" % path)
    return cells


def name_of(cell):
    return re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD|DPR16X4).*$", "", cell)


def worst(report):
    # clock with the least margin, and its critical path
    margins = []
    for clock, value in report["fmax"].items():
        margins.append((value["achieved"] / value["constraint"], clock, value))
    if not margins:
        return None
    margin, clock, value = min(margins)
    path = None
    for candidate in report.get("critical_paths", []):
        if candidate.get("from", "").endswith(" " + clock) and candidate.get("to", "").endswith(" " + clock):
            path = candidate["path"]
    if path is None:
        fail("no critical path of clock %s" % clock)
    logic = sum(step["delay"] for step in path if step["type"] in ("logic", "clk-to-q", "setup"))
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    start = "%s.%s" % (name_of(path[0]["from"]["cell"]), path[0]["from"]["port"])
    end = "%s.%s" % (name_of(path[-1]["to"]["cell"]), path[-1]["to"]["port"])
    return margin, clock, value, start, end, logic, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1 2 3")
    parser.add_argument("--contexts", type=int)
    arguments = parser.parse_args()
    contexts = arguments.contexts
    if contexts is None:
        text = open(os.path.join(ROOT, "rtl", "top", "dci_top.v")).read()
        match = re.search(r"^\s*parameter\s+CONTEXTS\s*=\s*(\d+)", text, re.MULTILINE)
        if match is None:
            fail("no CONTEXTS parameter in rtl/top/dci_top.v")
        contexts = int(match.group(1))
    seeds = arguments.seeds.split()

    failed = False
    size_rows, timing_rows, path_rows = [], [], []
    for unit, folder in units(contexts):
        cells = utilization(folder)
        lut4 = cells["LUT4"] + 2 * cells.get("CCU2C", 0)
        ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
        size_rows.append("| %s | %d | %d | %d | %d |" % (unit, lut4, cells["TRELLIS_FF"], ebr,
                                                        cells.get("TRELLIS_DPR16X4", 0)))
        figures = {}
        for seed in seeds:
            path = os.path.join(folder, "report_seed%s.json" % seed)
            if not os.path.exists(path):
                fail("%s is missing" % path)
            report = json.load(open(path))
            if not report.get("fmax"):
                fail("%s has no clock figure" % path)
            for clock, value in report["fmax"].items():
                figures.setdefault(clock, []).append(value)
                if value["achieved"] < value["constraint"]:
                    failed = True
            found = worst(report)
            margin, clock, value, start, end, logic, routing = found
            path_rows.append("| %s | %s | %s | %.2f MHz | `%s` to `%s` | %.2f / %.2f ns |" % (
                unit, seed, clock, value["achieved"], start, end, logic, routing))
        for clock in sorted(figures):
            values = figures[clock]
            timing_rows.append("| %s | %s | %.0f MHz | %s | %.0f%% |" % (
                unit, clock, values[0]["constraint"],
                " / ".join("%.2f" % value["achieved"] for value in values),
                100.0 * (min(value["achieved"] for value in values) / values[0]["constraint"] - 1.0)))

    print("Out-of-context runs at %d contexts, seeds %s.\n" % (contexts, ", ".join(seeds)))
    print("| Unit | LUT4 (CCU2C as two) | FF | EBR | LUT RAM |")
    print("|---|---|---|---|---|")
    print("\n".join(size_rows))
    print("\n| Unit | Clock | Target | Fmax per seed (MHz) | Least margin over the target |")
    print("|---|---|---|---|---|")
    print("\n".join(timing_rows))
    print("\n| Unit | Seed | Clock | Fmax | Worst path | Logic / routing |")
    print("|---|---|---|---|---|---|")
    print("\n".join(path_rows))
    if failed:
        fail("a clock is below its constraint")


if __name__ == "__main__":
    main()
