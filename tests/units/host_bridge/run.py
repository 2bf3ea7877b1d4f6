#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BRIDGE = ["rtl/core/reg_crossing.sv", "rtl/core/host_readback.sv", "rtl/core/host_bridge.sv"]

# chip clock-to-output, input pin delay and output pin delays in ps
CONFIGS = [
    ("spread", ["+seed=1", "+tco_min=1000", "+tco_max=7150", "+tin_max=2000"]),
    ("fastest", ["+seed=2", "+tco_min=1000", "+tco_max=1000", "+tin_max=0",
                 "+tout_control=2000", "+tout_data=2000"]),
    ("slowest", ["+seed=3", "+tco_min=7150", "+tco_max=7150", "+tin_max=2000",
                 "+tout_control=5000", "+tout_data=5000"]),
    ("skewed", ["+seed=4", "+tco_min=1000", "+tco_max=7150", "+tin_max=1000",
                "+tout_control=5000", "+tout_data=2000"]),
]

# Each planted fault must make the spread run fail. A fault replaces one term of one line of the
# bridge, and all of them go into a single copy, each switched on by +planted=<its position>, so
# the faults cost one build between them.
PLANTED_FILE = "rtl/core/host_bridge.sv"
PLANTED = [
    ("early_resolve", "assign byte_arrived = read_age[1] && !usb_rxf_n;", "read_age[1]", "read_age[0]"),
    ("no_turnaround", "    else if (settled) begin", "settled", "1'b1"),
    ("order_never_counted", "order_errors <= order_errors + 1'b1;", "order_errors + 1'b1", "order_errors"),
    ("order_count_wraps", "else if (order_error && !(&order_errors))", "!(&order_errors)", "1'b1"),
    ("replay_move_off_by_one", "replay[i] <= replay[(i + REPLAY_DEPTH - 1) % REPLAY_DEPTH];",
     "REPLAY_DEPTH - 1", "REPLAY_DEPTH - 2"),
    ("paced_ignored", "assign single        = paced || recovering;", "paced", "1'b0"),
    ("slow_recovery", "assign write_open   = !wr_n_q || write_age[0];", "write_age[0]",
     "write_age[0] || write_age[1]"),
    ("drive_reset_value", "      drive_q   <= 1'b0;", "1'b0", "1'b1"),
]

# the run with saturation; the others leave it out to save time
SATURATION_CONFIG = "spread"

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
CHECK = re.compile(r"^check (\S+)\s+(pass|FAIL)")


def sources(replacements):
    files = [ROOT / "rtl/core/parser_pkg.sv"]
    files += sorted((ROOT / "rtl/cells/generic").glob("*.sv"))
    files += [replacements.get(name, ROOT / name) for name in BRIDGE]
    return files + [HERE / "tb_host_bridge.sv"]


def build(directory, replacements):
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--build-jobs", "4", "--timescale", "1ps/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_host_bridge", "--Mdir", str(directory / "obj"),
               "-o", "tb_host_bridge"] + [str(f) for f in sources(replacements)]
    log = directory / "build.log"
    with log.open("w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"build failed, see {log}")
    return directory / "obj" / "tb_host_bridge"


def simulate(binary, arguments, log):
    try:
        completed = subprocess.run([str(binary)] + arguments, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, []
    log.write_text(completed.stdout + completed.stderr)
    lines = completed.stdout.splitlines()
    checks = [CHECK.match(line).groups() for line in lines if CHECK.match(line)]
    totals = [RESULT.match(line) for line in lines if RESULT.match(line)]
    if completed.returncode != 0 or len(totals) != 1:
        return None, checks
    return (int(totals[0][1]), int(totals[0][2])), checks


def planted_copy(directory):
    text = (ROOT / PLANTED_FILE).read_text()
    for position, (name, line, term, fault) in enumerate(PLANTED):
        if text.count(line) != 1 or line.count(term) != 1:
            raise RuntimeError(f"planted fault {name}: its line or term is not found once in {PLANTED_FILE}")
        text = text.replace(line, line.replace(term, f"(planted == {position} ? ({fault}) : ({term}))"))
    header = text.index("\n);\n") + len("\n);\n")
    text = (text[:header] + "\n  int planted;\n\n  initial\n    if (!$value$plusargs(\"planted=%d\", planted))\n"
            "      planted = -1;\n" + text[header:])
    directory.mkdir(parents=True, exist_ok=True)
    copy = directory / Path(PLANTED_FILE).name
    copy.write_text(text)
    return {PLANTED_FILE: copy}


def main():
    parser = argparse.ArgumentParser(description="host bridge unit testbench")
    parser.add_argument("--build", default=str(ROOT / "build/hb/unit"), help="build folder")
    parser.add_argument("--no-planted", action="store_true", help="skip the planted-fault runs")
    args = parser.parse_args()
    build_root = Path(args.build)
    started = time.time()

    jobs = [("design", {})]
    if not args.no_planted:
        jobs.append(("planted", planted_copy(build_root / "planted_copy")))

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        binaries = dict(zip([name for name, _ in jobs],
                            pool.map(lambda job: build(build_root / job[0], job[1]), jobs)))

    runs = [(config, "design", arguments + ([] if config == SATURATION_CONFIG else ["+no_saturation"]))
            for config, arguments in CONFIGS]
    # the copy with no fault switched on must pass, or a catch could come from the rewrite itself
    if not args.no_planted:
        runs += [("spread", "unplanted", CONFIGS[0][1])]
        runs += [("spread", name, CONFIGS[0][1] + [f"+planted={position}"])
                 for position, (name, _, _, _) in enumerate(PLANTED)]
    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(
            lambda run: simulate(binaries["design" if run[1] == "design" else "planted"], run[2],
                                 build_root / f"{run[1]}_{run[0]}.log"), runs))

    passed = failed = 0
    for (config, variant, _), (totals, checks) in zip(runs, results):
        if variant == "design":
            if totals is None:
                print(f"{config}: run did not finish, see {build_root}/design_{config}.log FAIL")
                failed += 1
                continue
            for name, verdict in checks:
                print(f"{config} {name} {verdict}")
            passed += totals[0]
            failed += totals[1]
        elif variant == "unplanted":
            clean = totals is not None and totals[1] == 0
            print(f"planted copy with no fault: {'pass' if clean else 'FAIL'}")
            passed += clean
            failed += not clean
        else:
            caught = totals is not None and totals[1] > 0
            named = ", ".join(name for name, verdict in checks if verdict == "FAIL")
            print(f"planted {variant}: {'caught by ' + named if caught else 'NOT caught'}"
                  f"{'' if caught else ' FAIL'}")
            passed += caught
            failed += not caught

    print(f"time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
