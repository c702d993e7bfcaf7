#!/usr/bin/env python3
# ============================================================================
# run_tests.py : compile and run self-checking testbenches
# ============================================================================
"""Run every testbench manifest given on the command line.

A manifest (NAME.f) lists source files, one a line, relative to the
repository root, with these header lines:

    // simulator: iverilog | verilator
    // top: MODULE
    // timeout: SECONDS                (of the run; a build has COMPILE_TIMEOUT, 3600 s)
    // arguments: PLUSARGS            (optional)
    // known-issue: REASON            (optional, the test is a listed miss)
    // define: NAME[=VALUE] ...       (optional)
    // include: FOLDER                (optional, searched for `include files)
    // after: MANIFEST                (optional, runs once that test has finished)
    // check: COMMAND                 (optional, run after a passing simulation;
                                       {out} is the test's build folder)

Every compile gets the define DCI_CONTEXTS, the context count of the image
as set by the CONTEXTS parameter of rtl/top/dci_top.v, unless the manifest
defines DCI_CONTEXTS itself to test another legal build.

Source lines may name environment variables, such as $YOSYS_SHARE, and a
line whose variable is unset is an error. A test passes when the simulator exits 0, prints "TEST PASSED", never prints
"TEST FAILED", and every check command exits 0. A known-issue test that fails
is reported as a listed miss, and one that passes is an error, so the list is
kept true.
"""

import concurrent.futures
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "tests")
TOP_RTL = os.path.join(ROOT, "rtl", "top", "dci_top.v")
COMPILE_LOCKS = {}

# A build shared by many manifests is timed apart from their runs, so that a
# loaded machine does not kill it and make every later manifest build again.
COMPILE_TIMEOUT = int(os.environ.get("COMPILE_TIMEOUT", "3600"))

# Verilator cannot split a process with delays, so each initial process of a
# testbench becomes one C++ function, and those of the top-level testbench fill
# files of several megabytes. Those files are built without optimization:
# at -Os one of them took 10 min alone, at -O0 45 s, and the smoke and
# domain reset scenarios ran as fast. The design's own files stay at -Os.
UNOPTIMIZED_BYTES = 2000000
BUILD_JOBS = 4


def image_contexts():
    text = open(TOP_RTL).read()
    match = re.search(r"^\s*parameter\s+CONTEXTS\s*=\s*(\d+)\s*,?\s*$", text, re.MULTILINE)
    if match is None:
        raise ValueError("rtl/top/dci_top.v: no CONTEXTS parameter")
    return int(match.group(1))


def parse(manifest):
    header = {"simulator": None, "top": None, "timeout": "600", "arguments": "",
              "known-issue": None, "check": [], "define": [], "include": [], "after": None}
    sources = []
    for line in open(manifest):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"//\s*([a-z-]+):\s*(.*)$", line)
        if match:
            key, value = match.group(1), match.group(2).strip()
            if key not in header:
                raise ValueError("%s: unknown header %r" % (manifest, key))
            if isinstance(header[key], list):
                header[key].append(value)
            else:
                header[key] = value
            continue
        if line.startswith("//"):
            continue
        path = os.path.join(ROOT, os.path.expandvars(line))
        if "$" in path or not os.path.exists(path):
            raise ValueError("%s: missing source %s" % (manifest, line))
        sources.append(path)
    if header["simulator"] not in ("iverilog", "verilator") or not header["top"] or not sources:
        raise ValueError("%s: simulator, top and sources are required" % manifest)
    return header, sources


def run(command, log, timeout, cwd):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += "\nTIMEOUT after %d s\n" % timeout
        code = -1
    with open(log, "a") as handle:
        handle.write("$ %s\n%s\n" % (" ".join(command), output))
    return code, output, time.time() - started


def verilator_make(obj, top):
    """Write the build makefile of a verilated model and return its command."""
    prefix = "V" + top
    large = sorted(name for name in os.listdir(obj)
                   if name.startswith(prefix + "___") and name.endswith(".cpp")
                   and "__Slow" not in name
                   and os.path.getsize(os.path.join(obj, name)) > UNOPTIMIZED_BYTES)
    lines = ["# written by tests/run_tests.py: large files built without optimization",
             "include %s.mk" % prefix]
    for name in large:
        target = name[:-len(".cpp")] + ".o"
        lines.append("%s: private OPT_FAST = -O0" % target)
        lines.append("%s: private VK_PCH_I_FAST = $(CFG_CXXFLAGS_PCH_I) $(VM_PREFIX)__pch.h" % target)
    with open(os.path.join(obj, "build.mk"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ["make", "-C", obj, "-f", "build.mk", "-j", str(BUILD_JOBS), "simulation"]


def run_test(manifest):
    name = os.path.splitext(os.path.basename(manifest))[0]
    out = os.path.join(BUILD, name)
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "test.log")
    open(log, "w").close()
    header, sources = parse(manifest)
    timeout = int(header["timeout"])
    defines = [item for value in header["define"] for item in value.split()]
    if not any(item.split("=")[0] == "DCI_CONTEXTS" for item in defines):
        defines.append("DCI_CONTEXTS=%d" % image_contexts())
    includes = [os.path.join(ROOT, os.path.expandvars(folder)) for folder in header["include"]]
    arguments = shlex.split(header["arguments"])

    # compile, once for every manifest with the same sources and options
    digest = hashlib.sha256()
    for item in [header["simulator"], header["top"]] + defines + includes:
        digest.update(item.encode() + b"\0")
    for source in sources:
        digest.update(open(source, "rb").read())
    compiled = os.path.join(BUILD, "compiled", digest.hexdigest()[:16])
    with COMPILE_LOCKS.setdefault(compiled, threading.Lock()):
        if header["simulator"] == "iverilog":
            binary = os.path.join(compiled, "simulation.vvp")
            command = ["iverilog", "-g2012", "-o", binary, "-s", header["top"]] + \
                      ["-D" + item for item in defines] + ["-I" + folder for folder in includes] + sources
        else:
            binary = os.path.join(compiled, "obj", "simulation")
            command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(BUILD_JOBS),
                       "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                       "--top-module", header["top"], "-Mdir", os.path.join(compiled, "obj"),
                       "-o", "simulation"] + \
                      ["-D" + item for item in defines] + ["-I" + folder for folder in includes] + sources
        if not os.path.exists(binary):
            os.makedirs(compiled, exist_ok=True)
            started = time.time()
            code, output, _ = run(command, log, COMPILE_TIMEOUT, out)
            if code == 0 and header["simulator"] == "verilator":
                make = verilator_make(os.path.join(compiled, "obj"), header["top"])
                left = max(1, int(COMPILE_TIMEOUT - (time.time() - started)))
                code, output, _ = run(make, log, left, out)
            if code != 0:
                shutil.rmtree(compiled, ignore_errors=True)
                return False, "compile failed", log
    if header["simulator"] == "iverilog":
        simulate = ["vvp", "-n", binary] + arguments
    else:
        simulate = [binary, "+verilator+rand+reset+2"] + arguments

    # simulate
    code, output, seconds = run(simulate, log, timeout, out)
    if code != 0:
        return False, "simulation exit %d" % code, log
    if "TEST FAILED" in output:
        return False, "testbench reported failure", log
    if "TEST PASSED" not in output:
        return False, "no pass line", log

    # checks
    for check in header["check"]:
        command = shlex.split(check.replace("{out}", out))
        code, output, _ = run(command, log, timeout, ROOT)
        if code != 0:
            return False, "check failed: %s" % check, log
    return True, "%.1f s" % seconds, log


def main():
    arguments = sys.argv[1:]
    jobs = int(os.environ.get("TEST_JOBS", "4"))
    if not arguments:
        sys.exit("usage: run_tests.py MANIFEST...")

    # run side by side, report in manifest order
    def attempt(manifest):
        try:
            header, _ = parse(manifest)
            return header, run_test(manifest), None
        except ValueError as error:
            return None, None, error

    def waits(manifest):
        try:
            return parse(manifest)[0]["after"] is not None
        except ValueError:
            return False

    first = [manifest for manifest in arguments if not waits(manifest)]
    second = [manifest for manifest in arguments if waits(manifest)]
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for group in (first, second):
            outcomes.update(zip(group, pool.map(attempt, group)))
    results = [outcomes[manifest] for manifest in arguments]

    passed = failed = missed = 0
    for manifest, (header, outcome, error) in zip(arguments, results):
        name = os.path.basename(manifest)
        if error is not None:
            print("ERROR  %s" % error)
            failed += 1
            continue
        ok, detail, log = outcome
        if header["known-issue"]:
            if ok:
                print("ERROR  %s passes but is listed as a known issue" % name)
                failed += 1
            else:
                print("MISS   %s (%s; listed: %s)" % (name, detail, header["known-issue"]))
                missed += 1
        elif ok:
            print("PASS   %s (%s)" % (name, detail))
            passed += 1
        else:
            print("FAIL   %s (%s, see %s)" % (name, detail, os.path.relpath(log, ROOT)))
            failed += 1
    if missed:
        print("%d listed misses" % missed)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
