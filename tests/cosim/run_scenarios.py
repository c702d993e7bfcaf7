#!/usr/bin/env python3
# =============================================================================
#  run_scenarios.py : run the co-simulation scenarios side by side
# =============================================================================
"""Runs the harness check and the scenarios, each in its own process with its
own harness and responder, and reports them in table order.

A scenario with a known issue is a listed miss when it fails and an error
when it passes, so the list is kept true. --full runs the full-length
versions, which multiply the request counts and are too long for CI."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LOGS = os.path.join(ROOT, "build", "cosim_tests")

# name, script, scale of the full-length run, known issue
SCENARIOS = (
    ("harness",      "harness_check.py",         None, None),
    ("bulk",         "scenario_bulk.py",         4,    None),
    ("link_loss",    "scenario_link_loss.py",    4,    None),
    ("core_reset",   "scenario_core_reset.py",   None, None),
    ("bridge_reset", "scenario_bridge_reset.py", None, None),
    ("answers",      "scenario_answers.py",      4,    None),
    ("two_hosts",    "scenario_two_hosts.py",    None, None),
)
TIMEOUT = 1800


def run(name, script, scale, full):
    log = os.path.join(LOGS, name + ("_full" if full else ""))
    os.makedirs(log, exist_ok=True)
    command = [sys.executable, os.path.join(HERE, script), "--log", log]
    if full and scale:
        command += ["--scale", str(scale)]
    started = time.monotonic()
    with open(os.path.join(log, "scenario.log"), "w") as output:
        try:
            code = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - started
    failures = []
    result = os.path.join(log, "result.json")
    if os.path.exists(result):
        with open(result) as handle:
            failures = json.load(handle).get("failures", [])
    return code, seconds, failures, os.path.join(log, "scenario.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to run, all by default")
    parser.add_argument("--full", action="store_true", help="full-length runs of the scenarios that have them")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("COSIM_JOBS", "3")))
    arguments = parser.parse_args()

    known = {name for name, _, _, _ in SCENARIOS}
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        parser.error(f"unknown scenarios {unknown}")
    chosen = [entry for entry in SCENARIOS
              if (not arguments.names or entry[0] in arguments.names)
              and (not arguments.full or entry[2] is not None)]
    if not chosen:
        parser.error("no scenario chosen")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda entry: run(entry[0], entry[1], entry[2], arguments.full), chosen))

    passed = failed = missed = 0
    for (name, _, _, issue), (code, seconds, failures, log) in zip(chosen, outcomes):
        detail = "time-out" if code is None else f"{len(failures)} checks failed" if failures else f"exit {code}"
        where = os.path.relpath(log, ROOT)
        if issue:
            if code == 0:
                print(f"ERROR  {name} passes but is listed as a known issue")
                failed += 1
            else:
                print(f"MISS   {name} ({detail}; listed: {issue})")
                missed += 1
        elif code == 0:
            print(f"PASS   {name} ({seconds:.0f} s)")
            passed += 1
        else:
            print(f"FAIL   {name} ({detail}, see {where})")
            for text in failures[:5]:
                print(f"       {text}")
            failed += 1
    if missed:
        print(f"{missed} listed misses")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
