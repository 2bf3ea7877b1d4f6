#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# per-port copies that synthesis must keep apart: net name with {port}, ports
GROUPS = [
    ("header FIFO unit bit", "u_core.u_header_fifo.g_port[{port}].port_on", 8),
    ("PAUSE high watermark", "u_core.g_port[{port}].port_pause_high", 8),
    ("PAUSE low watermark", "u_core.g_port[{port}].port_pause_low", 8),
    ("PAUSE quanta", "u_core.g_port[{port}].port_pause_quanta", 8),
    ("MAC address", "u_core.g_port[{port}].port_mac_address", 8),
    ("rejoin gate bit", "u_core.g_port[{port}].port_rejoin_open", 8),
    ("receive data valid and its control copy",
     ("u_core.g_port[{port}].u_mac.u_rx.line_dv", "u_core.g_port[{port}].u_mac.u_rx.line_dv_ctl"), 8),
]
FLOPS = re.compile(r"^(TRELLIS_FF|\$_DFF|\$_SDFF|\$_DFFE|\$dff|\$adff)")


class NetlistError(Exception):
    pass


def drivers(module):
    """Flop cell that drives each net bit."""
    driven = {}
    for name, cell in module["cells"].items():
        if not FLOPS.match(cell["type"]):
            continue
        for bit in cell["connections"].get("Q", []):
            driven[bit] = name
    return driven


def check(module, label, pattern, ports):
    nets = module["netnames"]
    driven = drivers(module)
    patterns = pattern if isinstance(pattern, tuple) else (pattern,)
    names = [each.format(port=port) for port in range(ports) for each in patterns]
    missing = [name for name in names if name not in nets]
    if missing:
        raise NetlistError(f"{label}: net {missing[0]} is not in the netlist")
    widths = {len(nets[name]["bits"]) for name in names}
    if len(widths) != 1:
        raise NetlistError(f"{label}: the {len(names)} copies have different widths {sorted(widths)}")
    width = widths.pop()
    flops = set()
    shared = 0
    for index in range(width):
        seen = {}
        for name in names:
            bit = nets[name]["bits"][index]
            if bit not in driven:
                raise NetlistError(f"{label}: {name}[{index}] is not driven by a flop")
            seen.setdefault(driven[bit], []).append(name)
        flops.update(seen)
        shared += sum(len(users) - 1 for users in seen.values())
    return len(names), width, len(flops), shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    options = parser.parse_args()
    if not options.netlist.is_file():
        print(f"kept copies: {options.netlist} is missing")
        return 2
    try:
        design = json.loads(options.netlist.read_text())
        module = design["modules"]["fpga_top"]
    except (json.JSONDecodeError, KeyError) as error:
        print(f"kept copies: {options.netlist} has no fpga_top module ({error})")
        return 2

    failed = 0
    for label, pattern, ports in GROUPS:
        try:
            copies, width, flops, shared = check(module, label, pattern, ports)
        except NetlistError as error:
            print(f"kept copies: {error}")
            return 2
        verdict = "kept" if shared == 0 else "MERGED"
        failed += shared != 0
        print(f"kept copies: {label}, {copies} copies of {width} bits, {flops} flops, "
              f"{shared} bits shared with another copy {verdict}")
    print(f"kept copies: {'every copy kept' if not failed else f'{failed} groups merged'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
