#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))

SOURCES = ["rtl/core/parser_pkg.sv", "rtl/cells/generic/cell_lutram.sv", "rtl/cells/generic/cell_sram_2p.sv",
           "rtl/core/statistics.sv", "tb/gate_checks.sv", os.path.relpath(os.path.join(HERE, "tb_statistics.sv"), ROOT)]

# broken copies of the unit that the bench must catch: each a list of text and replacement
BROKEN = {
    "8-bit pending counts": [
        ("localparam int PENDING_BITS = 9;", "localparam int PENDING_BITS = 8;"),
        ("localparam int LFSR_STATES  = 511;", "localparam int LFSR_STATES  = 255;"),
        ("localparam pending_t LFSR_START = 9'h001;", "localparam pending_t LFSR_START = 8'h01;"),
        ("return {state[7:0], state[8] ^ state[4]};", "return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};"),
        ("typedef logic [512*PENDING_BITS-1:0] index_table_t;", "typedef logic [256*PENDING_BITS-1:0] index_table_t;"),
        ("pending_t step_table [512];", "pending_t step_table [256];"),
        ("state < 512; state++", "state < 256; state++"),
    ],
    "gated events counted unqualified": [
        ("runt_event[p] && port_clocked[p],", "runt_event[p],"),
        ("{6{port_clocked[p]}}};", "{6{1'b1}}};"),
    ],
    "results counted unqualified": [
        ("result_in <= result_valid & {PORTS{rejoin_clocked}};", "result_in <= result_valid;"),
    ],
}

# variant, seed, cycles, and a planted wrong expectation or a request one edge late after each release
RUNS = [(None, 1, 40000, None), (None, 2, 40000, None), (None, 3, 40000, None), (None, 4, 40000, None),
        (None, 1, 4000, "bad_model"), (None, 1, 4000, "late_first")] + \
       [(variant, 1, 16000, None) for variant in BROKEN]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(folder, variant=None):
    sources = list(SOURCES)
    if variant is not None:
        path = "rtl/core/statistics.sv"
        text = open(os.path.join(ROOT, path)).read()
        for old, new in BROKEN[variant]:
            if text.count(old) != 1:
                return f"{variant}: '{old}' found {text.count(old)} times in {path}, expected once"
            text = text.replace(old, new)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "statistics.sv")
        with open(copy, "w") as handle:
            handle.write(text)
        sources[sources.index(path)] = copy
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "tb_statistics", "--Mdir", folder,
               "-o", "tb_statistics"] + sources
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
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2", "+verilator+error+limit+100000"]
    if fault:
        command.append("+" + fault)
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, "simulation timed out"
    output = completed.stdout + completed.stderr
    assertions = [line for line in output.splitlines() if "%Error" in line]
    for line in output.splitlines():
        match = SUMMARY.match(line.strip())
        if match:
            return (int(match[1]), int(match[2]) + len(assertions)), output
    return None, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "statistics"))
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = failed = 0
    built = {}
    for variant, seed, cycles, fault in RUNS:
        folder = arguments.build if variant is None else os.path.join(arguments.build, re.sub(r"\W+", "_", variant))
        if variant not in built:
            built[variant] = build(folder, variant)
        name = f"seed {seed}, {cycles} cycles" + {None: "", "bad_model": ", wrong expectation planted",
                                                  "late_first": ", first request one edge late"}[fault]
        name += f", broken copy: {variant}" if variant else ""
        if built[variant]:
            print(f"FAIL {name}: {built[variant]}")
            failed += 1
            continue
        counts, output = simulate(folder, seed, cycles, fault)
        if variant:
            first = [line.strip() for line in output.splitlines() if line.startswith("FAIL") or "%Error" in line]
            ok = counts is None or counts[1] > 0
            detail = (f"caught, {counts[1] if counts else 'no summary,'} failures" if ok else "broken copy not caught")
            if first:
                detail += "\n  first: " + first[0]
        elif counts is None:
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
            figures = [line for line in output.splitlines() if line.startswith(("longest", "widest", "worst", "first"))]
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
