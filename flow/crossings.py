#!/usr/bin/env python3
import argparse
import functools
import json
import os
import re
import sys
from pathlib import Path

EVENT = re.compile(r"^(?P<edge>posedge|negedge) (?P<clock>\S+)$")
GLOBAL_PREFIX = "$glbnet$"
ASYNC = "<async>"

# the two phases of pll c, which have a fixed relation
CAPTURE_PHASE = "usb_clk"
LAUNCH_PHASE = "usb_clk_launch"

# The host bridge's launch-phase flops leave the usb reset one launch edge later than the capture
# flops they copy, at no cost: the capture flops hold their reset values, which are the launch flops'
# too, until the usb_clk edge after the release, so the first launch edge after the release copies
# the reset value whether the release has reached the launch flop or not. The release therefore has
# the launch edge after that one, a period more than the phase separation. The host bridge's unit
# bench asserts the premise at every release (check launch_release). The launch block is found in
# the source by its sensitivity list, so that a moved line is followed and a missing one fails.
LAUNCH_SOURCE = Path(os.environ.get("CROSSINGS_LAUNCH_SOURCE",
                             Path(__file__).resolve().parent.parent / "rtl" / "core" / "host_bridge.sv"))
LAUNCH_BLOCK = "always_ff @(posedge usb_clk_launch or negedge usb_rst_n)"

# shortest reset pulse into any reset synchronizer, the 16 fast_clk cycles of the board reset filter
RESET_PULSE_NS = 160.0

# nextpnr reports no skew between unrelated clocks and no hold time on passing paths, so these two are
# the clock and reset plan's assumed figures for two global networks and a fabric register
PHASE_SKEW_NS = 0.4
HOLD_NS = 0.0

# the receive delay lines, five cells a port, stepped by one controller per port on the core clock
CORE_CLOCK = "core_clk"
DELAY_PORTS = 8
DELAY_PINS = ("LOADN", "MOVE", "DIRECTION")

# Each change of a control pin must reach the cells a whole number of core cycles before the change that
# depends on it: DIRECTION and MOVE one cycle apart, and MOVE at least three cycles after LOADN rises.
# The cell's need of 10 ns (the interface manual's assumed delay step) and the skew between the
# controller's flops come off that separation, because neither nextpnr nor the technical note gives them.
DELAY_CYCLES = {"LOADN": 3, "MOVE": 1, "DIRECTION": 1}
DELAY_NEED_NS = 10.0
DELAY_SKEW_NS = 0.4

# steps that are not part of the arrival time at the endpoint
CHECK_STEPS = {"setup", "hold", "clk-to-clk", "clk-skew"}
TOLERANCE_NS = 0.002


class CrossingError(Exception):
    pass


def clock_name(net):
    return net[len(GLOBAL_PREFIX):] if net.startswith(GLOBAL_PREFIX) else net


def event_of(text):
    if text == ASYNC:
        return ASYNC, "posedge"
    match = EVENT.match(text)
    if not match:
        raise CrossingError(f"unparsed clock event '{text}'")
    return clock_name(match["clock"]), match["edge"]


def load(path, sections):
    if not path.is_file():
        raise CrossingError(f"{path} is missing")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CrossingError(f"{path} is not JSON: {error}")
    for section in sections:
        if section not in data:
            raise CrossingError(f"{path} has no {section} section")
    return data


def number(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


class Netlist:
    def __init__(self, design):
        modules = [module for module in design["modules"].values() if module.get("cells")]
        if len(modules) != 1:
            raise CrossingError(f"routed netlist has {len(modules)} modules with cells, expected one")
        self.cells = modules[0]["cells"]
        self.names = {}
        for name, net in modules[0].get("netnames", {}).items():
            for bit in net["bits"]:
                self.names.setdefault(bit, []).append(name)
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.drivers[bit] = (name, port)
        self.launch_memo = {}

    def cell(self, name):
        if name not in self.cells:
            raise CrossingError(f"cell {name} of the report is not in the routed netlist")
        return self.cells[name]

    def is_async_reset(self, name, port):
        cell = self.cell(name)
        return (port == "LSR" and cell["type"] == "TRELLIS_FF"
                and str(cell.get("parameters", {}).get("SRMODE", "")).strip() == "ASYNC")

    def is_delay_control(self, name, port):
        return port in DELAY_PINS and self.cell(name)["type"] in ("IOLOGIC", "SIOLOGIC")

    def is_launch_release(self, name, port):
        if not self.is_async_reset(name, port):
            return False
        source = self.cell(name).get("attributes", {}).get("src", "")
        return any(Path(part.split(":")[0]).name == LAUNCH_SOURCE.name and part.split(":")[1].split(".")[0]
                   == str(launch_block_line()) for part in source.split("|") if ":" in part)

    def is_reset_synchronizer(self, name):
        source = self.cell(name).get("attributes", {}).get("src", "")
        return any(Path(part.split(":")[0]).name == "cell_reset_sync.sv" for part in source.split("|"))

    def clock_of(self, cell, port):
        bits = cell["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return set()
        names = self.names.get(bits[0], [])
        preferred = [name for name in names if name.startswith(GLOBAL_PREFIX)] or names
        if not preferred:
            raise CrossingError(f"clock pin {port} of a {cell['type']} has an unnamed net")
        edge = "negedge" if str(cell.get("parameters", {}).get("CLKMUX", "")).strip() == "INV" else "posedge"
        return {(clock_name(sorted(preferred)[0]), edge)}

    def launches(self, name, port):
        """Clock events of every register whose output reaches this cell output through logic alone."""
        key = (name, port)
        if key in self.launch_memo:
            return self.launch_memo[key]
        self.launch_memo[key] = set()
        cell = self.cell(name)
        kind = cell["type"]
        mode = str(cell.get("parameters", {}).get("MODE", "")).strip()
        if kind == "TRELLIS_FF":
            found = self.clock_of(cell, "CLK")
        elif kind == "DP16KD":
            found = self.clock_of(cell, "CLKA" if port.startswith("DOA") else "CLKB")
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            found = {(ASYNC, "posedge")} if port == "INDD" else self.clock_of(cell, "CLK")
        elif kind == "TRELLIS_IO":
            found = {(ASYNC, "posedge")}
        elif kind in ("DCCA", "EHXPLLL"):
            found = set()
        else:
            found = self.clock_of(cell, "WCK") if kind == "TRELLIS_COMB" and mode == "DPRAM" else set()
            for other, direction in cell.get("port_directions", {}).items():
                if direction != "input" or other == "WCK":
                    continue
                for bit in cell["connections"].get(other, []):
                    if bit in self.drivers:
                        found |= self.launches(*self.drivers[bit])
        self.launch_memo[key] = found
        return found

    def pll_phases(self, capture, launch):
        """Phase of each clock in VCO steps, and the output divider."""
        for name, cell in self.cells.items():
            if cell["type"] != "EHXPLLL":
                continue
            outputs = {}
            for port, bits in cell["connections"].items():
                if port.startswith("CLKO") and len(bits) == 1:
                    for net in self.names.get(bits[0], ()):
                        outputs[clock_name(net)] = port
            if capture not in outputs or launch not in outputs:
                continue
            parameters = cell["parameters"]
            steps = {}
            dividers = set()
            for clock in (capture, launch):
                output = outputs[clock]
                try:
                    steps[clock] = number(parameters[f"{output}_CPHASE"]) + number(parameters[f"{output}_FPHASE"]) / 8
                    dividers.add(number(parameters[f"{output}_DIV"]))
                except (KeyError, ValueError) as error:
                    raise CrossingError(f"pll {name} has no usable phase setting for {output}: {error}")
            if len(dividers) != 1:
                raise CrossingError(f"pll {name} drives {capture} and {launch} with different dividers")
            return name, steps, dividers.pop()
        return None


def pair_worst(report):
    """Arrival plus setup of the worst endpoint of each clock pair, from its critical path."""
    worst = {}
    for critical in report["critical_paths"]:
        steps = critical["path"]
        if steps:
            worst[(event_of(critical["from"])[0], event_of(critical["to"])[0])] = sum(
                step["delay"] for step in steps if step["type"] not in CHECK_STEPS - {"setup"})
    return worst


def crossing_paths(report, netlist):
    """(launch, capture, cell, port, low, high, told) for every endpoint reached from another clock."""
    groups = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (net["net"], net["driver"], net["port"], endpoint["cell"], endpoint["port"], endpoint["event"])
            entry = groups.setdefault(key, [event_of(net["event"]), []])
            entry[1].append(endpoint["delay"])

    # the report names the launch clock of a net's first endpoint only, so a net that several clocks
    # reach has its launch clocks taken from the netlist, and each gets the worst entry, capped by the
    # worst arrival plus setup of its clock pair, which no endpoint of the pair can exceed
    worst = pair_worst(report)
    paths = []
    for (_, driver, driver_port, cell, port, capture_text), (first, delays) in groups.items():
        capture = event_of(capture_text)
        told = len(delays) == 1
        launches = {first} if told else netlist.launches(driver, driver_port)
        if not launches:
            raise CrossingError(f"no register reaches {driver}.{driver_port} in the routed netlist")
        low = min(delay[0] for delay in delays)
        high = max(delay[1] for delay in delays)
        for launch in sorted(launches):
            if launch[0] != capture[0]:
                cap = worst.get((launch[0], capture[0]), high)
                paths.append((launch, capture, cell, port, low, min(high, cap), told))
    return paths, groups


def check_critical_paths(report, groups):
    """The arrival of every critical path between two clocks must be an entry of its endpoint."""
    entries = {}
    for (_, _, _, cell, port, capture_text), (_, delays) in groups.items():
        entries.setdefault((cell, port, event_of(capture_text)[0]), []).extend(delay[1] for delay in delays)
    for critical in report["critical_paths"]:
        launch = event_of(critical["from"])
        capture = event_of(critical["to"])
        if ASYNC in (launch[0], capture[0]) or launch[0] == capture[0]:
            continue
        steps = critical["path"]
        if not steps:
            raise CrossingError(f"critical path {critical['from']} -> {critical['to']} has no steps")
        arrival = sum(step["delay"] for step in steps if step["type"] not in CHECK_STEPS)
        end = steps[-1]["to"]
        listed = entries.get((end["cell"], end["port"], capture[0]), [])
        if not any(abs(delay - arrival) <= TOLERANCE_NS for delay in listed):
            raise CrossingError(f"critical path {launch[0]} -> {capture[0]} arrives at {end['cell']}.{end['port']} "
                                f"at {arrival:.3f} ns, which its detailed timing does not list")


def setup_times(report):
    times = {}
    for critical in report["critical_paths"]:
        for step in critical["path"]:
            if step["type"] == "setup":
                port = step["to"]["port"]
                times[port] = max(times.get(port, 0.0), step["delay"])
    return times


def label(path):
    return "" if path[6] else " (launch clock from the netlist)"


def bounded(kind, paths, periods, bound_of):
    failed = 0
    worst = {}
    for path in sorted(paths, key=lambda path: (path[0], path[1], -path[5])):
        launch, capture, cell, port, _, high, _ = path
        for clock in (launch[0], capture[0]):
            if clock not in periods:
                raise CrossingError(f"no constraint for {clock}")
        bound = bound_of(launch[0], capture[0])
        verdict = "within" if high <= bound else "OVER"
        failed += verdict == "OVER"
        print(f"path {kind} {launch[0]} -> {capture[0]} {cell}.{port} {high:.3f} ns bound {bound:.3f} ns "
              f"{verdict}{label(path)}")
        pair = (launch[0], capture[0])
        count, delay, end, _, _ = worst.get(pair, (0, -1.0, None, 0.0, None))
        if high > delay:
            worst[pair] = (count + 1, high, f"{cell}.{port}", bound, verdict)
        else:
            worst[pair] = (count + 1,) + worst[pair][1:]
    for (launch, capture), (count, delay, end, bound, verdict) in sorted(worst.items()):
        print(f"pair {kind} {launch} -> {capture} {count} paths, worst {delay:.3f} ns to {end}, "
              f"bound {bound:.3f} ns {verdict}")
    return failed


@functools.lru_cache(maxsize=None)
def launch_block_line():
    try:
        lines = LAUNCH_SOURCE.read_text().splitlines()
    except OSError as error:
        raise CrossingError(f"cannot read the launch block's source {LAUNCH_SOURCE}: {error}")
    found = [number for number, line in enumerate(lines, 1) if line.strip() == LAUNCH_BLOCK]
    if len(found) != 1:
        raise CrossingError(f"{LAUNCH_SOURCE.name} holds {len(found)} lines '{LAUNCH_BLOCK}', not one")
    return found[0]


def phase_check(paths, periods, netlist, setups):
    found = netlist.pll_phases(CAPTURE_PHASE, LAUNCH_PHASE)
    if found is None:
        if paths:
            raise CrossingError(f"paths between {CAPTURE_PHASE} and {LAUNCH_PHASE}, but no pll drives both")
        print(f"phase no pll drives {CAPTURE_PHASE} and {LAUNCH_PHASE}, no path between them")
        return 0
    pll, steps, divider = found
    clocks = [clock for clock in (CAPTURE_PHASE, LAUNCH_PHASE) if clock in periods]
    if not clocks:
        if paths:
            raise CrossingError(f"no constraint for {CAPTURE_PHASE} or {LAUNCH_PHASE}")
        print(f"phase {CAPTURE_PHASE} and {LAUNCH_PHASE} are not timed, no path between them")
        return 0
    period = periods[clocks[0]]
    step = period / divider
    offset = ((steps[LAUNCH_PHASE] - steps[CAPTURE_PHASE]) * step) % period
    print(f"phase {pll}: {LAUNCH_PHASE} {offset:.3f} ns after {CAPTURE_PHASE}, period {period:.3f} ns, "
          f"{steps[CAPTURE_PHASE]:g} and {steps[LAUNCH_PHASE]:g} VCO steps of {step:.3f} ns; "
          f"skew {PHASE_SKEW_NS:.2f} ns and hold {HOLD_NS:.2f} ns assumed")
    if not paths:
        print(f"phase no path between {CAPTURE_PHASE} and {LAUNCH_PHASE}")
        return 0
    if not setups:
        raise CrossingError("report has no setup step to take a setup time from")

    time_of = {CAPTURE_PHASE: 0.0, LAUNCH_PHASE: offset}
    failed = 0
    for path in sorted(paths, key=lambda path: (path[0], path[1], -path[5])):
        launch, capture, cell, port, low, high, _ = path
        start = time_of[launch[0]] + (period / 2 if launch[1] == "negedge" else 0.0)
        end = time_of[capture[0]] + (period / 2 if capture[1] == "negedge" else 0.0)
        separation = (end - start) % period or period
        # the hold check stays on the nearest edges, the setup check of a launch flop's release moves on
        released, allowed = "", separation
        if (launch[0], capture[0]) == (CAPTURE_PHASE, LAUNCH_PHASE) and netlist.is_launch_release(cell, port):
            allowed = separation + period
            released = " (launch flop reset release, one launch edge later)"
        setup = setups.get(port, max(setups.values()))
        source = "" if port in setups else " (largest in report)"
        setup_slack = allowed - (high + setup + PHASE_SKEW_NS)
        hold_slack = low - (HOLD_NS + PHASE_SKEW_NS - (period - separation))
        verdict = "within" if setup_slack >= 0 and hold_slack >= 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"path phase {launch[0]} -> {capture[0]} {cell}.{port} s {allowed:.3f} ns, "
              f"setup {high:.3f} + {setup:.3f}{source} + {PHASE_SKEW_NS:.2f} slack {setup_slack:.3f} ns, "
              f"hold {low:.3f} slack {hold_slack:.3f} ns {verdict}{released}{label(path)}")
    return failed


def delay_members():
    members = {}
    for port in range(DELAY_PORTS):
        pads = [f"rgmii_rxd_{port}[{bit}]" for bit in range(4)] + [f"rgmii_rx_ctl_{port}"]
        for pad in pads:
            for pin in DELAY_PINS:
                members[(f"{pad}$tr_io$IOL", pin)] = f"rgmii_rxc_{port}"
    return members


def delay_check(paths, periods):
    if CORE_CLOCK not in periods:
        raise CrossingError(f"no constraint for {CORE_CLOCK}, the clock of the delay controllers")
    bounds = {pin: cycles * periods[CORE_CLOCK] - DELAY_NEED_NS - DELAY_SKEW_NS for pin, cycles in DELAY_CYCLES.items()}
    members = delay_members()
    seen = set()
    placed = {pin: [] for pin in DELAY_PINS}
    failed = 0
    for path in sorted(paths, key=lambda path: (path[2], path[3], path[0])):
        launch, capture, cell, pin = path[:4]
        text = f"path delay {launch[0]} -> {capture[0]} {cell}.{pin} {path[5]:.3f} ns"
        if (cell, pin) not in members:
            print(f"{text} controls a delay line that no receive port owns UNEXPECTED")
            failed += 1
            continue
        seen.add((cell, pin))
        receive = members[(cell, pin)]
        if launch[0] != CORE_CLOCK or capture[0] != receive:
            print(f"{text} is not from {CORE_CLOCK} into {receive} WRONG CLOCK{label(path)}")
            failed += 1
            continue
        placed[pin].append(path)

    for pin in DELAY_PINS:
        failed += bounded(f"delay {pin}", placed[pin], periods, lambda launch, capture: bounds[pin])
    for cell, pin in sorted(set(members) - seen):
        print(f"member delay {CORE_CLOCK} -> {members[(cell, pin)]} {cell}.{pin} has no path in the report MISSING")
        failed += 1
    limits = ", ".join(f"{pin} {bounds[pin]:.3f} ns" for pin in DELAY_PINS)
    print(f"delay {len(seen)} of {len(members)} delay line controls found, bounds {limits}: core cycles of "
          f"{periods[CORE_CLOCK]:.3f} ns less {DELAY_NEED_NS:.2f} ns for the cell and {DELAY_SKEW_NS:.2f} ns skew assumed")
    return failed


def check(report, netlist):
    periods = {clock_name(clock): 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    paths, groups = crossing_paths(report, netlist)
    check_critical_paths(report, groups)

    pins = [path for path in paths if ASYNC in (path[0][0], path[1][0])]
    data, resets, phases, delays = [], [], [], []
    failed = 0
    for path in paths:
        launch, capture, cell, port = path[:4]
        if path in pins:
            continue
        # a reset synchronizer takes its asynchronous input at any time, the usb launch phase's too
        if netlist.is_async_reset(cell, port) and netlist.is_reset_synchronizer(cell):
            resets.append(path)
        elif {launch[0], capture[0]} == {CAPTURE_PHASE, LAUNCH_PHASE}:
            phases.append(path)
        elif netlist.is_delay_control(cell, port):
            delays.append(path)
        elif netlist.is_async_reset(cell, port):
            print(f"path reset {launch[0]} -> {capture[0]} {cell}.{port} {path[5]:.3f} ns "
                  f"enters an asynchronous reset that is not a reset synchronizer UNSYNCHRONIZED")
            failed += 1
        else:
            data.append(path)

    failed += bounded("data", data, periods, lambda launch, capture: min(periods[launch], periods[capture]))
    failed += bounded("reset", resets, periods, lambda launch, capture: RESET_PULSE_NS - periods[capture])
    failed += phase_check(phases, periods, netlist, setup_times(report))
    failed += delay_check(delays, periods)

    pairs = {(path[0][0], path[1][0]) for path in paths if path not in pins}
    untold = sum(not path[6] for path in paths if path not in pins)
    print(f"crossings {len(paths) - len(pins)} paths in {len(pairs)} clock pairs: {len(data)} data, "
          f"{len(resets)} reset synchronizer inputs, {len(phases)} between the usb phases, {len(delays)} delay line "
          f"controls, "
          f"{untold} with launch clocks from the netlist; {len(pins)} to or from pins left to the interface "
          f"budgets; {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="routed delays of clock-domain crossings")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", help="routed netlist (nextpnr --write), routed.json beside the report by default")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    report_path = Path(args.report)
    netlist_path = Path(args.netlist) if args.netlist else report_path.with_name("routed.json")
    try:
        report = load(report_path, ("fmax", "critical_paths", "detailed_net_timings"))
        netlist = Netlist(load(netlist_path, ("modules",)))
        failed = check(report, netlist)
    except (CrossingError, KeyError, TypeError, IndexError) as error:
        print(f"crossings error: {error!r}" if not isinstance(error, CrossingError) else f"crossings error: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
