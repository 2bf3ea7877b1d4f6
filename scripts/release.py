#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tb"))
from run_cases import case_in_ci  # noqa: E402

WORK = os.path.join("build", "release")


def long_cases():
    paths = sorted(glob.glob("tests/cases/*.toml"))
    return [os.path.splitext(os.path.basename(path))[0] for path in paths if not case_in_ci(path)]


# The parts run side by side with a load of about twice the cores, so each part's wall-clock limit per
# case is about three times what the case needs alone: the limits catch a hung simulation, and a CI
# case that takes 300 s under that load is not one (release run F lost its cases part to one).
CASE_TIMEOUT = 900
COVERAGE_TIMEOUT = 2700
NETLIST_TIMEOUT = 5400


def parts(long_timeout):
    python = sys.executable
    names = long_cases()
    return {
        "model": ["make", "model"],
        "seeds": ["make", "seeds"],
        "cases": [python, "tb/run_cases.py", "--build", os.path.join(WORK, "cases"), "-j", "4",
                  "--timeout", str(CASE_TIMEOUT)],
        "long cases": [python, "tb/run_cases.py", "--build", os.path.join(WORK, "long"), "-j", str(len(names)),
                       "--timeout", str(long_timeout)] + names,
        "coverage": [python, "scripts/coverage.py", "-j", "2", "--timeout", str(COVERAGE_TIMEOUT)],
        "four-state": [python, "tests/xcheck/run.py"],
        "netlist smoke": [python, "tests/netlist/run.py", "-j", "2", "--timeout", str(NETLIST_TIMEOUT)],
        "engine check": ["make", "engine-check-long", f"BUILD={WORK}"],
        "readback ring": [python, "tests/units/readback_ring/run.py", "--build", os.path.join(WORK, "readback_ring")],
    }


# the models run beside synthesis only, because their limit is wall-clock time
FIRST = ["model", "seeds"]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def run_part(name, command, results):
    log = os.path.join(WORK, name.replace(" ", "_") + ".log")
    start = time.time()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    results[name] = (code, time.time() - start, log)
    print(f"{'PASS' if code == 0 else 'FAIL'} {name}: exit code {code}, {(time.time() - start) / 60:.1f} min",
          flush=True)


def start_part(name, command, results):
    thread = threading.Thread(target=run_part, args=(name, command, results))
    thread.start()
    return thread


def tail(log, count):
    with open(log, errors="replace") as handle:
        return handle.read().splitlines()[-count:]


def main():
    parser = argparse.ArgumentParser(description="every full-size result from committed files")
    parser.add_argument("--reuse-build", action="store_true", help="allow results already in build/")
    parser.add_argument("--long-timeout", type=int, default=6 * 3600, help="wall-clock seconds per long case")
    options = parser.parse_args()
    os.chdir(ROOT)

    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line[3:].rstrip("/") != "build"]
    existing = [entry for entry in os.listdir("build") if entry != "release"] if os.path.isdir("build") else []
    problems = []
    if changed:
        problems.append(f"the checkout differs from {commit[:12]}: {' '.join(line[3:] for line in changed[:5])}")
    if existing and not options.reuse_build:
        problems.append(f"build/ is not empty ({' '.join(sorted(existing)[:5])}); use --reuse-build to allow it")
    if problems:
        for problem in problems:
            print(f"FAIL release: {problem}")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(WORK, exist_ok=True)
    commands = parts(options.long_timeout)
    results = {}
    start = time.time()
    print(f"release run of {commit}, build/ {'reused' if existing else 'empty'}", flush=True)
    first = [start_part(name, commands[name], results) for name in FIRST]
    first[0].join()
    rest = [start_part(name, commands[name], results) for name in commands if name not in FIRST]
    for thread in first[1:] + rest:
        thread.join()

    failed = [name for name, (code, _, _) in results.items() if code != 0]
    missing = [name for name in commands if name not in results]
    summary = os.path.join(WORK, "summary.txt")
    with open(summary, "w") as handle:
        handle.write(f"commit {commit}\nbuild {'reused' if existing else 'empty'}\n")
        handle.write(f"wall {(time.time() - start) / 60:.1f} min\n")
        for name in commands:
            if name not in results:
                handle.write(f"\n== {name}: not run\n")
                continue
            code, seconds, log = results[name]
            handle.write(f"\n== {name}: {'PASS' if code == 0 else 'FAIL'}, exit code {code}, "
                         f"{seconds / 60:.1f} min, log {log}\n")
            handle.write("\n".join(tail(log, 40)) + "\n")
    print(f"summary in {summary}")
    print(f"{len(results) - len(failed)} passed, {len(failed) + len(missing)} failed")
    return 0 if not failed and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
