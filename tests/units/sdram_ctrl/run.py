#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")

RTL = "rtl/core/sdram_ctrl.sv"

# each mutant changes one line of a copy of the controller, and the testbench must fail on it
MUTANTS = {
    "refresh_late": ("REFRESH_DUE     = 10'd760", "REFRESH_DUE     = 10'd790"),
    "write_recovery_short": ("WAIT_WRITE_PRE  = 3'd4", "WAIT_WRITE_PRE  = 3'd2"),
    "turnaround_short": ("WAIT_READ_WRITE = 3'd7", "WAIT_READ_WRITE = 3'd4"),
    "read_pipe_early": ("if (read_pipe[7:4] != 0)", "if (read_pipe[6:3] != 0)"),
    "bank_bits_low": ("assign candidate_bank  = candidate_index[8:7];", "assign candidate_bank  = candidate_index[1:0];"),
    "room_ignored": ("assign read_ready = reads_free && readback_room &&", "assign read_ready = reads_free &&"),
    "stale_plan_used": ("plan_fresh <= !issue_any && !readback_start;", "plan_fresh <= !readback_start;"),
}


def build(build_dir, source):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ps/1ps", "-j", "4", "--top-module", "tb_sdram_ctrl",
               "--Mdir", str(build_dir / "obj"), "-o", "tb_sdram_ctrl",
               str(ROOT / "rtl/core/parser_pkg.sv"), str(source), str(HERE / "tb_sdram_ctrl.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("run.py: verilator build failed")
    return build_dir / "obj" / "tb_sdram_ctrl"


def simulate(binary, seed, quiet, plusargs=()):
    try:
        result = subprocess.run([str(binary), f"+verilator+seed+{seed}", *plusargs], capture_output=True,
                                text=True, timeout=120)
    except subprocess.TimeoutExpired:
        print("run.py: simulation timed out")
        return None
    summary = None
    for line in result.stdout.splitlines():
        if not quiet and line.startswith(("PASS", "FAIL", "INFO", "ERROR")):
            print(line)
        match = SUMMARY.match(line)
        if match:
            summary = (int(match[1]), int(match[2]))
    if result.returncode != 0 or summary is None:
        if not quiet:
            sys.stdout.write(result.stderr)
        print(f"run.py: simulation ended with code {result.returncode} and {'no' if summary is None else 'a'} summary")
        return None
    return summary


def run_mutant(name, build_root, seed):
    before, after = MUTANTS[name]
    text = (ROOT / RTL).read_text()
    if text.count(before) != 1:
        raise SystemExit(f"run.py: mutant {name} does not find its line in {RTL}")
    copy_dir = build_root / f"mutant_{name}"
    copy_dir.mkdir(parents=True, exist_ok=True)
    source = copy_dir / "sdram_ctrl.sv"
    source.write_text(text.replace(before, after))
    summary = simulate(build(copy_dir, source), seed, quiet=True)
    caught = summary is None or summary[1] > 0
    print(f"mutant {name}: {'caught' if caught else 'NOT caught'}"
          + ("" if summary is None else f" ({summary[0]} passed, {summary[1]} failed)"))
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/sd/tb"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutants", action="store_true", help="check that every planted fault fails the testbench")
    args = parser.parse_args()
    build_root = Path(args.build)

    if args.mutants:
        caught = [run_mutant(name, build_root, args.seed) for name in MUTANTS]
        print(f"{sum(caught)} passed, {len(caught) - sum(caught)} failed")
        return 0 if all(caught) else 1

    binary = build(build_root / "rtl", ROOT / RTL)
    summary = simulate(binary, args.seed, quiet=False)
    if summary is None:
        print("0 passed, 1 failed")
        return 1
    passed, failed = summary

    # the sdram model corrupts one beat of every write, and the checks must notice
    corrupt = simulate(binary, args.seed, quiet=True, plusargs=["+fault_corrupt"])
    if corrupt is not None and corrupt[1] > 0:
        print(f"PASS corrupted_memory_caught ({corrupt[1]} checks failed)")
        passed += 1
    else:
        print("FAIL corrupted_memory_caught")
        failed += 1

    # the entry and the readback request one edge late after each release, and the edge count must notice
    late = simulate(binary, args.seed, quiet=True, plusargs=["+late_first"])
    if late is not None and late[1] >= 2:
        print(f"PASS late_first_access_caught ({late[1]} checks failed)")
        passed += 1
    else:
        print("FAIL late_first_access_caught")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
