#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")

# unit benches of the host-side units, the statistics and the MAC receive side against their reference copies,
# the receive delay control, the MAC with its core side gated, the lanes and rejoin under the rejoin gate, and the
# pin models' self-tests
BENCHES = [
    ("host_bridge", ["python3", "tests/units/host_bridge/run.py", "--build", "build/units/host_bridge"]),
    ("register_block", ["python3", "tests/units/register_block/run.py", "--build", "build/units/register_block"]),
    ("statistics", ["python3", "tests/units/statistics/run.py", "--build", "build/units/statistics"]),
    ("statistics_equiv", ["python3", "tests/units/statistics_equiv/run.py", "--build", "build/units/statistics_equiv"]),
    ("mac_rx_equiv", ["python3", "tests/units/mac_rx_equiv/run.py", "--build", "build/units/mac_rx_equiv"]),
    ("mdio_reset", ["python3", "tests/units/mdio_reset/run.py", "--build", "build/units/mdio_reset"]),
    ("trace_capture", ["python3", "tests/units/trace_capture/run.py", "--build", "build/units/trace_capture"]),
    ("sdram_ctrl", ["python3", "tests/units/sdram_ctrl/run.py", "--build", "build/units/sdram_ctrl"]),
    ("header_fifo_gate", ["python3", "tests/units/header_fifo_gate/run.py", "--build", "build/units/header_fifo_gate"]),
    ("rx_delay", ["python3", "tests/units/rx_delay/run.py", "--build", "build/units/rx_delay"]),
    ("mac_fifo_full", ["python3", "tests/units/mac_fifo_full/run.py", "--build", "build/units/mac_fifo_full"]),
    ("mac_gate", ["python3", "tests/units/mac_gate/run.py", "--build", "build/units/mac_gate"]),
    ("rejoin_gate", ["python3", "tests/units/rejoin_gate/run.py", "--build", "build/units/rejoin_gate"]),
    ("pin models", ["python3", "tests/models/run.py", "--build", "build/units/models"]),
]


def main():
    passed = failed = 0
    processes = []
    for name, command in BENCHES:
        log = open(os.path.join(ROOT, "build", "units", name.replace(" ", "_") + ".log"), "w")
        processes.append((name, subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT), log,
                          time.time()))
    for name, process, log, started in processes:
        try:
            code = process.wait(timeout=900)
        except subprocess.TimeoutExpired:
            process.kill()
            code = None
        log.close()
        lines = open(log.name).read().splitlines()
        totals = [SUMMARY.match(line.strip()) for line in lines]
        totals = [match for match in totals if match]
        if code is None or not totals:
            print(f"FAIL {name}: {'time-out' if code is None else 'no summary line'}, log {os.path.relpath(log.name, ROOT)}")
            failed += 1
            continue
        bench_passed, bench_failed = int(totals[-1].group(1)), int(totals[-1].group(2))
        if code != 0 and bench_failed == 0:
            bench_failed = 1
        state = "PASS" if bench_failed == 0 and bench_passed > 0 else "FAIL"
        print(f"{state} {name}: {bench_passed} passed, {bench_failed} failed ({time.time() - started:.0f} s)")
        passed += bench_passed
        failed += bench_failed + (1 if bench_passed == 0 and bench_failed == 0 else 0)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    os.makedirs(os.path.join(ROOT, "build", "units"), exist_ok=True)
    sys.exit(main())
