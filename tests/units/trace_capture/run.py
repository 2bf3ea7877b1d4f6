#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")

RTL = ["rtl/core/trace_fifo.sv", "rtl/core/trace_capture.sv"]

# each mutant changes one line of a copy of the rtl, and the testbench must fail on it
MUTANTS = {
    "latency_saturation": ("rtl/core/trace_capture.sv", "16'd127 ? 7'd127", "16'd127 ? 7'd126"),
    "fifo_drop_uncounted": ("rtl/core/trace_capture.sv", "assign refused = taken && !fifo_ready;",
                            "assign refused = 1'b0;"),
    "fifo_one_short": ("rtl/core/trace_fifo.sv", "used != pointer_t'(TRACE_FIFO_DEPTH)",
                       "used != pointer_t'(TRACE_FIFO_DEPTH - 1)"),
    "missed_result_joined": ("rtl/core/trace_capture.sv", "end_joins[p] = end_new[p] && (same_cycle || !result_missed);",
                             "end_joins[p] = end_new[p];"),
    "repeated_end_taken": ("rtl/core/trace_capture.sv", "!(end_previous_valid && end_previous_seq",
                           "!(1'b0 && end_previous_seq"),
    "gate_drop_uncounted": ("rtl/core/trace_capture.sv", "lost += 10'(gate_lost);", "lost += 10'(0);"),
    "fifo_cut_uncounted": ("rtl/core/trace_fifo.sv", "lost_valid   <= used != '0;", "lost_valid   <= 1'b0;"),
    "fifo_cut_of_old_capture": ("rtl/core/trace_capture.sv", "flushed_count < recent ? flushed_count : recent",
                                "flushed_count"),
    "read_side_not_relinked": ("rtl/core/trace_fifo.sv", "fast_rst_n & link_rst_n & !relink",
                               "fast_rst_n & link_rst_n"),
    "merge_fixed_priority": ("rtl/core/trace_capture.sv", "after_last <= ~(grant | (grant - 1'b1));",
                             "after_last <= '0;"),
    "valid_kept_at_flush": ("rtl/core/trace_capture.sv", "if (!fifo_linked)", "if (1'b0)"),
    "valid_not_saturated": ("rtl/core/trace_capture.sv", "else if (store && !valid_full)", "else if (store)"),
    "memory_reset_never_set": ("rtl/core/trace_capture.sv", "if (fast_reset)", "if (1'b0)"),
    "memory_reset_kept_at_arming": ("rtl/core/trace_capture.sv", "memory_reset  <= 1'b0;\n              triggered",
                                    "memory_reset  <= memory_reset;\n              triggered"),
    "board_reset_reported": ("rtl/core/trace_fifo.sv", "if (sampled[1] && fast_up)", "if (fast_up)"),
}


def build(build_dir, sources):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ps/1ps", "-j", "4", "--top-module", "tb_trace_capture",
               "--Mdir", str(build_dir / "obj"), "-o", "tb_trace_capture"]
    command += [str(ROOT / "rtl/core/parser_pkg.sv")]
    command += [str(p) for p in sorted((ROOT / "rtl/cells/generic").glob("*.sv"))]
    command += [str(s) for s in sources] + [str(HERE / "tb_trace_capture.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("run.py: verilator build failed")
    return build_dir / "obj" / "tb_trace_capture"


def simulate(binary, seed, quiet, plusargs=()):
    try:
        result = subprocess.run([str(binary), f"+verilator+seed+{seed}", *plusargs], capture_output=True, text=True,
                                timeout=120)
    except subprocess.TimeoutExpired:
        print("run.py: simulation timed out")
        return None
    lines = result.stdout.splitlines()
    summary = None
    for line in lines:
        if not quiet and (line.startswith(("PASS", "FAIL", "INFO")) or "ERROR" in line or "Error" in line):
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
    path, before, after = MUTANTS[name]
    copy_dir = build_root / f"mutant_{name}"
    copy_dir.mkdir(parents=True, exist_ok=True)
    sources = []
    for rtl in RTL:
        text = (ROOT / rtl).read_text()
        if rtl == path:
            if text.count(before) != 1:
                raise SystemExit(f"run.py: mutant {name} does not find its line in {path}")
            text = text.replace(before, after)
        target = copy_dir / Path(rtl).name
        target.write_text(text)
        sources.append(target)
    summary = simulate(build(copy_dir, sources), seed, quiet=True)
    caught = summary is None or summary[1] > 0
    print(f"mutant {name}: {'caught' if caught else 'NOT caught'}"
          + ("" if summary is None else f" ({summary[0]} passed, {summary[1]} failed)"))
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/tr/tb"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutants", action="store_true", help="check that every planted fault fails the testbench")
    args = parser.parse_args()
    build_root = Path(args.build)

    if args.mutants:
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            caught = list(pool.map(lambda name: run_mutant(name, build_root, args.seed), MUTANTS))
        print(f"{sum(caught)} passed, {len(caught) - sum(caught)} failed")
        return 0 if all(caught) else 1

    binary = build(build_root / "rtl", [ROOT / s for s in RTL])
    summary = simulate(binary, args.seed, quiet=False)
    if summary is None:
        print("0 passed, 1 failed")
        return 1
    passed, failed = summary

    # every first access one edge late after its release, and the edge counts must notice
    late = simulate(binary, args.seed, quiet=True, plusargs=["+late_first"])
    if late is not None and late[1] >= 3:
        print(f"PASS late_first_access_caught ({late[1]} checks failed)")
        passed += 1
    else:
        print("FAIL late_first_access_caught")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
