#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import live_host  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OBJ = os.path.join("build", "tb", "obj")
SIMULATOR = os.path.join(OBJ, "Vtb_top")
LOGS = os.path.join("build", "tb", "logs")
CASES_OUT = os.path.join("build", "cases")
RESULT = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
HOST_RESULT = re.compile(r"^(PASS|FAIL) host (\S+): (.*)$")
SIM_NS = re.compile(r"sim_ns (\d+)")
CHECK_LIMIT = 300
PIPES = shutil.ignore_patterns("host.in", "host.out")


def use_build_folder(folder):
    global OBJ, SIMULATOR, LOGS, CASES_OUT
    OBJ = os.path.join(folder, "obj")
    SIMULATOR = os.path.join(OBJ, "Vtb_top")
    LOGS = os.path.join(folder, "logs")
    CASES_OUT = os.path.join(folder, "cases")


def simulator_inputs():
    with open("rtl/files.f") as handle:
        listed = [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]
    extra = sorted(glob.glob("rtl/cells/generic/*.sv")) + ["rtl/fpga/sim/ecp5_prims.sv"]
    extra += sorted(glob.glob("tb/*.sv")) + ["tb/build.sh", "rtl/files.f"]
    return listed + [path for path in extra if path not in listed]


def build():
    digest = hashlib.sha256()
    for path in simulator_inputs():
        digest.update(path.encode() + b"\0")
        try:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        except OSError:
            print(f"build: missing input {path}")
            return False
    stamp = os.path.join(OBJ, "inputs.sha256")
    if os.path.exists(SIMULATOR) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                return True

    os.makedirs(LOGS, exist_ok=True)
    log = os.path.join(LOGS, "build.log")
    started = time.time()
    with open(log, "w") as handle:
        completed = subprocess.run(["sh", "tb/build.sh", OBJ], stdout=handle, stderr=subprocess.STDOUT)
    if completed.returncode != 0 or not os.path.exists(SIMULATOR):
        print(f"build: verilator failed, see {log}")
        with open(log) as handle:
            for line in handle.read().splitlines()[-15:]:
                print(f"  | {line}")
        return False
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print(f"build: simulator built in {time.time() - started:.0f} s")
    return True


def generate(names):
    def one(name):
        return name, subprocess.run([sys.executable, "-m", "refmodel", "gen", f"tests/cases/{name}.toml",
                                     os.path.join(CASES_OUT, name)],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    good = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=os.cpu_count() or 4) as pool:
        for name, completed in pool.map(one, names):
            if completed.returncode != 0:
                good = False
                print(f"generate: reference model failed on {name}")
                for line in completed.stdout.splitlines()[-15:]:
                    print(f"  | {line}")
    return good


def case_in_ci(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    tables = [data] + [value for value in data.values() if isinstance(value, dict)]
    return all(table.get("ci", True) is not False for table in tables)


def case_limit(name, limit):
    # a full-length case names its own wall-clock limit, which a smaller --timeout does not cut
    path = f"tests/cases/{name}.toml"
    if not os.path.exists(path):
        return limit
    with open(path, "rb") as handle:
        return max(limit, tomllib.load(handle).get("wall_s", 0))


def case_plusargs(name):
    # the simulator plusargs that a case file names, such as a model option
    path = f"tests/cases/{name}.toml"
    if not os.path.exists(path):
        return ()
    with open(path, "rb") as handle:
        return tuple(tomllib.load(handle).get("plusargs", []))


def select(names, everything):
    known = {os.path.splitext(os.path.basename(path))[0]: path
             for path in sorted(glob.glob("tests/cases/*.toml"))}
    if names:
        unknown = [name for name in names if name not in known]
        if unknown:
            print(f"unknown case: {' '.join(unknown)}")
            return None
        return names
    return [name for name, path in known.items() if everything or case_in_ci(path)]


def change_class(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "R" and fields[-1] == "0":
            fields[3] = str((int(fields[3]) + 1) % 7)
            lines[index] = " ".join(fields)
            return True
    return False


def raise_abort_length(lines):
    # the first aborted frame that must appear is expected one word longer than the design delivers
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "R" and fields[20] == "1" and fields[21] == "0":
            fields[16] = str(int(fields[16]) + 4)
            lines[index] = " ".join(fields)
            return True
    return False


def still_port(lines):
    # the moving port's frames lose their G lines, so a garbled frame there is one on a port that stays put
    kept = [line for line in lines if not line.startswith("G ")]
    if len(kept) == len(lines):
        return False
    lines[:] = kept
    return True


# copies of a case with one expected value broken, each caught only by the named mismatch
BAD_INPUTS = [
    ("smoke", "scoreboard_bad_class", change_class, "class is"),
    ("r1_end_records", "scoreboard_bad_length", raise_abort_length, "length is"),
    ("eye_scan_offset", "scoreboard_garbled_still", still_port, "fcs_error is 1, expected 0"),
]

# copies of a case run with a plusarg that moves the stimulus or the expected edge by one
PLUSARG_BAD_INPUTS = [
    ("first_edge_rx0", "first_edge_rx0_late", "+rx_first_edge_late", "after the receive reset (RXD 5), not at edge 1"),
    ("first_take_tx", "first_take_tx_early", "+tx_first_take_early", "after the transmit reset, expected edge"),
]


def raise_counter(lines):
    # an exact statistics range moved up by one, so the counter read back lies below it
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "S" and fields[4] == fields[5]:
            fields[4:6] = [str(int(fields[4]) + 1)] * 2
            lines[index] = " ".join(fields)
            return f"command {fields[1]} (read STAT[{fields[2]}]["
    return None


def change_record_class(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "K":
            fields[3] = str((int(fields[3]) + 1) % 7)
            lines[index] = " ".join(fields)
            return f"record of port {fields[1]} frame {fields[2]} has class"
    return None


def plant_eye(lines):
    # the scanned port's eye moves 8 counts up, and with it the run and the centre that the scan must report
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "E" and fields[2] != "none":
            port, low, high = int(fields[1]), int(fields[2]) + 8, int(fields[3]) + 8
            lines[index] = "E %d %d %d" % (port, low, high)
            break
    else:
        return None
    pattern = re.compile(r"^O (\d+) port %d: clean run (\d+) to (\d+) \((\d+) steps\), centre \d+$" % port)
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and int(match.group(4)) > 1:
            first, last, count = (int(value) for value in match.group(2, 3, 4))
            step = (last - first) // (count - 1)
            run = [count for count in range(first % step, 128, step) if low <= count <= high]
            text = "port %d: clean run %d to %d (%d steps), centre %d" % (port, run[0], run[-1], len(run),
                                                                         run[(len(run) - 1) // 2])
            lines[index] = "O %s %s" % (match.group(1), text)
            return "printed no line '%s'" % text
    return None


def later_zeros(lines):
    # the zero records of a response cut by a forced fast reset expected two records later
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "Z":
            low, high = int(fields[3]) + 2, int(fields[4]) + 2
            lines[index] = "Z %s %s %d %d" % (fields[1], fields[2], low, high)
            return "live dump %s: trace read %s turns to zeros at record" % (fields[1], fields[2])
    return None


def move_held_record(lines):
    # the record that the memory still holds at an index expected from the next frame
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "H":
            fields[4] = str(int(fields[4]) + 1)
            lines[index] = " ".join(fields)
            return "index %s holds port %s frame %d, expected port %s frame %s" % (
                fields[2], fields[3], int(fields[4]) - 1, fields[3], fields[4])
    return None


# copies of a simulated case with one expected value broken, checked without a new simulation
HOST_BAD_INPUTS = [
    ("smoke", "host_bad_counter", raise_counter, "host.expect"),
    ("smoke", "host_bad_record", change_record_class, "host.expect"),
    ("eye_scan_offset", "host_planted_eye", plant_eye, "live.expect"),
    ("valid_dump_fast_reset", "host_late_zeros", later_zeros, "live.expect"),
    ("valid_core_reset", "host_moved_record", move_held_record, "live.expect"),
]

# copies whose logs the reference model changes: the last trace record lost, the drop count unchanged
HOST_BAD_LOGS = [
    ("smoke", "host_lost_record", "lose-record"),
]


def make_bad_input(source_name, target_name, change):
    source = os.path.join(CASES_OUT, source_name)
    target = os.path.join(CASES_OUT, target_name)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target, ignore=PIPES)
    if change is None:
        return True
    path = os.path.join(target, "expect.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not change(lines):
        return False
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return True


def check_host(name, folder=None, limit=CHECK_LIMIT):
    folder = folder or os.path.join(CASES_OUT, name)
    log = os.path.join(LOGS, name + ".host.log")
    try:
        completed = subprocess.run([sys.executable, "-m", "refmodel", "check-host", folder], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, timeout=limit)
        text, code = completed.stdout, completed.returncode
    except subprocess.TimeoutExpired:
        text, code = "", None
    with open(log, "w") as handle:
        handle.write(text)
    found = [HOST_RESULT.match(line) for line in text.splitlines()]
    found = [match for match in found if match]
    if code is None or len(found) != 1:
        return False, f"host checker gave no verdict, exit code {code} (log {log})", text
    verdict, _, detail = found[0].groups()
    good = verdict == "PASS" and code == 0
    return good, f"host {detail}" if good else f"host {detail}, first: {first_mismatch(text)} (log {log})", text


def first_mismatch(text):
    lines = [line.strip() for line in text.splitlines() if line.startswith("  ")]
    return lines[0] if lines else "none printed"


def run_host_bad_input(source, target, change, name):
    folder = os.path.join(CASES_OUT, target)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(CASES_OUT, source), folder, ignore=PIPES)
    path = os.path.join(folder, name)
    with open(path) as handle:
        lines = handle.read().splitlines()
    message = change(lines)
    if message is None:
        return False, f"FAIL {target}: no line of {source} to change"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    good, _, text = check_host(target, folder)
    caught = not good and message in text
    return caught, f"{'PASS' if caught else 'FAIL'} {target}: host checker {'caught' if caught else 'missed'} '{message}'"


def run_host_bad_log(source, target, change):
    folder = os.path.join(CASES_OUT, target)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(CASES_OUT, source), folder, ignore=PIPES)
    completed = subprocess.run([sys.executable, "-m", "refmodel", change, folder], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, timeout=CHECK_LIMIT)
    message = completed.stdout.strip()
    if completed.returncode != 0 or not message:
        return False, f"FAIL {target}: the logs of {source} could not be changed ({message or 'no output'})"
    good, _, text = check_host(target, folder)
    caught = not good and message in text
    return caught, f"{'PASS' if caught else 'FAIL'} {target}: host checker {'caught' if caught else 'missed'} '{message}'"


def run_live(command, folder, handle, limit):
    """Runs the simulator with the host tool's commands of live.stim on its
    USB pins. Returns the exit code (None after a timeout) and a problem of
    the live host, or None."""
    started = time.time()
    live_host.PipeLink.make(folder)
    process = subprocess.Popen(command + [f"+host_pipe={folder}"], stdout=handle, stderr=subprocess.STDOUT)
    problem = live_host.run_session(folder, process)
    if problem:
        process.kill()
    try:
        code = process.wait(timeout=max(1, limit - (time.time() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        code = None
    live_host.PipeLink.remove(folder)
    return code, problem


def run_case(name, limit, expect_failure=None, plusargs=()):
    log = os.path.join(LOGS, name + ".log")
    folder = os.path.join(CASES_OUT, name)
    command = [SIMULATOR, f"+case={folder}", *plusargs]
    # logs of an earlier run must never reach the host checker
    for stale in ("host.log", "results.log", "live.log"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    started = time.time()
    problem = None
    with open(log, "w") as handle:
        if os.path.exists(os.path.join(folder, "live.stim")):
            code, problem = run_live(command, folder, handle, limit)
        else:
            try:
                completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
                code = completed.returncode
            except subprocess.TimeoutExpired:
                code = None
    elapsed = time.time() - started
    with open(log, errors="replace") as handle:
        text = handle.read()

    found = [RESULT.match(line) for line in text.splitlines()]
    found = [match for match in found if match and match.group(2) == name]
    if code is None:
        return False, f"FAIL {name}: wall-clock timeout after {limit} s (log {log})"
    if problem and not expect_failure:
        return False, f"FAIL {name}: {problem} (log {log})"
    if len(found) != 1:
        return False, f"FAIL {name}: no result line, exit code {code} (log {log})"
    verdict, _, detail = found[0].groups()
    simulated = SIM_NS.search(detail)
    speed = f", {int(simulated.group(1)) / 1000 / elapsed:.0f} us/s" if simulated and elapsed > 0 else ""
    if expect_failure:
        caught = verdict == "FAIL" and code != 0 and expect_failure in text
        state = "PASS" if caught else "FAIL"
        return caught, f"{state} {name}: scoreboard {'caught' if caught else 'missed'} '{expect_failure}' ({elapsed:.0f} s)"
    good = verdict == "PASS" and code == 0
    if verdict == "PASS" and code != 0:
        detail += f", but exit code {code}"
    host_good, host_detail, _ = check_host(name, limit=max(CHECK_LIMIT, case_limit(name, 0)))
    good = good and host_good
    detail += f"; {host_detail}"
    return good, f"{'PASS' if good else 'FAIL'} {name}: {detail} ({elapsed:.0f} s{speed})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--all", action="store_true", help="include cases marked ci = false")
    parser.add_argument("-j", "--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--timeout", type=int, default=300, help="wall-clock seconds per case")
    parser.add_argument("--no-generate", action="store_true")
    parser.add_argument("--build", help="folder for the simulator, the cases and the logs, instead of build/tb "
                                        "and build/cases")
    options = parser.parse_args()
    os.chdir(ROOT)
    if options.build:
        use_build_folder(options.build)
    os.makedirs(LOGS, exist_ok=True)

    names = select(options.cases, options.all)
    if names is None or not build() or not (options.no_generate or generate(names)):
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    jobs = [(name, None, case_plusargs(name)) for name in names]
    for source, target, change, message in BAD_INPUTS:
        if source not in names:
            continue
        if make_bad_input(source, target, change):
            jobs.append((target, message, ()))
        else:
            print(f"FAIL {target}: no line of {source} to change")
            failed += 1
    for source, target, plusarg, message in PLUSARG_BAD_INPUTS:
        if source in names and make_bad_input(source, target, None):
            jobs.append((target, message, (plusarg,)))

    workers = max(1, options.jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(run_case, name, case_limit(name, options.timeout), bad, plusargs)
                   for name, bad, plusargs in jobs]
        for future in concurrent.futures.as_completed(futures):
            good, line = future.result()
            print(line, flush=True)
            passed += good
            failed += not good
    for source, target, change, file_name in HOST_BAD_INPUTS:
        if source in names:
            good, line = run_host_bad_input(source, target, change, file_name)
            print(line, flush=True)
            passed += good
            failed += not good
    for source, target, change in HOST_BAD_LOGS:
        if source in names:
            good, line = run_host_bad_log(source, target, change)
            print(line, flush=True)
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
