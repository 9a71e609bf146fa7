#!/usr/bin/env python3
# ======================================================================
# regress.py
# Every testbench run at a range of seeds
# ======================================================================
"""Build the top's testbench on its RTL with Verilator and run each of
its runs at each seed. Run as:

    regress.py --work DIR [--seeds 1-10] [--jobs 8] [--tests a,b] [--design FILE]

A run passes when its last line is BENCH PASS and no line holds BENCH
FAIL, ERROR, %Error or an assertion failure. A run that crashes, times
out or prints nothing fails. The run list and files come from the
design file, so the regression runs what sign-off runs."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = "tb/regress/cells.sv"
SRAM_MODEL = "rtl/macros/fakeram7_128x64.sv"
RUN_TIMEOUT_S = 120
FAILURE = re.compile(r"BENCH FAIL|ERROR|%Error|Assertion failed|\$error")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def build(design, work, jobs):
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    obj = os.path.join(work, "obj")
    files = [CELLS, SRAM_MODEL] + design["files"] + bench["files"]
    # The bench's tables make one C++ file of 34 MB, which takes ten
    # minutes at -O1 and one at -O0; the runs are short either way
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs),
               "--output-split-cfuncs", "1000", "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench"] + files
    log = os.path.join(work, "build.log")
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            sys.stdout.write("".join(stream.readlines()[-30:]))
        sys.exit(f"FAIL build: verilator exited with {status}, see {log}")
    print(f"build: {time.time() - start:.0f} s, {len(files)} files, clk period {period} ns")
    return os.path.join(obj, "bench"), period


# Verilator's own report closes the output, after the bench's last line
def judge(lines):
    lines = [line for line in lines if not line.startswith("- ")]
    if not lines:
        return "no output"
    for line in lines:
        if FAILURE.search(line):
            return line.strip()[:100]
    if lines[-1].strip() != "BENCH PASS":
        return f"last line {lines[-1].strip()[:80]!r}"
    return None


def run(binary, period, plusargs, seed, work):
    name = plusargs.replace("+", "").replace(" ", ",") + f",seed={seed}"
    log = os.path.join(work, "runs", name + ".log")
    command = [binary, f"+verilator+seed+{seed}"] + plusargs.split() + [f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout + result.stderr
        reason = judge(output.splitlines())
        if reason is None and result.returncode != 0:
            reason = f"exit status {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        reason = f"time-out after {RUN_TIMEOUT_S} s"
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n" + output)
    return name, seed, time.time() - start, reason


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/opu_top.json")
    parser.add_argument("--seeds", default="1-10")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--tests", default="", help="plusargs entries to run, by test name; default all")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.design)) as stream:
        design = json.load(stream)
    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "runs"), exist_ok=True)
    # A seed in the design file's entry gives way to the regression's own
    entries = []
    for entry in design["bench"]["plusargs"]:
        entry = " ".join(word for word in entry.split() if not word.startswith("+seed="))
        if entry not in entries:
            entries.append(entry)
    if arguments.tests:
        wanted = arguments.tests.split(",")
        entries = [f"+test={name}" for name in wanted]
    seeds = seed_list(arguments.seeds)

    binary, period = build(design, work, arguments.jobs)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run, binary, period, entry, seed, work) for entry in entries for seed in seeds]
        results = [future.result() for future in futures]

    failures = [result for result in results if result[3] is not None]
    print(f"{'run':34s} {'time':>6s}  result")
    for name, seed, seconds, reason in sorted(results):
        print(f"{name:34s} {seconds:5.1f}s  {'PASS' if reason is None else 'FAIL ' + reason}")
    print(f"regression: {len(results) - len(failures)} passed, {len(failures)} failed, "
          f"{len(entries)} runs at seeds {arguments.seeds}, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
