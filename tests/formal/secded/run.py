#!/usr/bin/env python3
"""Proof of the header FIFO's SECDED codec at every bit position (secded.sby), and broken copies that must fail.

A run that ends in neither PASS nor FAIL (a tool error, a time-out, an undecided solver) counts as failed.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl" / "core" / "secded_72_64.sv"
DONE = re.compile(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)")

# each broken copy: name, text to find, its replacement
BROKEN = [
    ("column_duplicated",
     "    return columns;\n",
     "    columns[8 * 63 +: 8] = 8'h07;\n    return columns;\n"),
    ("double_rule_removed",
     "assign decode_fatal    = syndrome != 8'h00 && !decode_fixed;",
     "assign decode_fatal    = 1'b0;"),
    ("check_bit_rule_removed",
     "assign decode_fixed    = |flip || check_bit_error;",
     "assign decode_fixed    = |flip;"),
]


def prove(work, source, limit):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for path in (HERE / "formal_top.sv", HERE / "secded.sby"):
        shutil.copy2(path, work / path.name)
    (work / RTL.name).write_text(source)
    try:
        result = subprocess.run(["sby", "-f", "secded.sby"], cwd=work, capture_output=True, text=True,
                                timeout=limit)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    except OSError as error:
        return "ERROR", str(error)
    found = DONE.findall(result.stdout)
    return (found[-1] if found else "ERROR"), result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build" / "formal" / "secded"))
    parser.add_argument("--timeout", type=int, default=120)
    options = parser.parse_args()
    build = Path(options.build)
    source = RTL.read_text()
    passed = failed = 0

    status, log = prove(build / "proof", source, options.timeout)
    if status == "PASS":
        print("PASS proof: clean, single and double errors at every position for every data word")
        passed += 1
    else:
        print(f"FAIL proof: {status}")
        print("\n".join(log.splitlines()[-15:]))
        failed += 1

    for name, old, new in BROKEN:
        if source.count(old) != 1:
            print(f"FAIL {name}: the text to break is not found once in {RTL.name}")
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
