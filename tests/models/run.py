#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import live_host  # noqa: E402
RESULT = re.compile(r"^RESULT (.*)$", re.MULTILINE)

BENCHES = {
    "sdram": ["tb/sdram_model.sv", "tests/models/sdram_bench.sv"],
    "usb": ["tb/usb_fifo_model.sv", "tests/models/usb_bench.sv"],
    "mdio": ["tb/mdio_phy.sv", "tests/models/mdio_bench.sv"],
    "delayf": ["rtl/fpga/sim/ecp5_prims.sv", "tests/models/delayf_bench.sv"],
}

GOOD_STIM = """# two timed groups, then the end phase
T 1000 3 01 02 03
T 1500 5 10 11 12 13 14
T 1510 1 7f
E 100 2 aa bb
E 0 1 cc
"""

LONG_STIM = "T 2000 600 " + " ".join(f"{value % 256:02x}" for value in range(600)) + "\nE 50 4 de ad be ef\n"
RUNS_STIM = "T 2000 2400 " + " ".join(f"{value % 256:02x}" for value in range(2400)) + "\n"
# a late clock, and a stop with bytes arriving in it
GAPS_STIM = """#! clkout_gap 0 3000
#! clkout_gap 5000 2000
T 1000 3 01 02 03
T 4000 5 10 11 12 13 14
T 5500 1 7f
E 100 2 aa bb
E 0 1 cc
"""

# bench, scenario, expected error text (None for a good run), plusargs, host.stim text
SCENARIOS = [
    ("sdram", "good", None, [], None),
    ("sdram", "reset", None, [], None),
    ("sdram", "trcd", "tRCD: read 10000 ps after activate", [], None),
    ("sdram", "trp", "tRP: activate 10000 ps after precharge", [], None),
    ("sdram", "tras_min", "tRAS: bank 1 precharged 30000 ps after activate", [], None),
    ("sdram", "tras_max", "tRAS: bank 1 open for more than 100000 ns", [], None),
    ("sdram", "trc", "tRC: activate 60000 ps after activate", [], None),
    ("sdram", "trfc", "tRFC: activate 50000 ps after refresh", [], None),
    ("sdram", "twr", "tWR: bank 1 precharged 1 cycles after the last write data", [], None),
    ("sdram", "tmrd", "tMRD: activate 1 cycles after load mode register", [], None),
    ("sdram", "refresh", "refresh interval: no refresh for more than 7812 ns", [], None),
    ("sdram", "init_wait", "initialization: precharge after 50000 ns of nop", [], None),
    ("sdram", "init_order", "initialization: load mode register before two refreshes", [], None),
    ("sdram", "init_activate", "initialization: activate before load mode register", [], None),
    ("sdram", "closed_bank", "read to bank 2, which is not open", [], None),
    ("sdram", "open_bank", "activate of bank 1, which is open", [], None),
    ("sdram", "bad_mode", "CAS latency code 1 not supported", [], None),
    ("sdram", "setup", "address change 1000 ps before the clock edge, tIS 1500 ps", [], None),
    ("sdram", "hold", "control pins change 500 ps after the clock edge, tIH 800 ps", [], None),
    ("sdram", "contention", "bus contention: the controller drives dq", [], None),
    ("sdram", "undriven", "write beat with dq not driven", [], None),
    ("usb", "good", None, [], GOOD_STIM),
    ("usb", "good_fast_output", None, ["+usb_tco_ps=1000"], GOOD_STIM),
    ("usb", "good_stall", None, [], "#! txe_stall 300 120\n" + LONG_STIM),
    ("usb", "good_stall_plusarg", None, ["+txe_stall=500,300", "+usb_tco_ps=1000"], LONG_STIM),
    ("usb", "paced_runs", None, [], "#! txe_runs 7 3 40 1 30\n" + RUNS_STIM),
    ("usb", "paced_runs_plusarg", None, ["+txe_runs=8,3,40,1,30"], RUNS_STIM),
    ("usb", "paced_one_phase", "no refusal run ended 2 edges after the last write in it", ["+txe_runs=7,9,9,6,6"],
     RUNS_STIM),
    ("usb", "streaming_runs", "no refusal run ended 2 edges after the last write in it", [],
     "#! txe_runs 7 3 40 1 30\n" + RUNS_STIM),
    ("usb", "paced_short_runs", "no refusal run of 5 edges held back a write", ["+txe_runs=7,3,40,5000,5000"],
     RUNS_STIM),
    ("usb", "setup", "strobes change 6666 ps before the clock edge, setup 8000 ps", [], GOOD_STIM),
    ("usb", "contention", "bus contention: usb_d driven by the FPGA while the chip drives it", [], GOOD_STIM),
    ("usb", "read_without_oe", "RD# low while OE# is high", [], GOOD_STIM),
    ("usb", "undriven", "WR# low with usb_d not driven by the FPGA", [], GOOD_STIM),
    ("usb", "live", None, [], GOOD_STIM),
    ("usb", "live_unknown", "host.in: unknown directive 'X'", [], GOOD_STIM),
    ("usb", "missing_stim", "host.stim: missing", [], None),
    ("usb", "bad_stim", "host.stim line 2: cannot parse", [], "T 1000 1 01\nX 2000 1 02\n"),
    ("usb", "bad_directive", "host.stim line 1: unknown directive", [], "#! txe_stall 100 200\nT 1000 1 01\n"),
    ("usb", "good_clock_gaps", None, [], GAPS_STIM),
    ("usb", "empty_clock_gap", "host.stim line 1: unknown directive", [], "#! clkout_gap 100 0\nT 1000 1 01\n"),
    ("mdio", "good", None, [], None),
    ("mdio", "preamble", "preamble of 31 bits, 32 required", [], None),
    ("mdio", "start", "start bits are not 01", [], None),
    ("mdio", "opcode", "opcode is neither 10 (read) nor 01 (write)", [], None),
    ("mdio", "mdc_period", "MDC period 380 ns, minimum 400 ns", [], None),
    ("mdio", "mdc_high", "MDC high for 150 ns, minimum 160 ns", [], None),
    ("mdio", "write_turnaround", "write turnaround is not 10", [], None),
    ("mdio", "read_turnaround", "the master drives the first turnaround bit of a read", [], None),
    ("mdio", "contention", "bus contention: the master drives MDIO while the PHY drives it", [], None),
    ("mdio", "setup", "MDIO changes 5 ns before the MDC rising edge, setup 10 ns", [], None),
    ("mdio", "hold", "MDIO changes 5 ns after the MDC rising edge, hold 10 ns", [], None),
    ("mdio", "undriven", "MDIO not driven by the master in the PHY_ADDRESS field", [], None),
    ("delayf", "good", None, [], None),
    ("delayf", "setup", "MOVE rose too soon after DIRECTION changed", [], None),
    ("delayf", "move_high", "MOVE high for too short a time", [], None),
    ("delayf", "move_low", "MOVE low for too short a time", [], None),
    ("delayf", "in_pulse", "DIRECTION changed with MOVE high", [], None),
    ("delayf", "hold", "DIRECTION changed too soon after MOVE fell", [], None),
    ("delayf", "loadn", "MOVE rose with LOADN low", [], None),
]


def build(bench, folder):
    obj = os.path.join(folder, bench + "_obj")
    log = os.path.join(folder, bench + "_build.log")
    command = ["verilator", "--binary", "--timing", "--sched-zero-delay", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench + "_bench", "-Mdir", obj, "-j", "2", "-o", "V" + bench + "_bench"]
    with open(log, "w") as handle:
        completed = subprocess.run(command + [os.path.join(ROOT, path) for path in BENCHES[bench]],
                                   stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(obj, "V" + bench + "_bench")
    if completed.returncode != 0 or not os.path.exists(binary):
        return None, f"FAIL build {bench}: verilator failed, see {log}"
    return binary, None


def fields(text):
    found = RESULT.findall(text)
    if len(found) != 1:
        return None
    words = found[0].split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}


def stim_bytes(stim):
    sent, response = [], 0
    for line in stim.splitlines():
        words = line.split()
        if words and words[0] in ("T", "E"):
            sent += [int(word, 16) for word in words[3:]]
            response += int(words[2])
    return sent, response


def check_host_log(folder, stim, live=b""):
    path = os.path.join(folder, "host.log")
    if not os.path.exists(path):
        return "no host.log"
    read, written, times, summary = [], [], [], False
    live_read, live_written = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "H":
                read.append(int(words[2], 16))
            elif words[0] == "D":
                written.append(int(words[2], 16))
            elif words[0] == "h":
                live_read.append(int(words[2], 16))
            elif words[0] == "d":
                live_written.append(int(words[2], 16))
            elif words[0] == "P":
                summary = True
                continue
            else:
                return f"unparsed line '{line.strip()}'"
            times.append(int(words[1]))
    sent, response = stim_bytes(stim)
    if read != sent:
        return f"{len(read)} bytes read, {len(sent)} sent or different"
    if written != sent[:len(written)] or len(written) < response:
        return f"{len(written)} bytes written back, {response} expected"
    if bytes(live_read) != live or bytes(live_written) != live:
        return f"live bytes {bytes(live_read).hex()} read and {bytes(live_written).hex()} written, {live.hex()} sent"
    if times != sorted(times):
        return "host.log times out of order"
    if not summary:
        return "no P line"
    return None


def gap_problem(folder, stim):
    gaps = [(int(words[2]), int(words[3])) for words in (line.split() for line in stim.splitlines())
            if words[:2] == ["#!", "clkout_gap"]]
    with open(os.path.join(folder, "host.log")) as handle:
        times = [int(line.split()[1]) for line in handle if line[0] in "HD"]
    inside = [time for time in times if any(start <= time < start + length for start, length in gaps)]
    if not gaps or inside:
        return f"{len(inside)} bytes moved while usb_clkout was stopped, {len(gaps)} stops"
    return None


def run(binary, folder, bench, scenario, expected, plusargs, stim):
    case = os.path.join(folder, bench + "_" + scenario)
    shutil.rmtree(case, ignore_errors=True)
    os.makedirs(case)
    if stim is not None:
        with open(os.path.join(case, "host.stim"), "w") as handle:
            handle.write(stim)
    command = [binary, f"+scenario={scenario}", f"+case={case}"] + plusargs
    if scenario.startswith("live"):
        return run_live(command, case, expected, stim)
    try:
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        return False, f"FAIL {bench} {scenario}: timeout"
    text = completed.stdout
    with open(os.path.join(case, "run.log"), "w") as handle:
        handle.write(text)
    name = f"{bench} {scenario}"

    if expected is not None:
        result = fields(text)
        errors = result.get("errors", 0) if result else 0
        caught = expected in text and (errors > 0 or completed.returncode != 0)
        return caught, f"{'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'missed'} '{expected}'"

    result = fields(text)
    if completed.returncode != 0 or result is None:
        return False, f"FAIL {name}: exit code {completed.returncode}, no result line"
    problems = [f"{key} {result[key]}" for key in ("errors", "mismatches") if result.get(key, 0) != 0]
    if bench == "usb":
        problem = check_host_log(case, stim)
        if problem:
            problems.append(problem)
        if result.get("done") != 1:
            problems.append("end phase not finished")
        if ("stall" in scenario or "runs" in scenario) and result.get("stalled_edges", 0) == 0:
            problems.append("TXE# never high")
        if "gaps" in scenario and not problem:
            problem = gap_problem(case, stim)
            if problem:
                problems.append(problem)
    summary = " ".join(f"{key} {value}" for key, value in result.items())
    if problems:
        return False, f"FAIL {name}: {', '.join(problems)}"
    return True, f"PASS {name}: {summary}"


LIVE_BYTES = bytes.fromhex("045a0102030405")


def live_session(link):
    """The loopback bench writes back every byte, so the live bytes come back
    in order, and time moves only on R and W."""
    problems = []
    start = link.directive("W 0")
    begin = link.now_ns
    if start or link.answered != 0:
        problems.append(f"{link.answered} live bytes before any was sent")
    link.write(LIVE_BYTES[:2])
    link.write(LIVE_BYTES[2:])
    data = link.directive(f"R {len(LIVE_BYTES)} 100000")
    while len(data) < len(LIVE_BYTES) and link.now_ns - begin < 100_000:
        data += link.directive(f"R {len(LIVE_BYTES)} 100000")
    if data != LIVE_BYTES:
        problems.append(f"{data.hex()} came back for {LIVE_BYTES.hex()}")
    before = link.now_ns
    if link.directive("W 2500") or link.now_ns != before + 2500:
        problems.append(f"W 2500 from {before} ns ended at {link.now_ns} ns")
    before = link.now_ns
    if link.directive("R 100 5000") or link.now_ns < before + 5000 or link.now_ns > before + 5020:
        problems.append(f"R beyond the bytes owed from {before} ns ended at {link.now_ns} ns")
    return problems


def run_live(command, case, expected, stim):
    name = "usb " + os.path.basename(case)[4:]
    live_host.PipeLink.make(case)
    log = open(os.path.join(case, "run.log"), "w")
    process = subprocess.Popen(command + [f"+host_pipe={case}"], stdout=log, stderr=subprocess.STDOUT)
    problems = []
    try:
        link = live_host.PipeLink(case, process, 60)
        if expected is not None:
            link.send("X 1")
        else:
            problems += live_session(link)
            link.close()
        process.wait(60)
    except (live_host.LinkError, OSError, subprocess.TimeoutExpired) as error:
        process.kill()
        process.wait()
        if expected is None:
            problems.append(str(error))
    log.close()
    with open(os.path.join(case, "run.log")) as handle:
        text = handle.read()
    if expected is not None:
        caught = expected in text and process.returncode != 0
        return caught, f"{'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'missed'} '{expected}'"
    result = fields(text)
    if process.returncode != 0 or result is None:
        problems.append(f"exit code {process.returncode}, no result line")
    else:
        problems += [f"{key} {result[key]}" for key in ("errors", "mismatches") if result.get(key, 0) != 0]
        problem = check_host_log(case, stim, LIVE_BYTES)
        if problem:
            problems.append(problem)
    if problems:
        return False, f"FAIL {name}: {', '.join(problems)}"
    return True, f"PASS {name}: {' '.join(f'{key} {value}' for key, value in result.items())}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join("build", "models"))
    options = parser.parse_args()
    os.chdir(ROOT)
    folder = os.path.abspath(options.build)
    os.makedirs(folder, exist_ok=True)
    started = time.time()

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        built = dict(zip(BENCHES, pool.map(lambda bench: build(bench, folder), BENCHES)))
    for bench, (binary, message) in built.items():
        if binary is None:
            print(message)
            failed += 1

    jobs = [job for job in SCENARIOS if built[job[0]][0] is not None]
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(run, built[bench][0], folder, bench, scenario, expected, plusargs, stim)
                   for bench, scenario, expected, plusargs, stim in jobs]
        for future in futures:
            good, line = future.result()
            print(line, flush=True)
            passed += good
            failed += not good
    print(f"models: {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
