#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLL = "EHXPLLL"
PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

# clock buffers: input port, output port
BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "CLKDIVF": ("CLKI", "CDIVX"),
           "INV": ("A", "Z"), "$_BUF_": ("A", "Y"), "$_NOT_": ("A", "Y")}

# i/o and block ram registers with an asynchronous reset, active high: clock port, reset port
DDR_REGISTERS = {kind: ("SCLK", "RST") for kind in
                 ("IDDRX1F", "ODDRX1F", "IDDRX2F", "ODDRX2F", "IDDR71B", "ODDR71B")}
BLOCK_RAMS = {"DP16KD": (("CLKA", "RSTA"), ("CLKB", "RSTB")), "PDPW16KD": (("CLKW", "RST"), ("CLKR", "RST"))}
GENERIC_ASYNC = re.compile(r"^\$_DFFE?_([NP])([NP])([01])[NP]?_$")

# cells on a pll clock that hold no asynchronous reset
PLAIN_CLOCKED = {"TRELLIS_DPR16X4", "TRELLIS_RAM16X2", "DPR16X4C"}

# cells the reset cone is traced through; a look-up table only through the inputs its mask uses
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB", "INV", "DCCA"}
GATES = {"BUF": lambda a: a, "NOT": lambda a: 1 - a, "AND": lambda a, b: a & b, "NAND": lambda a, b: 1 - (a & b),
         "OR": lambda a, b: a | b, "NOR": lambda a, b: 1 - (a | b), "XOR": lambda a, b: a ^ b,
         "XNOR": lambda a, b: 1 - (a ^ b), "ANDNOT": lambda a, b: a & (1 - b), "ORNOT": lambda a, b: a | (1 - b),
         "MUX": lambda a, b, s: b if s else a}
GATE = re.compile(r"^\$_(" + "|".join(GATES) + r")_$")

# output ports of cells written without port directions (a netlist read back from a separate mapping)
OUTPUTS = {"TRELLIS_FF": ("Q",), "LUT4": ("Z",), "LUT2": ("Z",), "CCU2C": ("S0", "S1", "COUT"),
           "PFUMX": ("Z",), "L6MUX21": ("Z",), "TRELLIS_DPR16X4": tuple(f"DO{i}" for i in range(4)),
           PLL: PLL_CLOCKS + ("LOCK", "INTLOCK", "REFCLK", "CLKINTFB"), "DCCA": ("CLKO",), "INV": ("Z",)}

INDEX = re.compile(r"\[\d+\]")

# net names that synthesis derives from a cell and its port
DERIVED = re.compile(r"^\$|_(LUT4|LUT2|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_")


class NetlistError(Exception):
    pass


def constant(bit):
    return isinstance(bit, str)


def level(bit):
    return {"0": 0, "1": 1}.get(bit) if constant(bit) else None


def is_async_ff(cell):
    lsr = cell["connections"].get("LSR", ["0"])
    return cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC" and not constant(lsr[0])


def lsr_level(cell):
    return 0 if cell["parameters"].get("LSRMUX", "LSR") == "INV" else 1


def lut_table(cell, size):
    init = cell["parameters"].get("INIT", 0)
    if isinstance(init, str):
        if not re.fullmatch(r"[01]+", init):
            raise NetlistError(f"look-up table INIT {init!r} is not a bit string")
        init = int(init, 2)
    return [(init >> entry) & 1 for entry in range(1 << size)]


def lut_uses(cell, index, size=4):
    table = lut_table(cell, size)
    return any(table[entry] != table[entry ^ (1 << index)] for entry in range(1 << size))


def lut_value(cell, values):
    """Output of a look-up table with some inputs unknown (None), or None if they decide it."""
    table = lut_table(cell, len(values))
    seen = {table[entry] for entry in range(len(table))
            if all(value is None or (entry >> index) & 1 == value for index, value in enumerate(values))}
    return seen.pop() if len(seen) == 1 else None


def reset_inputs(cell):
    """(clock bit, [(reset bit, level that resets)]) of each asynchronously reset register in one cell."""
    kind = cell["type"]
    connections = cell["connections"]
    if kind == "TRELLIS_FF":
        return [(connections["CLK"][0], [(connections["LSR"][0], lsr_level(cell))])] if is_async_ff(cell) else []
    match = GENERIC_ASYNC.match(kind)
    if match:
        reset = connections.get("R", ["0"])[0]
        return [] if constant(reset) else [(connections["C"][0], [(reset, int(match.group(2) == "P"))])]
    pairs = []
    if kind in DDR_REGISTERS:
        pairs = [DDR_REGISTERS[kind]]
    elif kind in BLOCK_RAMS and cell["parameters"].get("RESETMODE", "SYNC") == "ASYNC":
        pairs = BLOCK_RAMS[kind]
    found = []
    for clock, reset in pairs:
        bit = connections.get(reset, ["0"])[0]
        if not constant(bit) and clock in connections:
            found.append((connections[clock][0], [(bit, 1)]))
    return found


class Design:
    def __init__(self, module):
        for section in ("ports", "cells", "netnames"):
            if not isinstance(module.get(section), dict):
                raise NetlistError(f"the top module has no {section} section")
        self.cells = module["cells"]
        self.driver = {}
        self.loads = Counter()
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port.get("direction") in ("input", "inout"):
                    self.driver[bit] = ("pin", name, None)
                if port.get("direction") in ("output", "inout"):
                    self.loads[bit] += 1
        for name, cell in self.cells.items():
            if "type" not in cell or not isinstance(cell.get("connections"), dict):
                raise NetlistError(f"cell {name} has no type or connections")
            cell.setdefault("parameters", {})
            if "port_directions" not in cell:
                if cell["type"] not in OUTPUTS:
                    raise NetlistError(f"cell {name} of type {cell['type']} has no port directions")
                cell["port_directions"] = {port: "output" if port in OUTPUTS[cell["type"]] else "input"
                                           for port in cell["connections"]}
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = ("cell", name, port)
                    elif not constant(bit):
                        self.loads[bit] += 1

        self.names = {}
        ranked = sorted(module["netnames"].items(), key=lambda item: (
            item[1].get("hide_name", 0), bool(DERIVED.search(item[0])), len(item[1].get("bits", [])) > 1,
            "hdlname" not in item[1].get("attributes", {}), len(item[0])))
        for name, net in ranked:
            for index, bit in enumerate(net.get("bits", [])):
                if not constant(bit):
                    self.names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.sources = {}
        self.cones = {}
        self.values = defaultdict(dict)

    def net(self, bit):
        return self.names.get(bit, f"net {bit}")

    def cell_of(self, bit):
        kind, name, port = self.driver.get(bit, ("undriven", None, None))
        return (self.cells[name], name, port) if kind == "cell" else (None, name, kind)

    def single_input(self, cell):
        used = [cell["connections"][port][0] for index, port in enumerate("ABCD")
                if not constant(cell["connections"].get(port, ["0"])[0]) and lut_uses(cell, index)]
        return used[0] if len(used) == 1 else None

    def reset_name(self, bit):
        """Name of a reset net, looking through a look-up table that only buffers or inverts it."""
        cell, _, _ = self.cell_of(bit)
        if cell is not None and cell["type"] == "LUT4" and self.single_input(cell) is not None:
            return self.net(self.single_input(cell))
        return self.net(bit)

    def clock_source(self, bit):
        if bit not in self.sources:
            self.sources[bit] = self.trace_clock(bit)
        return self.sources[bit]

    def trace_clock(self, bit):
        """Pin, PLL output or other cell behind a clock, through clock buffers and one-input look-up tables."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            cell, name, port = self.cell_of(bit)
            if cell is None:
                return port, name, None
            if cell["type"] == PLL and port in PLL_CLOCKS:
                return "pll", name, port
            if cell["type"] in BUFFERS:
                bit = cell["connections"][BUFFERS[cell["type"]][0]][0]
                continue
            if cell["type"] == "LUT4" and self.single_input(cell) is not None:
                bit = self.single_input(cell)
                continue
            return "cell", name, cell["type"]
        return "loop", None, None

    def fan_in(self, bit):
        """Bits a reset bit depends on: combinational inputs, and a flop's asynchronous reset only."""
        cell, _, _ = self.cell_of(bit)
        if cell is None:
            return []
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "TRELLIS_FF":
            return connections["LSR"] if is_async_ff(cell) else []
        if GENERIC_ASYNC.match(kind):
            return connections.get("R", [])
        if kind == "LUT4":
            return [connections[port][0] for index, port in enumerate("ABCD")
                    if port in connections and lut_uses(cell, index)]
        if kind in COMBINATIONAL or GATE.match(kind):
            return [bit for port, bits in connections.items()
                    if cell["port_directions"].get(port) == "input" for bit in bits]
        return []

    def cone(self, start):
        """PLL LOCKs and other sources in the asynchronous fan-in of one reset bit."""
        if start in self.cones:
            return self.cones[start]
        locks, sources = set(), set()
        seen, pending = set(), [start]
        while pending:
            bit = pending.pop()
            if constant(bit) or bit in seen:
                continue
            seen.add(bit)
            cell, name, port = self.cell_of(bit)
            if cell is None:
                sources.add(f"pin {name}" if port == "pin" else f"undriven {self.net(bit)}")
            elif cell["type"] == PLL:
                locks.update([name] if port == "LOCK" else [])
                sources.add(f"{name} {port}")
            elif cell["type"] == "TRELLIS_FF" and not is_async_ff(cell):
                sources.add(f"flop {self.net(bit)} without asynchronous reset")
            elif cell["type"] not in COMBINATIONAL and not GATE.match(cell["type"]) and \
                    cell["type"] != "TRELLIS_FF" and not GENERIC_ASYNC.match(cell["type"]):
                sources.add(f"{cell['type']} {name}")
            pending.extend(self.fan_in(bit))
        self.cones[start] = (locks, sources)
        return locks, sources

    def value(self, start, pll):
        """Level of a reset bit while the LOCK of pll is low, None where other inputs decide it."""
        if constant(start):
            return level(start)
        values = self.values[pll]
        active = set()
        pending = [(start, False)]
        while pending:
            bit, ready = pending.pop()
            if bit in values:
                continue
            if not ready:
                active.add(bit)
                pending.append((bit, True))
                pending.extend((each, False) for each in self.fan_in(bit)
                               if not constant(each) and each not in values and each not in active)
                continue
            values[bit] = self.evaluate(bit, pll, values)
            active.discard(bit)
        return values[start]

    def evaluate(self, bit, pll, values):
        def of(each):
            return level(each) if constant(each) else values.get(each)

        cell, name, port = self.cell_of(bit)
        if cell is None:
            return None
        kind = cell["type"]
        connections = cell["connections"]
        if kind == PLL:
            return 0 if name == pll and port == "LOCK" else None
        if kind == "TRELLIS_FF":
            if is_async_ff(cell) and of(connections["LSR"][0]) == lsr_level(cell):
                return int(cell["parameters"].get("REGSET", "RESET") == "SET")
            return None
        match = GENERIC_ASYNC.match(kind)
        if match:
            reset = of(connections.get("R", ["x"])[0])
            return int(match.group(3)) if reset == int(match.group(2) == "P") else None
        if kind in ("LUT4", "LUT2"):
            inputs = "ABCD" if kind == "LUT4" else "AB"
            return lut_value(cell, [of(connections.get(port, ["0"])[0]) for port in inputs])
        if kind == "INV":
            value = of(connections["A"][0])
            return None if value is None else 1 - value
        if kind == "PFUMX":
            select = of(connections["C0"][0])
            choices = {of(connections["ALUT"][0]), of(connections["BLUT"][0])}
            if select is None:
                return choices.pop() if len(choices) == 1 else None
            return of(connections["ALUT" if select else "BLUT"][0])
        match = GATE.match(kind)
        if match:
            ports = [port for port in ("A", "B", "S") if port in connections]
            inputs = [of(connections[port][0]) for port in ports]
            # an unknown input is tried at both levels
            unknowns = [index for index, value in enumerate(inputs) if value is None]
            outcomes = set()
            for entry in range(1 << len(unknowns)):
                trial = list(inputs)
                for position, index in enumerate(unknowns):
                    trial[index] = (entry >> position) & 1
                outcomes.add(GATES[match.group(1)](*trial))
            return outcomes.pop() if len(outcomes) == 1 else None
        return None


def instance_of(design, name, cell):
    if name.startswith("$"):
        bits = cell["connections"].get("Q") or cell["connections"].get("Q0") or []
        name = design.net(bits[0]) if bits and not constant(bits[0]) else name
    parts = name.split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="fpga_top")
    options = parser.parse_args()
    if not options.netlist.is_file():
        print(f"lock resets: {options.netlist} is missing")
        return 2
    try:
        netlist = json.loads(options.netlist.read_text())
        design = Design(netlist["modules"][options.top])
    except (json.JSONDecodeError, KeyError, TypeError, AttributeError, IndexError) as error:
        print(f"lock resets: {options.netlist} could not be read as a netlist with a {options.top} module "
              f"({type(error).__name__} {error})")
        return 2
    except NetlistError as error:
        print(f"lock resets: {options.netlist}: {error}")
        return 2

    plls = sorted(name for name, cell in design.cells.items() if cell["type"] == PLL)
    if not plls:
        print(f"lock resets: no {PLL} in {options.top}, so no reset could be checked")
        return 2

    # every register on a pll clock, by its clock source
    checked = defaultdict(Counter)
    held = defaultdict(Counter)
    failures = defaultdict(list)
    plain = defaultdict(Counter)
    on_pins = Counter()
    untraced = Counter()
    unknown = []
    try:
        for name, cell in design.cells.items():
            kind = cell["type"]
            if kind in COMBINATIONAL or kind in BUFFERS or GATE.match(kind) or kind == PLL:
                continue
            pairs = reset_inputs(cell)
            if not pairs:
                clocks = set()
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input" and bits and not constant(bits[0]):
                        source = design.clock_source(bits[0])
                        if source[0] == "pll":
                            clocks.add(source[1])
                if not clocks:
                    continue
                if kind == "TRELLIS_FF":
                    what = "flops without asynchronous reset"
                elif kind in PLAIN_CLOCKED or kind in BLOCK_RAMS or kind in DDR_REGISTERS:
                    what = f"{kind} without asynchronous reset"
                else:
                    unknown.append(f"{name} ({kind}) on {', '.join(sorted(clocks))}")
                    continue
                for source in clocks:
                    plain[source][what] += 1
                continue

            for clock, resets in pairs:
                source_kind, source, port = design.clock_source(clock)
                if source_kind == "pin":
                    on_pins[source] += 1
                    continue
                if source_kind != "pll":
                    untraced[f"{port} {source}" if source_kind == "cell" else f"{source_kind} {design.net(clock)}"] += 1
                    continue
                checked[source][port] += 1
                locks, reached = set(), set()
                for bit, _ in resets:
                    locks |= design.cone(bit)[0]
                    reached |= design.cone(bit)[1]
                if source in locks and any(design.value(bit, source) == active for bit, active in resets):
                    held[source][port] += 1
                    continue
                if source in locks:
                    reason = "its LOCK is in the reset cone, but a low LOCK does not assert the reset"
                elif locks:
                    reason = f"its reset cone holds the LOCK of {', '.join(sorted(locks))} only"
                else:
                    reason = "no LOCK in its reset cone"
                others = ", ".join(sorted(item for item in reached if not item.endswith(" LOCK")))
                # generate indices are folded, so the copies of one port or engine make one group
                key = (source, port, INDEX.sub("[*]", design.reset_name(resets[0][0])), reason, others)
                failures[key].append(INDEX.sub("[*]", instance_of(design, name, cell)))
    except (NetlistError, KeyError, IndexError, TypeError) as error:
        print(f"lock resets: {options.netlist}: a cell could not be read ({type(error).__name__} {error})")
        return 2

    # per pll
    problems = 0
    for pll in plls:
        cell = design.cells[pll]
        outputs = [f"{port} {design.net(cell['connections'][port][0])}" for port in PLL_CLOCKS
                   if not constant(cell["connections"].get(port, ["x"])[0])]
        lock = cell["connections"].get("LOCK", ["x"])[0]
        lock_net = None if constant(lock) or design.loads[lock] == 0 else design.net(lock)
        total, good = sum(checked[pll].values()), sum(held[pll].values())
        print(f"lock resets: {pll}: outputs {', '.join(outputs) or 'none'}; LOCK {lock_net or 'unconnected'}")
        for port in PLL_CLOCKS:
            if any(text.startswith(port + " ") for text in outputs):
                print(f"lock resets:   {port}: {checked[pll][port]} reset flops checked, {held[pll][port]} held by LOCK")
        if plain[pll]:
            print(f"lock resets:   not checked on its clocks: "
                  f"{', '.join(f'{count} {what}' for what, count in sorted(plain[pll].items()))}")
        if total and lock_net is None:
            print(f"lock resets:   FAIL LOCK is unconnected while the outputs clock {total} reset flops")
            problems += 1
        if total == 0:
            print(f"lock resets:   FAIL no reset flop is clocked by this PLL, so nothing was checked")
            problems += 1
        elif good < total:
            print(f"lock resets:   FAIL {total - good} of {total} reset flops are not held by LOCK")
            problems += 1

    if on_pins:
        print(f"lock resets: on pin clocks, not checked: "
              f"{', '.join(f'{count} reset flops on {pin}' for pin, count in sorted(on_pins.items()))}")

    # a clock that is traced to neither a pin nor a pll may come from a pll through a register or a mux
    for what, count in sorted(untraced.items()):
        print(f"lock resets: FAIL {count} reset flops have a clock from {what}, which is neither a pin nor a PLL")
    problems += len(untraced)

    for line in unknown:
        print(f"lock resets: FAIL {line}, a clocked cell type that this check does not know")
    problems += len(unknown)

    for (pll, port, reset, reason, others), instances in sorted(failures.items()):
        under = Counter(instances).most_common()
        shown = ", ".join(f"{where} {count}" for where, count in under[:6])
        more = f", {len(under) - 6} more" if len(under) > 6 else ""
        reaches = f" (the cone also reaches {others})" if others else ""
        print(f"lock resets: FAIL {len(instances)} flops on {pll} {port} reset by {reset}: {reason}{reaches}; "
              f"under {shown}{more}")

    flops = sum(sum(counts.values()) for counts in checked.values())
    failed = sum(len(instances) for instances in failures.values())
    if problems:
        print(f"lock resets: NOT held, {failed} of {flops} reset flops on PLL clocks fail, {problems} problems")
        return 1
    print(f"lock resets: every reset on a PLL clock is held by its LOCK, {flops} flops on {len(plls)} PLLs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
