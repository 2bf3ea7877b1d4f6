#!/usr/bin/env python3
"""Logic depth between flops in a synthesized ECP5 netlist (the JSON of yosys write_json).

A level is one LUT4, one PFUMX or L6MUX21, or one CCU2C entered at a LUT input; the carry from CIN
to COUT or to a sum output adds no level, because the chain's dedicated carry is fast beside a LUT. Paths start at flop outputs, block RAM and
LUT RAM outputs, I/O cells and top ports, and end at the inputs of flops, block RAMs and LUT RAM write
ports. Each endpoint is labelled with its flop's clock net. The deepest endpoints are printed with
the cells of their deepest path and each cell's RTL source.

    python3 flow/logic_depth.py build/flow/fpga_top.json --clock fast_clk --top 5
    python3 flow/logic_depth.py NETLIST --endpoint sdram_we_n --top 1

Exit status 2 when the netlist cannot be read, when a cell type is not known to the script, or when
no endpoint matches; --max-depth N makes it exit 1 when a printed endpoint is deeper than N.
"""
import argparse
import json
import sys

# inputs and outputs of each combinational cell type, by port name
COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
}
# sequential cells: data inputs that end a path, and the clock port
SEQUENTIAL = {
    "TRELLIS_FF": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "TRELLIS_DPR16X4": ("WCK",),
    "PDPW16KD": ("CLKW", "CLKR"),
    "IDDRX1F": ("SCLK",),
    "ODDRX1F": ("SCLK",),
}
# cells that start and end paths without a clock of their own
BOUNDARY = {"TRELLIS_IO", "DELAYF", "DELAYG", "EHXPLLL", "DCCA", "CLKDIVF", "DCSC", "GSR", "USRMCLK",
            "OSCG", "TRELLIS_COMB", "DTR", "JTAGG", "SGSR", "IB", "OB", "BB", "OBZ"}
# The LUT RAM's read data is combinational in its read address; its write side ends paths.
LUTRAM_READ = (("RAD[0]", "RAD[1]", "RAD[2]", "RAD[3]"), ("DO[0]", "DO[1]", "DO[2]", "DO[3]"))


def port_bits(cell, port):
    return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    tops = [name for name, module in data["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    return data["modules"][tops[0]]


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = name.startswith("$") or net.get("hide_name")
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or (not hidden and names[bit][1])):
                names[bit] = (name, hidden)
    return {bit: name for bit, (name, _) in names.items()}


def analyse(module):
    driver = {}          # bit -> (cell name, [(input bit, level it adds)]) for combinational drivers
    endpoints = []       # (cell name, type, port, bit, clock bit)
    unknown = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            inputs, outputs = COMBINATIONAL[kind]
            in_bits = [(b, 0 if port == "CIN" else 1) for port in inputs for b in port_bits(cell, port)]
            for port in outputs:
                for bit in port_bits(cell, port):
                    driver[bit] = (name, in_bits)
        elif kind in SEQUENTIAL:
            clocks = SEQUENTIAL[kind]
            clock_bits = [b for port in clocks for b in port_bits(cell, port)]
            directions = cell.get("port_directions", {})
            for port in cell["connections"]:
                if port in clocks or directions.get(port) != "input" or (kind == "TRELLIS_DPR16X4" and port == "RAD"):
                    continue
                for bit in port_bits(cell, port):
                    endpoints.append((name, kind, port, bit, clock_bits[0] if clock_bits else None))
            if kind == "TRELLIS_DPR16X4":
                rad = [b for port in ("RAD",) for b in port_bits(cell, port)]
                for bit in port_bits(cell, "DO"):
                    driver[bit] = (name, [(b, 1) for b in rad])
        elif kind in BOUNDARY:
            continue
        else:
            unknown.add(kind)
    return driver, endpoints, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--clock", help="only endpoints whose clock net name contains this text")
    parser.add_argument("--endpoint", help="only endpoints whose cell or input net name contains this text")
    parser.add_argument("--top", type=int, default=5, help="deepest endpoints to print")
    parser.add_argument("--max-depth", type=int, help="exit 1 if a printed endpoint is deeper")
    options = parser.parse_args()
    try:
        module = load(options.netlist)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"logic_depth: cannot read {options.netlist}: {error}")
        return 2
    names = net_names(module)
    driver, endpoints, unknown = analyse(module)
    # the cell behind each path start, for its name and RTL source
    starts = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in COMBINATIONAL:
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in port_bits(cell, port):
                        starts.setdefault(bit, name)
    if unknown:
        print(f"logic_depth: cell types not known to the script: {' '.join(sorted(unknown))}")
        return 2

    depth = {}

    def level(bit):
        # iterative longest path back from a bit to a path start; a bit on the current path that is
        # met again is a combinational loop
        on_path = set()
        stack = [(bit, False)]
        while stack:
            top, expanded = stack.pop()
            if top in depth:
                continue
            if top not in driver:
                depth[top] = (0, None)
                continue
            _, inputs = driver[top]
            if expanded:
                on_path.discard(top)
                best = max(inputs, key=lambda item: depth[item[0]][0] + item[1], default=None)
                depth[top] = ((depth[best[0]][0] + best[1]) if best is not None else 1,
                              best[0] if best is not None else None)
                continue
            if top in on_path:
                raise ValueError(f"combinational loop through {names.get(top, top)}")
            on_path.add(top)
            stack.append((top, True))
            for b, _ in inputs:
                if b not in depth:
                    if b in on_path:
                        raise ValueError(f"combinational loop through {names.get(b, b)}")
                    stack.append((b, False))
        return depth[bit][0]

    rows = []
    for name, kind, port, bit, clock in endpoints:
        clock_name = names.get(clock, str(clock))
        if options.clock and options.clock not in clock_name:
            continue
        if options.endpoint and options.endpoint not in name and options.endpoint not in names.get(bit, ""):
            continue
        try:
            rows.append((level(bit), name, kind, port, bit, clock_name))
        except ValueError as error:
            print(f"logic_depth: {error}")
            return 2
    if not rows:
        print("logic_depth: no endpoint matches")
        return 2
    rows.sort(key=lambda row: -row[0])
    cells = module["cells"]
    worst = 0
    for levels, name, kind, port, bit, clock_name in rows[:options.top]:
        worst = max(worst, levels)
        print(f"{levels} levels to {kind} {name} {port} ({names.get(bit, bit)}), clock {clock_name}")
        chain = []
        current = bit
        while current in driver:
            cell_name, _ = driver[current]
            chain.append((cell_name, current))
            current = depth[current][1]
        start = names.get(current, current)
        if current in starts:
            source = cells[starts[current]].get("attributes", {}).get("src", "")
            source = source.split("|")[0].rsplit("/", 1)[-1]
            print(f"    from {cells[starts[current]]['type']} {starts[current]}  [{source}]")
        else:
            print(f"    from {start}")
        for cell_name, out_bit in reversed(chain):
            source = cells[cell_name].get("attributes", {}).get("src", "")
            source = source.split("|")[0].rsplit("/", 1)[-1]
            print(f"    {cells[cell_name]['type']:6s} {names.get(out_bit, out_bit)}  [{source}]")
    if options.max_depth is not None and worst > options.max_depth:
        print(f"logic_depth: {worst} levels, more than {options.max_depth}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
