#!/usr/bin/env python3
"""Proof of the SDRAM controller's command decision (sdram_issue.sby), and broken copies that must fail.

The controller's assertions under FORMAL say that the issue terms exclude each other, that running is
set exactly in the run state, and that the command, bank and address equal those of the priority chain
that the decision replaced. SymbiYosys proves them by k-induction from the reset. Each broken copy
changes one line of the controller and must end in a failed proof. A run that ends in neither PASS nor
FAIL (a tool error, a time-out, an undecided induction) counts as failed.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl" / "core" / "sdram_ctrl.sv"
PACKAGE = ROOT / "rtl" / "core" / "parser_pkg.sv"
DONE = re.compile(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)")

# each broken copy: name, line text to find, its replacement
BROKEN = [
    ("slot_test_dropped",
     "               !(plan_ready && (plan_activate || (plan_precharge && plan_precharge_free))) &&\n",
     ""),
    ("write_code_changed",
     "!(issue_mode || issue_precharge || issue_precharge_all || issue_write)});",
     "!(issue_mode || issue_precharge || issue_precharge_all)});"),
]


def prove(work, source, limit):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for path in (PACKAGE, HERE / "formal_top.sv", HERE / "sdram_issue.sby"):
        shutil.copy2(path, work / path.name)
    (work / "sdram_ctrl.sv").write_text(source)
    try:
        result = subprocess.run(["sby", "-f", "sdram_issue.sby"], cwd=work, capture_output=True, text=True,
                                timeout=limit)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    except OSError as error:
        return "ERROR", str(error)
    found = DONE.findall(result.stdout)
    return (found[-1] if found else "ERROR"), result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build" / "formal" / "sdram_issue"))
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    build = Path(options.build)
    source = RTL.read_text()
    passed = failed = 0

    status, log = prove(build / "proof", source, options.timeout)
    if status == "PASS":
        print("PASS proof: every assertion proven by k-induction")
        passed += 1
    else:
        print(f"FAIL proof: {status}")
        print("\n".join(log.splitlines()[-15:]))
        failed += 1

    for name, old, new in BROKEN:
        if source.count(old) != 1:
            print(f"FAIL {name}: the line to break is not found once in {RTL.name}")
            failed += 1
            continue
        status, log = prove(build / name, source.replace(old, new), options.timeout)
        if status == "FAIL":
            print(f"PASS {name}: the broken copy fails its proof")
            passed += 1
        else:
            print(f"FAIL {name}: the broken copy ends {status}, not FAIL")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
