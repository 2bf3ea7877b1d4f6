#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))

SOURCES = ["rtl/core/parser_pkg.sv", "rtl/cells/generic/cell_sync.sv", "rtl/core/mdio_master.sv",
           "rtl/core/register_block.sv",
           os.path.relpath(os.path.join(HERE, "tb_register_block.sv"), ROOT)]

# seed, requests, and whether the scoreboard is given a wrong expectation on purpose
RUNS = [(1, 6000, False), (2, 6000, False), (3, 6000, False), (1, 500, True)]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(folder):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "tb_register_block", "--Mdir", folder,
               "-o", "tb_register_block"] + SOURCES
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        return "verilator not found"
    except subprocess.TimeoutExpired:
        return "verilator timed out"
    if completed.returncode != 0:
        return "verilator failed:\n" + (completed.stdout + completed.stderr)[-3000:]
    return None


def simulate(folder, seed, requests, bad_model):
    command = [os.path.join(folder, "tb_register_block"), f"+seed={seed}", f"+requests={requests}",
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    if bad_model:
        command.append("+bad_model")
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
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "register_block"))
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = failed = 0
    problem = build(arguments.build)
    if problem:
        print(problem)
        print("0 passed, 1 failed")
        return 1

    for seed, requests, bad_model in RUNS:
        counts, output = simulate(arguments.build, seed, requests, bad_model)
        name = f"seed {seed}, {requests} requests" + (", wrong expectation planted" if bad_model else "")
        if counts is None:
            ok = False
            detail = "no summary line\n" + output[-2000:]
        elif bad_model:
            ok = counts[1] > 0
            detail = f"scoreboard reported {counts[1]} mismatches" if ok else "planted mismatch not caught"
        else:
            ok = counts[1] == 0 and counts[0] > 0
            figures = [line for line in output.splitlines() if line.startswith("longest")]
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
