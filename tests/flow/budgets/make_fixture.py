import json
import os
import re
import sys
from pathlib import Path

# Run by nextpnr-ecp5 --run from the repository root, with FIXTURE_RUN naming a routed run folder,
# FIXTURE_LABEL the run as its record names it and FIXTURE_OUT the folder to write.
# Writes routed.json and report.json: the cells that flow/budgets.py reads, their nets, and of each
# routed net only the wires on the way to a kept sink, with every driver of a global network.
# The excerpt is made from the routed run at test time and never committed.
HERE = Path(os.environ["FIXTURE_OUT"])
HERE.mkdir(parents=True, exist_ok=True)
sys.path.insert(0, "flow")
import budgets

run = Path(os.environ["FIXTURE_RUN"])
design = json.loads((run / "routed.json").read_text())
report = json.loads((run / "report.json").read_text())
module = next(module for module in design["modules"].values() if module.get("cells"))
netlist = budgets.Netlist(design)
cells = module["cells"]

# cells the budgets read, and the ports and parameters read of each
PORTS = {
    "TRELLIS_IO": {"B", "O", "I", "T", "IOLDO", "IOLTO"},
    "IOLOGIC": {"CLK", "PADDI", "INDD", "DI", "IOLDO", "IOLTO", "TXDATA0", "TXDATA1"},
    "DCCA": {"CLKI", "CLKO"},
    "EHXPLLL": {"CLKI", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
    "TRELLIS_FF": {"CLK", "M", "Q"},
    "TRELLIS_COMB": {"F"},
}
PORTS["SIOLOGIC"] = PORTS["IOLOGIC"]
MDIO = {"mdc_left", "mdc_right", "mdio_left", "mdio_right"}

pins = set(budgets.PINS)
for port in range(budgets.PORTS):
    pins |= {f"rgmii_rxc_{port}", f"rgmii_txc_{port}", f"rgmii_rx_ctl_{port}", f"rgmii_tx_ctl_{port}"}
    pins |= {f"rgmii_rxd_{port}[{bit}]" for bit in range(4)} | {f"rgmii_txd_{port}[{bit}]" for bit in range(4)}
found = budgets.pads(netlist)
kept, unclocked = set(), set()
for pin in sorted(pins | MDIO):
    pad = found[pin]
    kept.add(pad)
    near = set()
    for port in ("IOLDO", "IOLTO", "I", "T"):
        bit = netlist.bit(pad, port)
        if bit is not None and bit in netlist.driver:
            near.add(netlist.driver[bit][0])
    near |= {cell for cell, _ in netlist.sinks.get(netlist.bit(pad, "O"), [])}
    kept |= near
    if pin in MDIO:
        unclocked |= near
for _ in range(3):
    for cell in sorted(kept - unclocked):
        for port in ("CLK", "CLKI"):
            bit = netlist.bit(cell, port)
            if bit is not None and bit in netlist.driver:
                kept.add(netlist.driver[bit][0])

trimmed = {}
for name in sorted(kept):
    cell = dict(cells[name])
    ports = PORTS[cell["type"]] - ({"CLK"} if name in unclocked else set())
    cell["connections"] = {port: bits for port, bits in cell["connections"].items() if port in ports and bits}
    cell["port_directions"] = {port: cell["port_directions"][port] for port in cell["connections"]}
    cell["attributes"] = {key: value for key, value in cell["attributes"].items() if key in ("NEXTPNR_BEL", "IO_TYPE")}
    if cell["type"] != "EHXPLLL":
        cell["parameters"] = {key: value for key, value in cell["parameters"].items()
                              if key in ("MODE", "DELAY.DEL_VALUE")}
    trimmed[name] = cell
module["cells"] = trimmed
drivers = {bit for cell in trimmed.values() for port, bits in cell["connections"].items()
           if cell["port_directions"][port] == "output" for bit in bits}

# nets, with the routing of each net driven by a kept cell cut to the wires towards kept sinks
bits = {bit for cell in trimmed.values() for values in cell["connections"].values() for bit in values
        if isinstance(bit, int)}
sinks = {}
for name, cell in trimmed.items():
    for port, values in cell["connections"].items():
        if cell["port_directions"][port] == "input":
            for bit in values:
                sinks.setdefault(bit, []).append((name, port))
GLOBAL = re.compile(r"/(R_HPBX|L_HPBX|G_VPTX|G_[UL][LR]PCLK)\d+$")
netnames = {}
for name, net in module["netnames"].items():
    own = [bit for bit in net["bits"] if isinstance(bit, int) and bit in bits]
    if not own:
        continue
    net = dict(net, attributes=dict(net.get("attributes", {})))
    net["attributes"] = {key: value for key, value in net["attributes"].items() if key == "ROUTING"}
    routing = net["attributes"].get("ROUTING")
    if routing and not set(own) & drivers:
        del net["attributes"]["ROUTING"]
    elif routing:
        parts = routing.split(";")
        entries = [(parts[index], parts[index + 1], parts[index + 2]) for index in range(0, len(parts) - 2, 3)]
        uphill = {wire: pip for wire, pip, _ in entries if pip}
        starts = [wire for wire, pip, _ in entries if GLOBAL.search(wire) and pip]
        for bit in own:
            for cell, port in sinks.get(bit, []):
                starts.append(str(ctx.getBelPinWire(trimmed[cell]["attributes"]["NEXTPNR_BEL"], port)))
        wanted = set()
        for cursor in starts:
            while cursor not in wanted:
                wanted.add(cursor)
                if cursor not in uphill:
                    break
                cursor = str(ctx.getPipSrcWire(uphill[cursor]))
        net["attributes"]["ROUTING"] = ";".join(f"{wire};{pip};{strength}" for wire, pip, strength in entries
                                                if wire in wanted)
    netnames[name] = net
module["netnames"] = netnames

# report entries between kept cells
timings = []
for net in report["detailed_net_timings"]:
    endpoints = [endpoint for endpoint in net["endpoints"] if endpoint["cell"] in kept]
    if net["driver"] in kept and endpoints:
        timings.append(dict(net, endpoints=endpoints))
report["detailed_net_timings"] = timings
report["critical_paths"] = [path for path in report["critical_paths"]
                            if any(step["type"] == "setup" and step["to"]["port"] == "M" for step in path["path"])][:1]
report.pop("utilization", None)

origin = f"excerpt of {os.environ['FIXTURE_LABEL']} made by tests/flow/budgets/make_fixture.py"
design["creator"] = origin
report["creator"] = origin
(HERE / "routed.json").write_text(json.dumps(design, separators=(",", ":")))
(HERE / "report.json").write_text(json.dumps(report, separators=(",", ":")))
print(f"fixture {len(kept)} cells, {len(netnames)} nets, {len(timings)} timed nets")
