#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))

SOURCES = ["rtl/core/parser_pkg.sv", "rtl/cells/generic/cell_clock_gate.sv", "rtl/cells/generic/cell_lutram.sv",
           "rtl/cells/generic/cell_sram_2p.sv", "rtl/cells/generic/cell_sync.sv",
           "rtl/cells/generic/cell_reset_sync.sv", "rtl/core/crc32_byte.sv", "rtl/core/mac_image_byte.sv",
           "rtl/core/mac_pause_image.sv", "rtl/core/mac_tx.sv", "rtl/core/mac_rx.sv", "rtl/core/mac_buffer.sv",
           "rtl/core/mac_port.sv", "tb/gate_checks.sv",
           os.path.relpath(os.path.join(HERE, "tb_mac_gate.sv"), ROOT)]

# broken copies of the unit that the bench must catch: file, text, replacement
BROKEN = {
    "gate closed with the lane busy": ("rtl/core/mac_port.sv", "buffer_idle && lane_idle;", "buffer_idle;"),
    "gate closed before the echo": ("rtl/core/mac_port.sv", "(!echo_sync || !link_enable) && buffer_idle",
                                    "buffer_idle"),
    "drops while disabled not counted": ("rtl/core/mac_rx.sv", "assign frame_drop  = frame_start && !admit_sync;",
                                         "assign frame_drop  = 1'b0;"),
}

# variant, seed, frames
RUNS = [(None, 1, 3000), (None, 2, 3000), (None, 3, 3000)] + [(name, 1, 1500) for name in BROKEN]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(folder, variant):
    sources = list(SOURCES)
    if variant is not None:
        path, text, replacement = BROKEN[variant]
        original = open(os.path.join(ROOT, path)).read()
        if original.count(text) != 1:
            return f"{variant}: '{text}' found {original.count(text)} times in {path}, expected once"
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(original.replace(text, replacement))
        sources[sources.index(path)] = copy
    command = ["verilator", "--binary", "--timing", "--assert", "--x-initial-edge", "--timescale", "1ns/1ps",
               "-j", "2", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_mac_gate", "--Mdir", folder, "-o", "tb_mac_gate"] + sources
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        return "verilator not found"
    except subprocess.TimeoutExpired:
        return "verilator timed out"
    if completed.returncode != 0:
        return "verilator failed:\n" + (completed.stdout + completed.stderr)[-3000:]
    return None


def simulate(folder, seed, frames):
    # assertion failures are counted here, so the simulation goes on past them
    command = [os.path.join(folder, "tb_mac_gate"), f"+seed={seed}", f"+frames={frames}",
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2", "+verilator+error+limit+100000"]
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return None, [], [], "simulation timed out"
    output = completed.stdout + completed.stderr
    lines = output.splitlines()
    early = []
    assertions = [line for line in lines if "%Error" in line]
    for line in lines:
        match = SUMMARY.match(line.strip())
        if match:
            return (int(match[1]), int(match[2])), assertions, early, output
    return None, assertions, early, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "units", "mac_gate"))
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = failed = 0
    built = {}
    for variant, seed, frames in RUNS:
        folder = os.path.join(arguments.build, "unit" if variant is None else re.sub(r"\W+", "_", variant))
        if variant not in built:
            built[variant] = build(folder, variant)
        name = f"seed {seed}, {frames} frames" + (f", broken copy: {variant}" if variant else "")
        if built[variant]:
            print(f"FAIL {name}: {built[variant]}")
            failed += 1
            continue
        counts, assertions, early, output = simulate(folder, seed, frames)
        if counts is None:
            ok = False
            detail = "no summary line\n" + output[-2000:]
        elif variant:
            ok = counts[1] > 0 or len(assertions) > 0
            detail = (f"bench reported {counts[1]} failures, {len(assertions)} assertion failures"
                      if ok else "broken copy not caught")
            first = [line for line in output.splitlines() if line.startswith("FAIL") or "%Error" in line]
            if first:
                detail += "\n  first: " + first[0].strip()
        else:
            ok = counts[1] == 0 and counts[0] > 0 and not assertions
            figures = [line for line in output.splitlines() if line.startswith("frames")]
            detail = f"{counts[0]} checks, {counts[1]} failed, {len(assertions)} assertion failures; " + \
                "; ".join(figures)
            if not ok:
                detail += "\n" + "\n".join([line for line in output.splitlines()
                                            if line.startswith("FAIL") or "%Error" in line][:20])
        print(("PASS " if ok else "FAIL ") + name + ": " + detail)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
