import json
import os
import re

# Run by nextpnr-ecp5 --run, which provides ctx. Each net's routing from the routed netlist is bound to a
# fresh net, so that pip delays include the fanout adder of the routed design, and every sink is walked
# back to its source the way nextpnr adds up a route delay.
#
# The database has no pip from a branch driver (R_HPBX, L_HPBX) to the branch wire in each tile (G_HPBX),
# between the copies of a spine tap in different rows (G_VPTX), or from a quadrant's primary clock
# (G_ULPCLK and the like) to its row wires (G_HPRX), and nextpnr binds those wires of a global net without
# one. With "bridge" set, the walk steps from such a wire to the driver of the same network whose pip lies
# nearest, in the same row for a branch, with no delay of its own.
WIRE = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/(?P<kind>[A-Z]_[A-Z]+)(?P<network>\d+)$")
PIP = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/")
DRIVERS = {"G_HPBX": ("R_HPBX", "L_HPBX"), "G_VPTX": ("G_VPTX",),
           "G_HPRX": ("G_ULPCLK", "G_URPCLK", "G_LLPCLK", "G_LRPCLK")}


def network(digits):
    return int(digits[:-2]) if len(digits) == 4 else int(digits)


def bridge(cursor, drivers):
    match = WIRE.match(cursor)
    if not match or match["kind"] not in DRIVERS:
        return None
    x, y = int(match["x"]), int(match["y"])
    candidates = [(abs(column - x), abs(row - y), wire)
                  for kind in DRIVERS[match["kind"]]
                  for column, row, wire in drivers.get((kind, network(match["network"])), [])
                  if wire != cursor and (match["kind"] != "G_HPBX" or row == y)]
    return min(candidates)[2] if candidates else None


nets = json.load(open(os.environ["ROUTE_DELAYS_IN"]))
result = {}

for index, (name, net) in enumerate(sorted(nets.items())):
    probe = ctx.createNet(f"route_probe_{index}")
    parts = net["routing"].split(";")
    entries = [(parts[position], parts[position + 1]) for position in range(0, len(parts) - 2, 3)]
    uphill = {}
    drivers = {}

    for wire, pip in entries:
        if not pip:
            ctx.bindWire(wire, probe, STRENGTH_WEAK)
    for wire, pip in entries:
        if pip:
            ctx.bindPip(pip, probe, STRENGTH_WEAK)
            uphill[wire] = pip
        match = WIRE.match(wire)
        if pip and match:
            place = PIP.match(pip)
            drivers.setdefault((match["kind"], network(match["network"])), []).append(
                (int(place["x"]), int(place["y"]), wire))

    source = str(ctx.getBelPinWire(net["driver"][2], net["driver"][1]))
    sinks = []
    for cell, port, bel in net["sinks"]:
        cursor = str(ctx.getBelPinWire(bel, port))
        shortest = longest = 0
        steps = []
        bridges = []
        while True:
            if cursor in uphill:
                pip = uphill[cursor]
                delay = ctx.getPipDelay(pip)
                shortest += delay.minDelay()
                longest += delay.maxDelay()
                steps.append([pip, delay.minDelay(), delay.maxDelay()])
                cursor = str(ctx.getPipSrcWire(pip))
                continue
            driver = bridge(cursor, drivers) if net.get("bridge") and len(bridges) < 8 else None
            if driver is None:
                break
            bridges.append([cursor, driver])
            cursor = driver
        sinks.append({"cell": cell, "port": port, "min": shortest / 1000.0, "max": longest / 1000.0,
                      "steps": steps, "bridges": bridges, "reached": cursor, "complete": cursor == source})
    result[name] = sinks

with open(os.environ["ROUTE_DELAYS_OUT"], "w") as handle:
    json.dump(result, handle, indent=1)
