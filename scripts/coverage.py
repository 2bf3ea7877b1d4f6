#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tb"))
from run_cases import RESULT, case_in_ci, case_plusargs, run_live  # noqa: E402

WORK = os.path.join("build", "coverage")
OBJ = os.path.join(WORK, "obj")
SIMULATOR = os.path.join(OBJ, "Vtb_top")
CASES_OUT = os.path.join(WORK, "cases")
DATA = os.path.join(WORK, "data")
LOGS = os.path.join(WORK, "logs")
MERGED = os.path.join(WORK, "merged.dat")
INFO = os.path.join(WORK, "merged.info")

UNITS = [
    ("MAC and speed bridge", ["mac_rx", "mac_buffer", "mac_image_byte", "mac_pause_image", "mac_tx",
                              "mac_port", "crc32_byte"]),
    ("front lane", ["lane_walk", "front_lane"]),
    ("header FIFOs", ["hfifo_port", "header_fifo", "secded_72_64"]),
    ("deep pool", ["deep_engine", "deep_dispatch", "deep_pool"]),
    ("arbiter and rejoin", ["rejoin"]),
    ("trace and SDRAM controller", ["trace_capture", "trace_fifo", "sdram_ctrl"]),
    ("host bridge, registers, statistics", ["host_bridge", "reg_crossing", "host_readback", "register_block",
                                            "statistics", "mdio_master"]),
    ("core clocks, resets, monitor", ["parser_core", "parser_pkg", "reset_ctrl", "clock_monitor",
                                      "stamp_counter"]),
    ("FPGA top", ["fpga_top", "rx_delay_ctrl"]),
]


class Failure(Exception):
    pass


def rtl_files():
    with open("rtl/files.f") as handle:
        return [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]


def unit_of(path):
    stem = os.path.splitext(os.path.basename(path))[0]
    for unit, stems in UNITS:
        if stem in stems:
            return unit
    return None


def build_command():
    # take the verilator line of tb/build.sh as it stands, so the two builds cannot drift apart
    with open("tb/build.sh") as handle:
        script = handle.read().replace("\\\n", " ")
    lines = [line.strip() for line in script.splitlines() if line.strip().startswith("verilator ")]
    if len(lines) != 1:
        raise Failure(f"tb/build.sh: expected one verilator command, found {len(lines)}")
    words = shlex.split(lines[0])
    if words.count("$rtl") != 1 or words.count("$obj") != 1:
        raise Failure("tb/build.sh: verilator command does not take $rtl and $obj once each")

    sources = rtl_files() + sorted(glob.glob("rtl/cells/generic/*.sv")) + ["rtl/fpga/sim/ecp5_prims.sv"]
    sources = list(dict.fromkeys(sources))
    command = [words[0], "--coverage-line"]
    for word in words[1:]:
        if word == "$rtl":
            command += sources
        elif word == "$obj":
            command.append(OBJ)
        elif "$" in word:
            raise Failure(f"tb/build.sh: unknown variable in '{word}'")
        else:
            command.append(word)
    return command, sources


def build():
    command, sources = build_command()
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + sorted(glob.glob("tb/*.sv")):
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read())
    stamp = os.path.join(OBJ, "inputs.sha256")
    if os.path.exists(SIMULATOR) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print("build: simulator up to date")
                return

    os.makedirs(OBJ, exist_ok=True)
    log = os.path.join(LOGS, "build.log")
    with open(log, "w") as handle:
        completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if completed.returncode != 0 or not os.path.exists(SIMULATOR):
        raise Failure(f"build: verilator failed, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print("build: simulator built with --coverage-line")


def generate():
    completed = subprocess.run([sys.executable, "-m", "refmodel", "gen-all", "tests/cases", CASES_OUT],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if completed.returncode != 0:
        tail = "\n".join(completed.stdout.splitlines()[-10:])
        raise Failure(f"generate: reference model failed\n{tail}")


def ci_cases():
    names = [os.path.splitext(os.path.basename(path))[0]
             for path in sorted(glob.glob("tests/cases/*.toml")) if case_in_ci(path)]
    if not names:
        raise Failure("no CI case in tests/cases")
    return names


def run_case(name, limit):
    data = os.path.join(DATA, name + ".dat")
    if os.path.exists(data):
        os.remove(data)
    log = os.path.join(LOGS, name + ".log")
    folder = os.path.join(CASES_OUT, name)
    command = [SIMULATOR, f"+case={folder}", f"+verilator+coverage+file+{data}", *case_plusargs(name)]
    problem = None
    with open(log, "w") as handle:
        if os.path.exists(os.path.join(folder, "live.stim")):
            code, problem = run_live(command, folder, handle, limit)
            code = f"timeout after {limit} s" if code is None else code
        else:
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
            except subprocess.TimeoutExpired:
                code = f"timeout after {limit} s"
    with open(log, "a") as handle:
        if problem:
            handle.write(f"\n{problem}\n")
        handle.write(f"\nexit {code if not problem else 'live ' + str(code)}\n")


def judge(name):
    # a case counts only with its own PASS line, exit 0 and a coverage file
    log = os.path.join(LOGS, name + ".log")
    if not os.path.exists(log):
        return f"{name}: not run"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [match.group(1) for match in map(RESULT.match, lines) if match and match.group(2) == name]
    code = lines[-1] if lines and lines[-1].startswith("exit ") else "exit unknown"
    if verdicts != ["PASS"] or code != "exit 0":
        return f"{name}: verdict {verdicts or 'none'}, {code} (log {log})"
    data = os.path.join(DATA, name + ".dat")
    if not os.path.exists(data) or os.path.getsize(data) == 0:
        return f"{name}: coverage file {data} missing or empty"
    return None


def merge(names):
    inputs = [os.path.join(DATA, name + ".dat") for name in names]
    for command in (["verilator_coverage", "--write", MERGED] + inputs,
                    ["verilator_coverage", "--write-info", INFO, MERGED]):
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if completed.returncode != 0 or not os.path.exists(command[2]):
            raise Failure(f"{command[0]} {command[1]} failed:\n{completed.stdout.strip()}")


def read_info():
    lines_of = {}
    current = None
    with open(INFO) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.relpath(os.path.abspath(line[3:]), ROOT)
                lines_of.setdefault(current, {})
            elif line.startswith("DA:"):
                if current is None:
                    raise Failure(f"{INFO}:{number}: DA before SF")
                fields = line[3:].split(",")
                row, count = int(fields[0]), int(fields[1])
                lines_of[current][row] = max(count, lines_of[current].get(row, 0))
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "FNF", "FNH")):
                raise Failure(f"{INFO}:{number}: unexpected line '{line}'")
    return lines_of


def regions(rows):
    # runs of unhit lines with no hit line between them
    found, start, size, last = [], None, 0, None
    for row in sorted(rows):
        if rows[row] == 0:
            if start is None:
                start, size = row, 0
            size += 1
            last = row
        elif start is not None:
            found.append((size, start, last))
            start = None
    if start is not None:
        found.append((size, start, last))
    return found


def procedural(path):
    with open(path) as handle:
        return re.search(r"\b(always\w*|initial|function|task)\b", handle.read()) is not None


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def report(lines_of, region_count, minimum):
    design = rtl_files()
    # verilator puts no point on port maps or continuous assignments, so only procedural files must have data
    missing = [path for path in design if path not in lines_of and procedural(path)]
    if missing:
        raise Failure(f"no coverage points for {' '.join(missing)}")

    print(f"{'file':34} {'unit':30} {'lines':>6} {'hit':>6} {'cover':>7}")
    by_unit = {}
    for path in design:
        rows = lines_of.get(path, {})
        unit = unit_of(path)
        if unit is None:
            raise Failure(f"{path} belongs to no unit")
        hit = sum(1 for count in rows.values() if count)
        cover = f"{percent(hit, len(rows)):6.1f}%" if rows else "      -"
        print(f"{path:34} {unit:30} {len(rows):6} {hit:6} {cover}")
        totals = by_unit.setdefault(unit, [0, 0, []])
        totals[0] += len(rows)
        totals[1] += hit
        totals[2] += [(size, path, start, end) for size, start, end in regions(rows)]

    print()
    print(f"{'unit':30} {'lines':>6} {'hit':>6} {'cover':>7}")
    for unit, _ in UNITS:
        total, hit, _ = by_unit[unit]
        print(f"{unit:30} {total:6} {hit:6} {percent(hit, total):6.1f}%")

    print()
    print("not counted (testbench, generic cells, ECP5 simulation models):")
    for path in sorted(set(lines_of) - set(design)):
        rows = lines_of[path]
        hit = sum(1 for count in rows.values() if count)
        print(f"  {path:40} {len(rows):6} {hit:6} {percent(hit, len(rows)):6.1f}%")

    print()
    print(f"largest unhit regions, {region_count} per unit:")
    for unit, _ in UNITS:
        for size, path, start, end in sorted(by_unit[unit][2], key=lambda item: (-item[0], item[1], item[2]))[:region_count]:
            with open(path, errors="replace") as handle:
                text = handle.read().splitlines()[start - 1].strip()
            print(f"  {unit:30} {path}:{start}-{end} {size:4} lines  {text[:60]}")

    total = sum(values[0] for values in by_unit.values())
    hit = sum(values[1] for values in by_unit.values())
    if total == 0:
        raise Failure("no RTL line has a coverage point")
    print()
    print(f"line coverage {percent(hit, total):.1f}% of {total} lines")
    if percent(hit, total) < minimum:
        raise Failure(f"line coverage {percent(hit, total):.1f}% is below {minimum}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock seconds per case")
    parser.add_argument("--merge-only", action="store_true", help="judge and merge the runs already in build/coverage")
    parser.add_argument("--regions", type=int, default=3)
    parser.add_argument("--minimum", type=float, default=90.0, help="line coverage in percent below which it fails")
    options = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(LOGS, exist_ok=True)
    os.makedirs(DATA, exist_ok=True)

    try:
        names = ci_cases()
        if not options.merge_only:
            build()
            generate()
            workers = max(1, min(options.jobs, 4))
            with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
                list(pool.map(lambda name: run_case(name, options.timeout), names))

        problems = [problem for problem in map(judge, names) if problem]
        for problem in problems:
            print(f"case {problem}")
        if problems:
            raise Failure(f"{len(problems)} of {len(names)} CI cases gave no usable coverage")
        print(f"cases: {len(names)} CI cases passed with coverage data")

        merge(names)
        report(read_info(), options.regions, options.minimum)
    except (Failure, OSError) as error:
        print(f"coverage: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
