#!/usr/bin/env python3
"""Cycle-equivalence bench of the statistics unit against its reference copy, and broken copies of
the unit that the bench must catch. Prints one line per run and 'N passed, N failed'."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))
UNIT = "rtl/core/statistics.sv"

SOURCES = ["rtl/core/parser_pkg.sv", "rtl/cells/generic/cell_lutram.sv", "rtl/cells/generic/cell_sram_2p.sv",
           UNIT, os.path.relpath(os.path.join(HERE, "statistics_ref.sv"), ROOT),
           os.path.relpath(os.path.join(HERE, "tb_statistics_equiv.sv"), ROOT)]

# broken copies of the unit: each a list of text and replacement
BROKEN = {
    "class select one counter off": [
        ("class_select <= fold_next.counter.index[2:0] - 3'd3;", "class_select <= fold_next.counter.index[2:0] - 3'd2;"),
    ],
    "host counter taken without a request": [
        ("host_counter_next = req_valid ? counter_t'({req.address[8:6], req.address[4:0]}) : host_counter;",
         "host_counter_next = counter_t'({req.address[8:6], req.address[4:0]});"),
    ],
    "sweep held one cycle too few": [
        ("if (!(host_pending && !first_pass)) begin\n      if (sweep.index",
         "if (1'b1) begin\n      if (sweep.index"),
    ],
}

RUNS = [(None, seed, 300000) for seed in (1, 2, 3, 4)] + [(variant, 1, 60000) for variant in BROKEN]
MISMATCHES = re.compile(r"^(\d+) mismatches$", re.M)


def build(folder, variant):
    os.makedirs(folder, exist_ok=True)
    sources = list(SOURCES)
    if variant is not None:
        text = open(os.path.join(ROOT, UNIT)).read()
        for old, new in BROKEN[variant]:
            if text.count(old) != 1:
                return f"'{old}' found {text.count(old)} times in {UNIT}, expected once"
            text = text.replace(old, new)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "statistics.sv")
        with open(copy, "w") as handle:
            handle.write(text)
        sources[sources.index(UNIT)] = copy
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_statistics_equiv", "--Mdir", folder, "-o", "tb"] + sources
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        return "verilator not found"
    except subprocess.TimeoutExpired:
        return "verilator timed out"
    if completed.returncode != 0:
        return "verilator failed:\n" + (completed.stdout + completed.stderr)[-3000:]
    return None


def run(build_root, variant, seed, cycles):
    folder = os.path.join(build_root, "design" if variant is None else re.sub(r"\W+", "_", variant))
    name = f"seed {seed}, {cycles} cycles" + ("" if variant is None else f", broken copy: {variant}")
    problem = build(folder, variant) if variant is not None or seed == 1 else None
    if problem:
        return False, f"FAIL {name}: {problem}"
    command = [os.path.join(folder, "tb"), f"+seed={seed}", f"+cycles={cycles}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2"]
    if not os.path.isfile(command[0]):
        return False, f"FAIL {name}: {command[0]} was not built"
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, f"FAIL {name}: simulation timed out"
    output = completed.stdout + completed.stderr
    found = MISMATCHES.findall(output)
    summary = [line for line in output.splitlines() if line.startswith("compared ")]
    errors = [line for line in output.splitlines() if "%Error" in line or "FAIL" in line]
    if completed.returncode != 0 or len(found) != 1 or not summary:
        return False, f"FAIL {name}: the run did not end with a count (exit {completed.returncode}): " + \
            " | ".join(output.strip().splitlines()[-3:])
    count = int(found[0])
    if variant is None:
        verdict = count == 0 and not errors
        return verdict, f"{'PASS' if verdict else 'FAIL'} {name}: {summary[0]}; {count} mismatches" + \
            ("" if verdict else "\n  " + "\n  ".join(errors[:5]))
    caught = count > 0
    return caught, f"{'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'NOT caught'}, " + \
        f"{count} mismatches" + (f"; first: {errors[0]}" if errors else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "statistics_equiv"))
    options = parser.parse_args()
    # the design is built once, by the seed 1 run, before the other seeds run on it
    results = [run(options.build, *RUNS[0])]
    with ThreadPoolExecutor(max_workers=4) as pool:
        results += list(pool.map(lambda job: run(options.build, *job), RUNS[1:]))
    for _, line in results:
        print(line)
    passed = sum(verdict for verdict, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
