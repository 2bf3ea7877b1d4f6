#!/usr/bin/env python3
"""The MDIO master under core and board resets, against mdio_master_ref, which is rtl/core/mdio_master.sv of
commit d8b520a with only its module renamed. Every run compares the wire and busy with the reference cycle for
cycle, and broken copies of the unit must be caught. Prints one line per run and 'N passed, N failed'."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))
UNIT = "rtl/core/mdio_master.sv"

SOURCES = ["rtl/cells/generic/cell_sync.sv", UNIT, os.path.relpath(os.path.join(HERE, "mdio_master_ref.sv"), ROOT),
           os.path.relpath(os.path.join(HERE, "tb_mdio_reset.sv"), ROOT)]

# broken copies of the unit, each a list of text and replacement
BROKEN = {
    "frame cut by the core reset": [
        ("always_ff @(posedge clk or negedge mdc_rst_n)\n    if (!mdc_rst_n) begin\n      busy     <= 1'b0;",
         "always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) begin\n      busy     <= 1'b0;"),
    ],
    "mdc held low by the core reset": [
        ("      if (rise)\n        mdc <= 1'b1;", "      if (rise && rst_n)\n        mdc <= 1'b1;"),
    ],
    "busy cleared by the core reset": [
        ("      busy     <= 1'b0;\n      phase    <= '0;\n", "      phase    <= '0;\n"),
        ("      if (start) begin\n        busy     <= 1'b1;\n", "      if (start) begin\n"),
        ("        if (last_bit) begin\n          busy     <= 1'b0;\n", "        if (last_bit) begin\n"),
        ("  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) begin\n      owned",
         "  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      busy <= 1'b0;\n    else if (!busy)\n"
         "      busy <= start;\n    else if (bit_end && last_bit)\n      busy <= 1'b0;\n\n"
         "  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) begin\n      owned"),
    ],
    "start taken during a cut frame": [
        ("    end else if (!busy) begin\n      if (start) begin",
         "    end else if (!busy || (start && !owned)) begin\n      if (start) begin"),
    ],
    "read_data loaded by a cut frame": [
        ("if (owned && reading)", "if (reading)"),
    ],
    "read_data kept by the core reset": [
        ("      owned     <= 1'b0;\n      read_data <= '0;\n", "      owned     <= 1'b0;\n"),
    ],
    "high phase one cycle short": [
        ("assign rise       = phase == 5'(HALF_PERIOD - 1);", "assign rise       = phase == 5'(HALF_PERIOD);"),
    ],
    "mdc kept by the board reset": [
        ("      mdc      <= 1'b0;\n      mdio_out <= 1'b1;\n      mdio_oe  <= 1'b0;\n    end else if (!busy)",
         "      mdio_out <= 1'b1;\n      mdio_oe  <= 1'b0;\n    end else if (!busy)"),
    ],
}

# mode, seed and plusargs of each run on the unit
RUNS = [("equivalence", seed, ["+cycles=2000000"]) for seed in (1, 2, 3)] + \
       [(mode, seed, []) for seed, mode in enumerate(("reset_read", "reset_write", "late_read", "late_write"), 1)] + \
       [("board", 1, ["+trials=400"])]

# the run that must catch each broken copy
CAUGHT_BY = {
    "frame cut by the core reset": ("reset_write", 2, []),
    "mdc held low by the core reset": ("reset_read", 1, []),
    "busy cleared by the core reset": ("late_write", 4, []),
    "start taken during a cut frame": ("late_read", 3, []),
    "read_data loaded by a cut frame": ("reset_read", 1, []),
    "read_data kept by the core reset": ("late_write", 4, []),
    "high phase one cycle short": ("equivalence", 1, ["+cycles=200000"]),
    "mdc kept by the board reset": ("board", 1, ["+trials=100"]),
}

FAILURES = re.compile(r"^(\d+) failures$", re.M)


def build(folder, variant, old_master):
    # a binary left from an earlier build must not stand in for a failed one
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "tb")
    if os.path.isfile(binary):
        os.remove(binary)
    sources = list(SOURCES)
    if variant is not None:
        text = open(os.path.join(ROOT, UNIT)).read()
        for old, new in BROKEN[variant]:
            if text.count(old) != 1:
                return f"'{old}' found {text.count(old)} times in {UNIT}, expected once"
            text = text.replace(old, new)
        copy = os.path.join(folder, "mdio_master.sv")
        with open(copy, "w") as handle:
            handle.write(text)
        sources[sources.index(UNIT)] = copy
    if old_master:
        sources.remove(UNIT)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_mdio_reset", "--Mdir", folder, "-o", "tb"] + \
              (["+define+DUT_REF"] if old_master else []) + sources
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        return "verilator not found"
    except subprocess.TimeoutExpired:
        return "verilator timed out"
    if completed.returncode != 0 or not os.path.isfile(binary):
        return "verilator failed:\n" + (completed.stdout + completed.stderr)[-3000:]
    return None


def simulate(folder, mode, seed, plusargs):
    command = [os.path.join(folder, "tb"), f"+mode={mode}", f"+seed={seed}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2", "+verilator+error+limit+1000000000"] + plusargs
    started = time.time()
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return None, "simulation timed out", 0
    output = completed.stdout + completed.stderr
    found = FAILURES.findall(output)
    if completed.returncode != 0 or len(found) != 1:
        return None, f"the run did not end with a count (exit {completed.returncode}): " + \
            " | ".join(output.strip().splitlines()[-3:]), time.time() - started
    return int(found[0]), output, time.time() - started


def report(output):
    lines = output.splitlines()
    summary = [line.strip() for line in lines if not line.startswith(("FAIL", "%", "-"))
               and not FAILURES.match(line) and line.strip()]
    failures = [line for line in lines if line.startswith("FAIL") or "%Error" in line]
    return summary, failures


def run_design(folder, mode, seed, plusargs):
    name = f"{mode}, seed {seed}" + "".join(f", {arg.lstrip('+')}" for arg in plusargs)
    count, output, seconds = simulate(folder, mode, seed, plusargs)
    if count is None:
        return False, f"FAIL {name}: {output}"
    summary, failures = report(output)
    # a simulator error counts as a failure as well
    errors = [line for line in failures if "%Error" in line]
    good = count == 0 and not errors
    text = f"{'PASS' if good else 'FAIL'} {name}: {count} failures, {len(errors)} simulator errors, {seconds:.0f} s"
    text += "".join(f"\n  {line}" for line in summary)
    if not good:
        text += "".join(f"\n  {line}" for line in failures[:8])
    return good, text


def run_broken(build_root, variant):
    folder = os.path.join(build_root, re.sub(r"\W+", "_", variant))
    problem = build(folder, variant, False)
    if problem:
        return False, f"FAIL broken copy '{variant}': {problem}"
    mode, seed, plusargs = CAUGHT_BY[variant]
    count, output, seconds = simulate(folder, mode, seed, plusargs)
    if count is None:
        return False, f"FAIL broken copy '{variant}': {output}"
    _, failures = report(output)
    caught = count > 0
    failures = [line for line in failures if line.startswith("FAIL")]
    first = f"; first: {failures[0]}" if failures else ""
    return caught, f"{'PASS' if caught else 'FAIL'} broken copy '{variant}' on {mode}: " + \
        f"{'caught' if caught else 'NOT caught'}, {count} failures{first}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "mdio_reset"))
    parser.add_argument("--dut-ref", action="store_true",
                        help="run the checks on mdio_master_ref as the unit, with mdc_rst_n left out; they must fail")
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)

    folder = os.path.join(options.build, "old_master" if options.dut_ref else "design")
    with ThreadPoolExecutor(max_workers=8) as pool:
        design = pool.submit(build, folder, None, options.dut_ref)
        broken = [] if options.dut_ref else [pool.submit(run_broken, options.build, variant) for variant in BROKEN]
        problem = design.result()
        if problem:
            results = [(False, f"FAIL build of {'mdio_master_ref' if options.dut_ref else UNIT}: {problem}")]
        else:
            results = list(pool.map(lambda job: run_design(folder, *job), RUNS))
        results += [future.result() for future in broken]

    for _, line in results:
        print(line)
    passed = sum(verdict for verdict, _ in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
