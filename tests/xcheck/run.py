#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from refmodel import frames, kinds  # noqa: E402

HERE = os.path.join("tests", "xcheck")
TOP = os.path.join("rtl", "fpga", "fpga_top.sv")
PRIMITIVES = os.path.join("rtl", "fpga", "sim", "ecp5_prims.sv")
PACKAGE = os.path.join("rtl", "core", "parser_pkg.sv")

CHECKS = ["rgmii_txc"] + ["rgmii_txd_%d" % port for port in range(8)] + [
    "rgmii_tx_ctl", "mdc", "phy_rst_n", "sdram_clk", "sdram_control", "sdram_address", "usb_strobes", "led",
    "result_valid", "end_valid", "bw_valid", "bw_ready"]

FRAMES = [("ipv4_udp", 64), ("vxlan", None), ("ipv6_tcp", 128), ("arp", 64), ("mpls", None), ("ipv4_tcp", 200)]

# the planted fault leaves one transmit clock pin undriven
PLANTED_LINE = "  assign rgmii_txc_3 = tx_clock_pins[3];\n"
PLANTED_CHECK = "rgmii_txc"


def core_files():
    with open(os.path.join("rtl", "files.f")) as handle:
        listed = [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]
    cells = sorted(os.path.join("rtl", "cells", "generic", name)
                   for name in os.listdir(os.path.join("rtl", "cells", "generic")) if name.endswith(".sv"))
    return [path for path in listed if path != TOP] + cells


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except FileNotFoundError:
            return f"{command[0]} not found"
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {limit} s"
    if completed.returncode != 0:
        with open(log, errors="replace") as handle:
            tail = [line for line in handle.read().splitlines() if line.strip()][-12:]
        return f"{command[0]} exit code {completed.returncode}\n" + "\n".join("  | " + line for line in tail)
    return None


def write_stream(path):
    rng = random.Random(1)
    entries = []
    for kind, size in FRAMES:
        layer = kinds.build(kind, rng)
        data = frames.frame_bytes(layer, size or max(64, frames.header_length(layer) + 4))
        entries += ["000"] * 12
        entries += ["155"] * 7 + ["1d5"] + ["1%02x" % byte for byte in data]
    entries += ["000"] * 12
    with open(path, "w") as handle:
        handle.write("\n".join(entries) + "\n")
    return len(FRAMES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join("build", "xcheck"))
    parser.add_argument("--top", default=TOP, help="FPGA top to simulate in place of rtl/fpga/fpga_top.sv")
    parser.add_argument("--planted", action="store_true",
                        help="run a copy of the top with an undriven output, which must fail")
    parser.add_argument("--netlist", action="store_true",
                        help="simulate the core's Yosys netlist in place of its RTL")
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(options.build, exist_ok=True)
    started = time.time()

    top = options.top
    if options.planted:
        with open(TOP) as handle:
            text = handle.read()
        if PLANTED_LINE not in text:
            print(f"FAIL planted: line '{PLANTED_LINE.strip()}' not found in {TOP}")
            print("0 passed, 1 failed")
            return 1
        top = os.path.join(options.build, "planted", "fpga_top.sv")
        os.makedirs(os.path.dirname(top), exist_ok=True)
        with open(top, "w") as handle:
            handle.write(text.replace(PLANTED_LINE, ""))

    core = [path for path in core_files() if path != PACKAGE]
    if options.netlist:
        # the core read by the synthesis frontend and written back as one module before any
        # mapping, with opt -keepdc so that an X source in the RTL stays one in the netlist
        netlist = os.path.join(options.build, "parser_core_net.v")
        script = ("read_slang -D SYNTHESIS " + " ".join(core_files()) + " --top parser_core; "
                  "proc; bwmuxmap; opt -keepdc; rename parser_core parser_core_net; "
                  f"write_verilog -noattr {netlist}")
        error = run(["yosys", "-q", "-p", script], os.path.join(options.build, "yosys.log"), options.timeout)
        if error:
            print(f"FAIL netlist: {error}")
            print("0 passed, 1 failed")
            return 1
        core = [path for path in core if "cells/generic" in path] + [os.path.join(HERE, "core_netlist.sv"), netlist]

    stream = os.path.join(options.build, "port0.stream")
    sent = write_stream(stream)

    image = os.path.join(options.build, "tb_xcheck.vvp")
    sources = [PACKAGE] + core + [top, PRIMITIVES, os.path.join(HERE, "xcheck_signal.sv"),
                                  os.path.join(HERE, "tb_xcheck.sv")]
    error = run(["iverilog", "-g2012", "-s", "tb_xcheck", "-o", image] + sources,
                os.path.join(options.build, "iverilog.log"), options.timeout)
    if error:
        print(f"FAIL compile: {error}")
        print("0 passed, 1 failed")
        return 1

    log = os.path.join(options.build, "vvp.log")
    error = run(["vvp", "-n", image, f"+stream={stream}"], log, options.timeout)
    if error:
        print(f"FAIL simulation: {error}")
        print("0 passed, 1 failed")
        return 1
    with open(log, errors="replace") as handle:
        text = handle.read()

    results = {}
    passed = failed = 0
    for line in text.splitlines():
        match = re.match(r"^XCHECK (\S+) (\d+) (\d+) (-?\d+)$", line)
        if match:
            results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])

    # the rtl's own checks report through $error, which vvp prints without failing
    errors = [line for line in text.splitlines() if line.startswith(("ERROR:", "FATAL:"))]
    if errors:
        print(f"FAIL checks: {len(errors)} errors from the design's checks, the first: {errors[0]}")
        failed += 1
    else:
        print("PASS checks: no error from the design's checks")
        passed += 1

    armed = re.search(r"^XARMED 1$", text, re.MULTILINE) is not None
    print(f"{'PASS' if armed else 'FAIL'} resets: {'released' if armed else 'never all released'}")
    passed += armed
    failed += not armed

    counted = re.search(r"^XFRAMES (\d+) (\d+)$", text, re.MULTILINE)
    if counted and int(counted.group(1)) == sent and int(counted.group(2)) == sent:
        print(f"PASS frames: {sent} results and {sent} end records on port 0")
        passed += 1
    else:
        seen = f"{counted.group(1)} results and {counted.group(2)} end records" if counted else "no count"
        print(f"FAIL frames: {seen} on port 0, {sent} frames sent")
        failed += 1

    planted_caught = False
    for name in CHECKS:
        if name not in results:
            print(f"FAIL {name}: no report")
            failed += 1
            continue
        checks, unknown, first = results[name]
        if checks == 0:
            print(f"FAIL {name}: never sampled")
            failed += 1
        elif unknown:
            print(f"FAIL {name}: unknown in {unknown} of {checks} samples, first at {first / 1000:.3f} ns")
            failed += 1
            planted_caught |= name == PLANTED_CHECK
        else:
            print(f"PASS {name}: {checks} samples, none unknown")
            passed += 1

    elapsed = time.time() - started
    print(f"{passed} passed, {failed} failed ({elapsed:.0f} s)")
    if options.planted:
        # every other check must still pass, so the planted fault is the only cause
        caught = planted_caught and failed == 1
        print(f"{'PASS' if caught else 'FAIL'} planted: undriven rgmii_txc_3 "
              f"{'caught' if caught else 'missed'} by the {PLANTED_CHECK} check")
        return 0 if caught else 1
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
