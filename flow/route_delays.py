import json
import os

# Run by nextpnr-ecp5 --run, which provides ctx. Each net's routing from the routed netlist is bound to a
# fresh net, so that pip delays include the fanout adder of the routed design, and every sink is walked
# back to its source the way nextpnr adds up a route delay.
nets = json.load(open(os.environ["ROUTE_DELAYS_IN"]))
result = {}

for index, (name, net) in enumerate(sorted(nets.items())):
    probe = ctx.createNet(f"route_probe_{index}")
    parts = net["routing"].split(";")
    entries = [(parts[position], parts[position + 1]) for position in range(0, len(parts) - 2, 3)]
    uphill = {}

    for wire, pip in entries:
        if not pip:
            ctx.bindWire(wire, probe, STRENGTH_WEAK)
    for wire, pip in entries:
        if pip:
            ctx.bindPip(pip, probe, STRENGTH_WEAK)
            uphill[wire] = pip

    source = str(ctx.getBelPinWire(net["driver"][2], net["driver"][1]))
    sinks = []
    for cell, port, bel in net["sinks"]:
        cursor = str(ctx.getBelPinWire(bel, port))
        shortest = longest = 0
        steps = []
        while cursor in uphill:
            pip = uphill[cursor]
            delay = ctx.getPipDelay(pip)
            shortest += delay.minDelay()
            longest += delay.maxDelay()
            steps.append([pip, delay.minDelay(), delay.maxDelay()])
            cursor = str(ctx.getPipSrcWire(pip))
        sinks.append({"cell": cell, "port": port, "min": shortest / 1000.0, "max": longest / 1000.0,
                      "steps": steps, "reached": cursor, "complete": cursor == source})
    result[name] = sinks

with open(os.environ["ROUTE_DELAYS_OUT"], "w") as handle:
    json.dump(result, handle, indent=1)
