#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("LUT RAM slices", "TRELLIS_RAMW"),
    ("EBR", "DP16KD"),
    ("MULT18", "MULT18X18D"),
    ("PLL", "EHXPLLL"),
    ("DCC", "DCCA"),
    ("I/O", "TRELLIS_IO"),
]

MAX_FREQUENCY = re.compile(r"^(Info|ERROR): Max frequency for clock +'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
                           r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
GLOBAL_ROUTE = re.compile(r"^Info:\s+routing clock net (?P<net>\S+) using global (?P<network>\d+)$")
GLOBAL_PROMOTE = re.compile(r"^Info:\s+promoting clock net (?P<net>\S+) to global network$")


class ReportError(Exception):
    pass


def load_report(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing, nextpnr did not finish")
    report = json.loads(path.read_text())
    for section in ("utilization", "fmax"):
        if section not in report:
            raise ReportError(f"{path} has no {section} section")
    return report


def utilization(report):
    used = report["utilization"]
    for label, cell in RESOURCES:
        if cell not in used:
            raise ReportError(f"utilization has no {cell} entry")
        entry = used[cell]
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        print(f"utilization {label:15s} {entry['used']:6d} of {entry['available']:6d} {share:5.1f}%")


def frequencies(report, log_lines):
    # the last analysis in the log is the routed one
    routed = {}
    for line in log_lines:
        if "Max frequency for clock" in line:
            match = MAX_FREQUENCY.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            routed[match["clock"]] = match
    clocks = report["fmax"]
    if not clocks:
        raise ReportError("report has no clock in its fmax section")
    failed = 0
    for clock, figures in sorted(clocks.items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        verdict = "PASS" if achieved >= target else "FAIL"
        if clock not in routed:
            raise ReportError(f"log has no Max frequency line for {clock}")
        if routed[clock]["verdict"] != verdict:
            raise ReportError(f"log and report disagree on {clock}")
        failed += verdict == "FAIL"
        print(f"fmax {clock:40s} {achieved:8.2f} MHz target {target:8.2f} MHz {verdict}")
    return failed


HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_CLOCK = re.compile(r"^ERROR: Hold/min time violation for clock '(?P<clock>[^']+)':$")
HOLD_STEP = re.compile(r"^Info:\s+hold\s+(?P<current>-?[0-9.]+)\s+(?P<slack>-?[0-9.]+)\s+Source (?P<pin>\S+)$")


def hold(log_lines):
    # nextpnr-ecp5 0.11 prints hold paths only when they fail, so a clean run has no hold figure
    count = None
    violations = []
    clock = None
    for line in log_lines:
        if "Hold/min time violation" in line:
            match = HOLD_COUNT.match(line) or HOLD_CLOCK.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            if "count" in match.groupdict():
                count = int(match["count"])
            else:
                clock = match["clock"]
        elif re.match(r"^Info:\s+hold\s", line):
            match = HOLD_STEP.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            violations.append((float(match["slack"]), clock, match["pin"]))
    if count is None and not violations:
        print("hold no violation reported, nextpnr gives no hold slack for passing paths")
        return 0
    if count is None or not violations:
        raise ReportError("hold violation count and paths do not match")
    slack, clock, pin = min(violations)
    print(f"hold {count} violation(s), worst slack {slack:.2f} ns on {clock} at {pin} FAIL")
    return 1


# clock pins that any global network can reach; every other clock load needs one of networks 0 to 7
GLOBAL_LOADS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("TRELLIS_RAMW", "WCK"),
                ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_LOADS = {("DP16KD", "CLKA"), ("DP16KD", "CLKB"), ("EHXPLLL", "CLKI"),
                ("MULT18X18D", "CLK0"), ("MULT18X18D", "CLK1"), ("MULT18X18D", "CLK2"), ("MULT18X18D", "CLK3")}
FABRIC_NETWORKS = 8


def global_networks(log_lines):
    routed = {}
    promoted = []
    for line in log_lines:
        if "routing clock net" in line:
            match = GLOBAL_ROUTE.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            routed[match["net"]] = int(match["network"])
        elif "promoting clock net" in line:
            match = GLOBAL_PROMOTE.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            promoted.append(match["net"])
    return promoted, routed


def timed_clocks(log_lines):
    clocks = set()
    for line in log_lines:
        if "Max frequency for clock" in line:
            match = MAX_FREQUENCY.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            clocks.add(match["clock"])
    return clocks


def clock_loads(netlist):
    """Clock loads of every net in the routed netlist, with the cell that drives the net."""
    design = json.loads(netlist.read_text())
    loads = {}
    drivers = {}
    names = {}
    for module in design["modules"].values():
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                names.setdefault(bit, name)
        for cell in module.get("cells", {}).values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                if directions.get(port) == "output":
                    drivers[bits[0]] = cell["type"]
                elif (cell["type"], port) in GLOBAL_LOADS | FABRIC_LOADS:
                    loads.setdefault(bits[0], set()).add((cell["type"], port))
    return {names.get(bit, str(bit)): (types, drivers.get(bit)) for bit, types in loads.items()}


def globals_check(netlist, log_lines):
    promoted, routed = global_networks(log_lines)
    if not routed:
        raise ReportError("log has no global routing lines")
    for net, network in sorted(routed.items(), key=lambda item: item[1]):
        print(f"global {network:2d} {net}")
    failed = 0

    # nextpnr leaves a promoted clock without a network when it needs 0 to 7 and they are taken
    for net in promoted:
        name = net if net in routed else f"$glbnet${net}"
        if name not in routed:
            print(f"clock {net} promoted but given no global network FAIL")
            failed += 1
    for clock in sorted(timed_clocks(log_lines)):
        if clock not in routed:
            print(f"clock {clock} timed but not on a global network FAIL")
            failed += 1

    # the network of every clock load, from the routed netlist
    if not netlist.is_file():
        print(f"globals {len(routed)} clock nets, {failed} faults")
        raise ReportError(f"{netlist} is missing, clock loads not checked")
    for name, (types, driver) in sorted(clock_loads(netlist).items()):
        pins = ",".join(sorted(f"{cell}.{port}" for cell, port in types))
        fabric = types & FABRIC_LOADS
        if name not in routed:
            if types <= {("EHXPLLL", "CLKI")} and driver == "TRELLIS_IO":
                print(f"clock {name} reaches {pins} from its pin")
                continue
            print(f"clock {name} drives {pins} off the global networks FAIL")
            failed += 1
        elif fabric and routed[name] >= FABRIC_NETWORKS:
            print(f"clock {name} drives {pins} from global {routed[name]} FAIL")
            failed += 1
    print(f"globals {len(routed)} clock nets, {failed} faults")
    return failed


PLACE_TIME = re.compile(r"^Info: (?P<step>HeAP Placer Time:|SA placement time) (?P<seconds>[0-9.]+)s$")
ROUTE_TIME = re.compile(r"^Info: (?P<router>Router1|Router2) time (?P<seconds>[0-9.]+)s$")


def run_times(log_lines):
    placement = []
    routing = None
    for line in log_lines:
        if "Placer Time" in line or "placement time" in line:
            match = PLACE_TIME.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            placement.append(f"{float(match['seconds']):.0f} s {'heap' if 'HeAP' in match['step'] else 'annealing'}")
        elif re.match(r"^Info: Router\d time", line):
            match = ROUTE_TIME.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            routing = f"{float(match['seconds']):.0f} s {match['router'].lower()}"
    if routing is None:
        raise ReportError("log has no routing time")
    print(f"time placement {', '.join(placement) or 'not in the log'}")
    print(f"time routing {routing}")


def main():
    parser = argparse.ArgumentParser(description="nextpnr-ecp5 report summary")
    parser.add_argument("--ooc", metavar="DIR", help="out-of-context run directory")
    parser.add_argument("--full", metavar="DIR", help="full place and route directory")
    args = parser.parse_args()
    if bool(args.ooc) == bool(args.full):
        parser.error("give exactly one of --ooc and --full")

    directory = Path(args.ooc or args.full)
    failed = 0
    try:
        log_path = directory / "pnr.log"
        if not log_path.is_file():
            raise ReportError(f"{log_path} is missing")
        log_lines = log_path.read_text().splitlines()

        # global networks first, they are in the log of a run stopped in the router too
        if args.full:
            failed += globals_check(directory / "routed.json", log_lines)

        report = load_report(directory / "report.json")
        utilization(report)
        failed += frequencies(report, log_lines)
        failed += hold(log_lines)
        run_times(log_lines)
    except (ReportError, json.JSONDecodeError, KeyError) as error:
        print(f"report error: {error}")
        return 2
    if failed:
        print(f"{failed} check(s) failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
