#!/usr/bin/env python3
"""Cycle-equivalence bench of the MAC receive side against mac_rx_ref, which is rtl/core/mac_rx.sv of
commit b1e3bb2 with only its module renamed, from before the data-valid copy for the frame control and
the registered word_last flag. Broken copies of the unit must be caught by a mismatch at its outputs.
Prints one line per run and 'N passed, N failed'."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))
UNIT = "rtl/core/mac_rx.sv"

SOURCES = ["rtl/core/parser_pkg.sv", "rtl/cells/generic/cell_sync.sv", "rtl/core/crc32_byte.sv", UNIT,
           os.path.relpath(os.path.join(HERE, "mac_rx_ref.sv"), ROOT),
           os.path.relpath(os.path.join(HERE, "tb_mac_rx_equiv.sv"), ROOT)]

# broken copies of the unit: each a list of text and replacement
BROKEN = {
    "word_last one count early": [
        ("word_last  <= pack_count == 2'd2;", "word_last  <= pack_count == 2'd1;"),
    ],
    "control data valid taken from the falling edge": [
        ("line_dv_ctl <= rx_rise[4];", "line_dv_ctl <= rx_fall[4];"),
    ],
    "emit without word_done": [
        ("emit              = frame_take || (in_frame && (word_done || at_limit || !line_dv_ctl));",
         "emit              = frame_take || (in_frame && (at_limit || !line_dv_ctl));"),
    ],
    "word_last kept over a frame start": [
        ("pack_count <= '0;\n        word_last  <= 1'b0;\n      end else if (frame_byte)",
         "pack_count <= '0;\n      end else if (frame_byte)"),
    ],
}

RUNS = [(None, seed, 5000000) for seed in (1, 2, 3, 4)] + [(variant, 1, 1000000) for variant in BROKEN]
MISMATCHES = re.compile(r"^(\d+) mismatches$", re.M)


def build(folder, variant):
    # a binary left from an earlier build must not stand in for a failed one
    os.makedirs(folder, exist_ok=True)
    if os.path.isfile(os.path.join(folder, "tb")):
        os.remove(os.path.join(folder, "tb"))
    sources = list(SOURCES)
    if variant is not None:
        text = open(os.path.join(ROOT, UNIT)).read()
        for old, new in BROKEN[variant]:
            if text.count(old) != 1:
                return f"'{old}' found {text.count(old)} times in {UNIT}, expected once"
            text = text.replace(old, new)
        copy = os.path.join(folder, "mac_rx.sv")
        with open(copy, "w") as handle:
            handle.write(text)
        sources[sources.index(UNIT)] = copy
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_mac_rx_equiv", "--Mdir", folder, "-o", "tb"] + sources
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

    # assertion failures of either copy are counted, so the simulation goes on past them
    command = [os.path.join(folder, "tb"), f"+seed={seed}", f"+cycles={cycles}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2", "+verilator+error+limit+1000000000"]
    if not os.path.isfile(command[0]):
        return False, f"FAIL {name}: {command[0]} was not built"
    started = time.time()
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, f"FAIL {name}: simulation timed out"
    seconds = time.time() - started

    output = completed.stdout + completed.stderr
    found = MISMATCHES.findall(output)
    lines = output.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("compared ")), None)
    summary = [] if start is None else [line.strip() for line in lines[start:start + 3]]
    assertions = [line for line in lines if "%Error" in line]
    failures = [line for line in lines if line.startswith("FAIL")]
    if completed.returncode != 0 or len(found) != 1 or not summary:
        return False, f"FAIL {name}: the run did not end with a count (exit {completed.returncode}): " + \
            " | ".join(output.strip().splitlines()[-3:])
    count = int(found[0])
    if variant is None:
        verdict = count == 0 and not assertions and not failures
        return verdict, f"{'PASS' if verdict else 'FAIL'} {name}: {count} mismatches, {seconds:.0f} s\n  " + \
            "\n  ".join(summary) + ("" if verdict else "\n  " + "\n  ".join((failures + assertions)[:8]))
    caught = count > 0
    first = [line for line in failures if line.startswith("FAIL cycle")]
    return caught, f"{'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'NOT caught'}, " + \
        f"{count} mismatches, {len(assertions)} assertion failures" + (f"; first: {first[0]}" if first else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "mac_rx_equiv"))
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)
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
