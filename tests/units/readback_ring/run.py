#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ["rtl/core/reg_crossing.sv", "rtl/core/host_readback.sv", "rtl/core/host_bridge.sv", "rtl/core/sdram_ctrl.sv"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def build(directory, replacements):
    copies = {Path(copy).name: Path(copy).resolve() for copy in replacements}
    unknown = set(copies) - {Path(name).name for name in RTL}
    if unknown:
        print(f"no design file is named {', '.join(sorted(unknown))}")
        return None
    sources = [ROOT / "rtl/core/parser_pkg.sv"] + sorted((ROOT / "rtl/cells/generic").glob("*.sv"))
    sources += [copies.get(Path(name).name, ROOT / name) for name in RTL]
    sources += [ROOT / "tb/sdram_model.sv", HERE / "tb_readback_ring.sv"]
    directory.mkdir(parents=True, exist_ok=True)
    # the same scheduling and optimization options as the top-level testbench
    command = ["verilator", "--binary", "--timing", "--assert", "--x-initial-edge", "--sched-zero-delay",
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "3",
               "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O2", "-MAKEFLAGS", "OPT_GLOBAL=-O2",
               "--top-module", "tb_readback_ring", "--Mdir", str(directory / "obj"), "-o", "tb_readback_ring"]
    log = directory / "build.log"
    with log.open("w") as handle:
        status = subprocess.run(command + [str(source) for source in sources], stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"verilator build failed, see {log}")
        return None
    return directory / "obj" / "tb_readback_ring"


def main():
    parser = argparse.ArgumentParser(description="readback of the whole trace ring through the usb pins")
    parser.add_argument("--build", default=str(ROOT / "build/units/readback_ring"), help="build folder")
    parser.add_argument("--reads", type=int, default=1024, help="trace reads of 4,096 records")
    parser.add_argument("--first-read", type=int, default=0, help="number of the first read")
    parser.add_argument("--replace", action="append", default=[],
                        help="a copy of one of the design files, used in its place (same file name)")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock seconds for the simulation")
    args = parser.parse_args()
    directory = Path(args.build)
    started = time.time()

    binary = build(directory, args.replace)
    if binary is None:
        print("0 passed, 1 failed")
        return 1
    built = time.time()

    log = directory / "run.log"
    command = [str(binary), f"+reads={args.reads}", f"+first_read={args.first_read}"]
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = completed.stdout + completed.stderr
        code = completed.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {args.timeout} s\n", None
    log.write_text(output)

    totals = None
    for line in output.splitlines():
        if line.startswith(("PASS", "figure")) or " FAIL " in line or line.startswith("FAIL"):
            print(line)
        match = SUMMARY.match(line)
        if match:
            totals = (int(match[1]), int(match[2]))
    print(f"build {built - started:.0f} s, simulation {time.time() - built:.0f} s, log {log}")
    if code != 0 or totals is None:
        print(f"simulation ended with code {code} and {'no' if totals is None else 'a'} summary line")
        print(f"{totals[0] if totals else 0} passed, {(totals[1] if totals else 0) + 1} failed")
        return 1
    print(f"{totals[0]} passed, {totals[1]} failed")
    return 1 if totals[1] or not totals[0] else 0


if __name__ == "__main__":
    sys.exit(main())
