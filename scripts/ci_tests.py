#!/usr/bin/env python3
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = re.compile(r"^(?:\w+:\s*)?(\d+) passed, (\d+) failed")

# each check: name, command, time limit in seconds, counted (sub-runner prints its own totals)
CHECKS = [
    ("pin plan", ["python3", "scripts/pin_plan.py", "--check"], 120, False),
    ("flow settings", ["make", "-C", "flow", "check-settings"], 120, False),
    ("flow scripts", ["make", "-C", "flow", "test-scripts"], 120, True),
    ("global networks", ["make", "-C", "flow", "test-globals"], 300, False),
    ("lint", ["make", "lint"], 600, False),
    ("reference model", ["python3", "scripts/run_unit_tests.py"], 600, True),
    ("gate pass", ["make", "-C", "flow", "test"], 900, False),
    ("unit benches", ["python3", "scripts/run_unit_benches.py"], 1200, True),
    ("formal proofs", ["python3", "tests/formal/sdram_issue/run.py"], 600, True),
    ("codec proof", ["python3", "tests/formal/secded/run.py"], 600, True),
    ("engine check", ["python3", "tests/engine/run.py", "--seed", "1", "--count", "60000", "--chunks", "4",
                      "--jobs", "2"], 120, True),
    ("testbench", ["python3", "tb/run_cases.py"], 3600, True),
    ("four-state run", ["python3", "tests/xcheck/run.py"], 600, True),
    ("synthesis", ["make", "-C", "flow", "synth"], 2400, False),
    ("packing", ["make", "-C", "flow", "pack"], 1200, False),
    ("planted faults", ["python3", "scripts/mutants.py", "run", "--netlist", "build/flow/fpga_top.json"], 2400, True),
]


def run(name, command, limit):
    started = time.time()
    try:
        completed = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=limit)
        output, code = completed.stdout, completed.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or ""), None
    except OSError as error:
        output, code = str(error), None
    elapsed = time.time() - started
    return output, code, elapsed


def after(synthesis, command, limit):
    synthesis.result()
    return run("planted faults", command, limit)


def main():
    only = set(sys.argv[1:])
    passed = failed = 0
    # synthesis runs beside the simulations once the gate pass has built the flow's plugin, and the
    # testbench beside the unit benches, proofs and engine check, whose cores its longest cases leave idle.
    # The planted faults start as soon as synthesis has written the netlist that their pack check takes,
    # beside the end of the testbench.
    background = concurrent.futures.ThreadPoolExecutor(max_workers=3)
    early = {}
    for name, command, limit, counted in CHECKS:
        if only and name not in only:
            continue
        if name in early:
            output, code, elapsed = early.pop(name).result()
        else:
            output, code, elapsed = run(name, command, limit)
        if name == "gate pass":
            for other, other_command, other_limit, _ in CHECKS:
                if other in ("synthesis", "testbench") and (not only or other in only):
                    early[other] = background.submit(run, other, other_command, other_limit)
            for other, other_command, other_limit, _ in CHECKS:
                if other == "planted faults" and "synthesis" in early and (not only or other in only):
                    early[other] = background.submit(after, early["synthesis"], other_command, other_limit)
        log = os.path.join(ROOT, "build", "ci", name.replace(" ", "_") + ".log")
        os.makedirs(os.path.dirname(log), exist_ok=True)
        with open(log, "w") as handle:
            handle.write(output)
        totals = [SUMMARY.match(line.strip()) for line in output.splitlines()]
        totals = [match for match in totals if match]
        if code is None:
            state = "TIMEOUT" if elapsed >= limit else "ERROR"
            sub_pass, sub_fail = 0, 1
        elif counted:
            if not totals:
                sub_pass, sub_fail = 0, 1
                state = "NO SUMMARY"
            else:
                sub_pass, sub_fail = int(totals[-1].group(1)), int(totals[-1].group(2))
                if code != 0 and sub_fail == 0:
                    sub_fail = 1
                state = "PASS" if code == 0 and sub_fail == 0 and sub_pass > 0 else "FAIL"
                if sub_pass == 0 and sub_fail == 0:
                    sub_fail = 1
        else:
            sub_pass, sub_fail = (1, 0) if code == 0 else (0, 1)
            state = "PASS" if code == 0 else "FAIL"
        passed += sub_pass
        failed += sub_fail
        print(f"{state:10s} {name:16s} {sub_pass} passed, {sub_fail} failed  ({elapsed:.0f} s, log build/ci/{os.path.basename(log)})", flush=True)
        if state != "PASS":
            tail = output.strip().splitlines()[-15:]
            for line in tail:
                print(f"    | {line}")
    background.shutdown()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
