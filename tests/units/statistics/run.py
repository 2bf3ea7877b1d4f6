#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))

SOURCES = ["rtl/core/parser_pkg.sv", "rtl/cells/generic/cell_lutram.sv", "rtl/cells/generic/cell_sram_2p.sv",
           "rtl/core/statistics.sv", os.path.relpath(os.path.join(HERE, "tb_statistics.sv"), ROOT)]

# seed, cycles, and a planted wrong expectation or a request one edge late after each release
RUNS = [(1, 40000, None), (2, 40000, None), (3, 40000, None), (4, 40000, None), (1, 4000, "bad_model"),
        (1, 4000, "late_first")]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(folder):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "tb_statistics", "--Mdir", folder,
               "-o", "tb_statistics"] + SOURCES
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        return "verilator not found"
    except subprocess.TimeoutExpired:
        return "verilator timed out"
    if completed.returncode != 0:
        return "verilator failed:\n" + (completed.stdout + completed.stderr)[-3000:]
    return None


def simulate(folder, seed, cycles, fault):
    command = [os.path.join(folder, "tb_statistics"), f"+seed={seed}", f"+cycles={cycles}",
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    if fault:
        command.append("+" + fault)
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, "simulation timed out"
    output = completed.stdout + completed.stderr
    for line in output.splitlines():
        match = SUMMARY.match(line.strip())
        if match:
            return (int(match[1]), int(match[2])), output
    return None, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "statistics"))
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = failed = 0
    problem = build(arguments.build)
    if problem:
        print(problem)
        print("0 passed, 1 failed")
        return 1

    for seed, cycles, fault in RUNS:
        counts, output = simulate(arguments.build, seed, cycles, fault)
        name = f"seed {seed}, {cycles} cycles" + {None: "", "bad_model": ", wrong expectation planted",
                                                  "late_first": ", first request one edge late"}[fault]
        if counts is None:
            ok = False
            detail = "no summary line\n" + output[-2000:]
        elif fault == "bad_model":
            ok = counts[1] > 0
            detail = f"scoreboard reported {counts[1]} mismatches" if ok else "planted mismatch not caught"
        elif fault == "late_first":
            late = [line for line in output.splitlines() if "first request at edge 2" in line]
            ok = counts[1] > 0 and len(late) > 0
            detail = f"edge count reported {len(late)} late requests" if ok else "late first request not caught"
        else:
            ok = counts[1] == 0 and counts[0] > 0
            figures = [line for line in output.splitlines() if line.startswith(("longest", "widest", "first"))]
            detail = f"{counts[0]} checks, {counts[1]} failed; " + "; ".join(figures)
            if not ok:
                detail += "\n" + "\n".join(line for line in output.splitlines() if line.startswith("FAIL"))
        print(("PASS " if ok else "FAIL ") + name + ": " + detail)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
