#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from floorplan_cases import FLOORPLAN_CASES

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLOW = ROOT / "flow"


# crossings fixture edits
def report_of(folder):
    return json.loads((folder / "report.json").read_text())


def netlist_of(folder):
    return json.loads((folder / "routed.json").read_text())


def save(folder, name, data):
    (folder / name).write_text(json.dumps(data, indent=1))


def set_arrival(folder, cell, port, low, high, critical=True):
    report = report_of(folder)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["cell"] == cell and endpoint["port"] == port:
                endpoint["delay"] = [low, high]
    if critical:
        for path in report["critical_paths"]:
            if path["path"][-1]["to"] == {"cell": cell, "port": port}:
                fixed = sum(step["delay"] for step in path["path"] if step["type"] in ("clk-to-q", "logic"))
                routing = [step for step in path["path"] if step["type"] == "routing"]
                routing[-1]["delay"] = high - fixed - sum(step["delay"] for step in routing[:-1])
    save(folder, "report.json", report)


def drop_endpoint(folder, cell):
    report = report_of(folder)
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                      if all(endpoint["cell"] != cell for endpoint in net["endpoints"])]
    report["critical_paths"] = [path for path in report["critical_paths"] if path["path"][-1]["to"]["cell"] != cell]
    save(folder, "report.json", report)


def close_phases(folder):
    # launch phase an eighth of a vco step after capture, with a short path back into capture
    netlist = netlist_of(folder)
    parameters = netlist["modules"]["top"]["cells"]["u_pll_c"]["parameters"]
    parameters["CLKOS2_CPHASE"] = parameters["CLKOS_CPHASE"]
    parameters["CLKOS2_FPHASE"] = "00000000000000000000000000000001"
    save(folder, "routed.json", netlist)
    drop_endpoint(folder, "strobe_pad_q")
    set_arrival(folder, "bridge_seen_q", "DI", 0.1, 1.0)


# receive delay lines, written into the crossings fixture at test time: five cells a port, each with
# its three control pins driven from the port's controller flops on the core clock
DELAY_PINS = ("LOADN", "MOVE", "DIRECTION")


def delay_cells(port):
    return [f"rgmii_rxd_{port}[{bit}]$tr_io$IOL" for bit in range(4)] + [f"rgmii_rx_ctl_{port}$tr_io$IOL"]


def add_delay_lines(folder):
    report = report_of(folder)
    design = netlist_of(folder)
    module = design["modules"]["top"]
    core = module["netnames"]["$glbnet$core_clk"]["bits"][0]
    bit = 100
    for port in range(8):
        clock = f"$glbnet$rgmii_rxc_{port}"
        if clock not in module["netnames"]:
            module["netnames"][clock] = {"bits": [bit]}
            report["fmax"][clock] = {"achieved": 170.0 + port, "constraint": 125.0625}
            bit += 1
        receive = module["netnames"][clock]["bits"][0]
        for cell in delay_cells(port):
            module["cells"][cell] = {"type": "IOLOGIC", "parameters": {"DELAY.DEL_VALUE": f"{64:032b}"},
                                     "attributes": {"src": "../rtl/fpga/fpga_top.sv:290.7"},
                                     "connections": {"CLK": [receive]}}
        worst = None
        for index, pin in enumerate(DELAY_PINS):
            driver = f"g_port[{port}].u_rx_delay.{pin.lower()}_q"
            net = f"g_port[{port}].u_rx_delay.{pin.lower()}"
            module["cells"][driver] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "LSR_OVER_CE"},
                                       "attributes": {"src": "../rtl/fpga/rx_delay_ctrl.sv:60.3"},
                                       "connections": {"CLK": [core], "Q": [bit]}}
            module["netnames"][net] = {"bits": [bit]}
            bit += 1
            endpoints = []
            for position, cell in enumerate(delay_cells(port)):
                high = round(0.9 + 0.15 * position + 0.05 * index + 0.1 * (port % 4), 3)
                endpoints.append({"cell": cell, "port": pin, "event": f"posedge {clock}", "delay": [high - 0.08, high]})
                if worst is None or high > worst[0]:
                    worst = (high, driver, cell, pin)
            report["detailed_net_timings"].append({"net": net, "driver": driver, "port": "Q",
                                                   "event": "posedge $glbnet$core_clk",
                                                   "endpoints": endpoints})
        # port 0 shares its clock pair with a longer reset path, which stays the pair's critical path
        if port == 0:
            continue
        high, driver, cell, pin = worst
        report["critical_paths"].append({"from": "posedge $glbnet$core_clk", "to": f"posedge {clock}", "path": [
            {"type": "clk-to-q", "delay": 0.46, "from": {"cell": driver, "port": "Q"}, "to": {"cell": driver, "port": "Q"}},
            {"type": "routing", "delay": round(high - 0.46, 3), "from": {"cell": driver, "port": "Q"},
             "to": {"cell": cell, "port": pin}},
            {"type": "setup", "delay": 0.1, "from": {"cell": cell, "port": pin}, "to": {"cell": cell, "port": pin}}]})
    save(folder, "report.json", report)
    save(folder, "routed.json", design)


def drop_delay_endpoint(folder, cell, pin):
    report = report_of(folder)
    for net in report["detailed_net_timings"]:
        net["endpoints"] = [endpoint for endpoint in net["endpoints"]
                            if (endpoint["cell"], endpoint["port"]) != (cell, pin)]
    save(folder, "report.json", report)


def delay_from_fast_clock(folder):
    report = report_of(folder)
    for net in report["detailed_net_timings"]:
        if net["net"] == "g_port[2].u_rx_delay.move":
            net["event"] = "posedge $glbnet$fast_clk"
    save(folder, "report.json", report)


def delay_on_other_receive_clock(folder):
    report = report_of(folder)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["cell"] == "rgmii_rxd_1[3]$tr_io$IOL" and endpoint["port"] == "LOADN":
                endpoint["event"] = "posedge $glbnet$rgmii_rxc_0"
    save(folder, "report.json", report)


def delay_event_unparsed(folder):
    report = report_of(folder)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["cell"] == "rgmii_rxd_4[0]$tr_io$IOL" and endpoint["port"] == "DIRECTION":
                endpoint["event"] = "rising rgmii_rxc_4"
    save(folder, "report.json", report)


def delay_on_transmit_pin(folder):
    report = report_of(folder)
    design = netlist_of(folder)
    module = design["modules"]["top"]
    module["cells"]["rgmii_txd_7[1]$tr_io$IOL"] = {"type": "IOLOGIC", "parameters": {},
                                                    "connections": {"CLK": module["netnames"]["$glbnet$tx_clk"]["bits"]}}
    for net in report["detailed_net_timings"]:
        if net["net"] == "g_port[7].u_rx_delay.move":
            net["endpoints"].append({"cell": "rgmii_txd_7[1]$tr_io$IOL", "port": "MOVE",
                                     "event": "posedge $glbnet$tx_clk", "delay": [1.9, 2.0]})
    save(folder, "report.json", report)
    save(folder, "routed.json", design)


def not_a_synchronizer(folder):
    netlist = netlist_of(folder)
    netlist["modules"]["top"]["cells"]["tx_sync_stage_q"]["attributes"]["src"] = "../rtl/core/mac_tx.sv:40.3"
    save(folder, "routed.json", netlist)


def launch_reset_synchronizer(folder, source="../rtl/cells/ecp5/cell_reset_sync.sv:14.3"):
    # a synchronizer on the usb launch phase, its asynchronous input from a usb_clk flop 4.8 ns away
    netlist = netlist_of(folder)
    netlist["modules"]["top"]["cells"]["launch_sync_stage_q"] = {
        "type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"}, "attributes": {"src": source},
        "port_directions": {"CLK": "input", "LSR": "input", "Q": "output"},
        "connections": {"CLK": [5], "LSR": [12], "Q": [22]}}
    save(folder, "routed.json", netlist)
    report = report_of(folder)
    report["fmax"]["$glbnet$usb_clk_launch"] = {"achieved": 300.0, "constraint": 60}
    for net in report["detailed_net_timings"]:
        if net["net"] == "bridge_state":
            net["endpoints"].append({"cell": "launch_sync_stage_q", "port": "LSR",
                                     "event": "posedge $glbnet$usb_clk_launch", "delay": [4.5, 4.8]})
    # the pair's critical path becomes this one, so that the pair's worst delay is 4.8 ns
    for path in report["critical_paths"]:
        if path["from"] == "posedge $glbnet$usb_clk" and path["to"] == "posedge $glbnet$usb_clk_launch":
            path["path"][1]["delay"] = 4.34
            path["path"][1]["to"] = {"cell": "launch_sync_stage_q", "port": "LSR"}
            path["path"][2] = {"type": "setup", "delay": 0.356, "from": {"cell": "launch_sync_stage_q", "port": "LSR"},
                               "to": {"cell": "launch_sync_stage_q", "port": "LSR"}}
    save(folder, "report.json", report)


def launch_block_line():
    lines = (ROOT / "rtl/core/host_bridge.sv").read_text().splitlines()
    return [number for number, line in enumerate(lines, 1)
            if line.strip() == "always_ff @(posedge usb_clk_launch or negedge usb_rst_n)"][0]


def launch_flop_release(folder, line=None):
    # a launch flop of the host bridge's launch block, its reset released 4.8 ns after a usb_clk edge
    launch_reset_synchronizer(folder, f"../rtl/core/host_bridge.sv:{line or launch_block_line()}.3|"
                              "/usr/local/share/yosys/lattice/cells_map_trellis.v:64.155-64.206")


def launch_source_moved(folder):
    launch_flop_release(folder)
    moved = folder / "host_bridge.sv"
    moved.write_text((ROOT / "rtl/core/host_bridge.sv").read_text().replace(
        "always_ff @(posedge usb_clk_launch or negedge usb_rst_n)", "always_ff @(posedge usb_clk_launch)"))
    return {"CROSSINGS_LAUNCH_SOURCE": str(moved)}


def drop_section(folder):
    report = report_of(folder)
    del report["detailed_net_timings"]
    save(folder, "report.json", report)


def disagree(folder):
    report = report_of(folder)
    report["critical_paths"][0]["path"][1]["delay"] += 1.0
    save(folder, "report.json", report)


# area and seeds fixture edits
def area_stats(folder):
    for module in ("mac_port", "front_lane"):
        target = folder / "build" / module
        target.mkdir(parents=True)
        shutil.copy(folder / f"{module}_utilization.txt", target)


def area_missing(folder):
    area_stats(folder)
    (folder / "build" / "front_lane" / "front_lane_utilization.txt").unlink()


def area_unparsed(folder):
    area_stats(folder)
    path = folder / "build" / "mac_port" / "mac_port_utilization.txt"
    path.write_text(path.read_text().replace("     1210   LUT4", "     1210   LUT4 (with 4 from the gate pass)"))


# kept copies netlist, written at test time: eight ports with their own flops for every copy
KEPT_NETS = [("u_core.u_header_fifo.g_port[{port}].port_on", 1), ("u_core.g_port[{port}].port_pause_high", 13),
             ("u_core.g_port[{port}].port_pause_low", 13), ("u_core.g_port[{port}].port_pause_quanta", 16),
             ("u_core.g_port[{port}].port_mac_address", 48), ("u_core.g_port[{port}].port_rejoin_open", 1),
             ("u_core.g_port[{port}].u_mac.u_rx.line_dv", 1), ("u_core.g_port[{port}].u_mac.u_rx.line_dv_ctl", 1)]


def make_kept_netlist(folder):
    folder.mkdir(parents=True, exist_ok=True)
    netnames, cells, bit = {}, {}, 2
    for pattern, width in KEPT_NETS:
        for port in range(8):
            name = pattern.format(port=port)
            bits = list(range(bit, bit + width))
            bit += width
            netnames[name] = {"bits": bits}
            for index, net_bit in enumerate(bits):
                cells[f"{name}_TRELLIS_FF_Q_{index}"] = {"type": "TRELLIS_FF", "connections": {"Q": [net_bit]}}
    save(folder, "netlist.json", {"modules": {"fpga_top": {"netnames": netnames, "cells": cells}}})


def merge_port_on(folder):
    design = json.loads((folder / "netlist.json").read_text())
    module = design["modules"]["fpga_top"]
    kept = module["netnames"]["u_core.u_header_fifo.g_port[7].port_on"]["bits"]
    for port in range(7):
        name = f"u_core.u_header_fifo.g_port[{port}].port_on"
        del module["cells"][f"{name}_TRELLIS_FF_Q_0"]
        module["netnames"][name]["bits"] = kept
    save(folder, "netlist.json", design)


def merge_data_valid(folder):
    design = json.loads((folder / "netlist.json").read_text())
    module = design["modules"]["fpga_top"]
    name = "u_core.g_port[5].u_mac.u_rx.line_dv"
    del module["cells"][f"{name}_ctl_TRELLIS_FF_Q_0"]
    module["netnames"][f"{name}_ctl"]["bits"] = module["netnames"][name]["bits"]
    save(folder, "netlist.json", design)


def port_on_from_logic(folder):
    design = json.loads((folder / "netlist.json").read_text())
    module = design["modules"]["fpga_top"]
    module["cells"]["u_core.u_header_fifo.g_port[3].port_on_TRELLIS_FF_Q_0"]["type"] = "LUT4"
    save(folder, "netlist.json", design)


# lock resets netlist, written at test time: three plls, each output's resets released by a synchronizer
# that the board reset and the pll's LOCK clear, and one reset flop on a pin clock
LUT_PORTS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
FF_PORTS = {"CLK": "input", "LSR": "input", "CE": "input", "DI": "input", "Q": "output"}
PLL_PORTS = {"CLKI": "input", "CLKFB": "input", "RST": "input", "CLKOP": "output", "CLKOS": "output",
             "CLKOS2": "output", "LOCK": "output"}

# ~(A & B), so a low board reset or a low LOCK asserts the active-high LSR
NOT_BOTH = format(0x7777, "016b")


class LockNetlist:
    def __init__(self):
        self.cells, self.netnames, self.bits = {}, {}, {}
        self.ports = {name: {"direction": "input", "bits": [self.bit(name)]}
                      for name in ("ref_clk", "board_rst_n", "usb_clkout")}

    def bit(self, net):
        if net in ("0", "1"):
            return net
        if net not in self.bits:
            self.bits[net] = len(self.bits) + 2
            self.netnames[net] = {"hide_name": 0, "bits": [self.bits[net]]}
        return self.bits[net]

    def cell(self, name, kind, ports, connections, **parameters):
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": {port: ports.get(port, "input") for port in connections},
                            "connections": {port: [self.bit(net)] for port, net in connections.items()}}

    def pll(self, name, clock_in, outputs, lock):
        self.cell(name, "EHXPLLL", PLL_PORTS, {"CLKI": clock_in, "CLKFB": "0", "RST": "0", **outputs, "LOCK": lock})

    def flop(self, name, clock, reset, data="1", inverted=False):
        self.cell(name, "TRELLIS_FF", FF_PORTS, {"CLK": clock, "LSR": reset, "CE": "1", "DI": data, "Q": name},
                  SRMODE="ASYNC", LSRMUX="INV" if inverted else "LSR", REGSET="RESET", GSR="DISABLED")

    def domain(self, prefix, clock, lock, flops):
        self.cell(f"{prefix}_clear", "LUT4", LUT_PORTS,
                  {"A": "board_rst_n", "B": lock, "C": "0", "D": "0", "Z": f"{prefix}_clear"}, INIT=NOT_BOTH)
        self.flop(f"{prefix}.u_sync.stage[0]", clock, f"{prefix}_clear")
        self.flop(f"{prefix}.u_sync.stage[1]", clock, f"{prefix}_clear", f"{prefix}.u_sync.stage[0]")
        for index in range(flops):
            self.flop(f"{prefix}.u_unit.state[{index}]", clock, f"{prefix}.u_sync.stage[1]", inverted=True)

    def save(self, folder):
        module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": self.ports,
                  "cells": self.cells, "netnames": self.netnames}
        save(folder, "netlist.json", {"modules": {"fpga_top": module}})


def make_lock_netlist(folder):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = LockNetlist()
    netlist.pll("u_pll_a", "ref_clk", {"CLKOP": "tx_clk"}, "pll_a_lock")
    netlist.pll("u_core.u_core_divider.u_pll", "tx_clk", {"CLKOP": "core_clk_pll"}, "core_clk_locked")
    netlist.cell("core_clk_buffer", "DCCA", {"CLKO": "output"}, {"CLKI": "core_clk_pll", "CE": "1", "CLKO": "core_clk"})
    netlist.pll("u_pll_c", "usb_clkout", {"CLKOS": "usb_clk", "CLKOS2": "usb_clk_launch"}, "usb_clk_locked")
    netlist.domain("u_tx", "tx_clk", "pll_a_lock", 2)
    netlist.domain("u_core", "core_clk", "core_clk_locked", 3)
    netlist.domain("u_usb", "usb_clk", "usb_clk_locked", 2)
    netlist.flop("u_usb.u_pad.strobe", "usb_clk_launch", "u_usb.u_sync.stage[1]", inverted=True)
    netlist.flop("u_pin.seen", "usb_clkout", "u_usb_clear")
    netlist.save(folder)
    return netlist


def edit_lock_netlist(folder, change):
    design = json.loads((folder / "netlist.json").read_text())
    change(design["modules"]["fpga_top"])
    save(folder, "netlist.json", design)


def lock_ignored(module):
    module["cells"]["u_usb_clear"]["connections"]["B"] = ["1"]


def lock_unconnected(module):
    del module["cells"]["u_core.u_core_divider.u_pll"]["connections"]["LOCK"]
    del module["cells"]["u_core.u_core_divider.u_pll"]["port_directions"]["LOCK"]


def lock_to_data(module):
    cells = module["cells"]
    cells["u_core_clear"]["connections"]["B"] = ["1"]
    cells["u_core.u_sync.stage[0]"]["connections"]["DI"] = module["netnames"]["core_clk_locked"]["bits"]


def lock_inverted(module):
    # ~(A & ~B): a high LOCK asserts the reset and a low one leaves it to the board reset
    module["cells"]["u_tx_clear"]["parameters"]["INIT"] = format(0xFFFF & ~0x2222, "016b")


def no_resets_on_pll(module):
    for name in [name for name in module["cells"] if name.startswith("u_usb.")]:
        module["cells"][name]["connections"]["LSR"] = ["0"]


def unknown_register(module):
    module["cells"]["u_core.u_unit.state[0]"]["type"] = "FD1P3DX"


def lock_cells_dropped(module):
    del module["cells"]


def no_pll(module):
    for name in [name for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"]:
        del module["cells"][name]


# budgets fixture edits, on an excerpt of a routed run that budgets/make_fixture.py makes at test time
def module_of(design):
    return next(module for module in design["modules"].values() if module.get("cells"))


def set_taps(folder, taps):
    design = netlist_of(folder)
    for cell in module_of(design)["cells"].values():
        if "DELAY.DEL_VALUE" in cell["parameters"] and cell["connections"].get("PADDI"):
            cell["parameters"]["DELAY.DEL_VALUE"] = f"{taps:032b}"
    save(folder, "routed.json", design)


def committed_taps(folder):
    match = re.search(r"localparam int RX_DELAY_TAPS = (\d+);", (ROOT / "rtl" / "fpga" / "fpga_top.sv").read_text())
    if not match:
        raise RuntimeError("fpga_top.sv has no RX_DELAY_TAPS")
    set_taps(folder, int(match[1]))


def invert_txc(folder):
    committed_taps(folder)
    design = netlist_of(folder)
    connections = module_of(design)["cells"]["rgmii_txc_3$tr_io$IOL"]["connections"]
    connections["TXDATA0"], connections["TXDATA1"] = connections["TXDATA1"], connections["TXDATA0"]
    save(folder, "routed.json", design)


def txd_on_receive_clock(folder):
    committed_taps(folder)
    design = netlist_of(folder)
    cells = module_of(design)["cells"]
    cells["rgmii_txd_5[2]$tr_io$IOL"]["connections"]["CLK"] = cells["rgmii_rxd_5[0]$tr_io$IOL"]["connections"]["CLK"]
    save(folder, "routed.json", design)


def fast_core_clock(folder):
    committed_taps(folder)
    report = report_of(folder)
    report["fmax"]["$glbnet$core_clk"]["constraint"] = 70.0
    save(folder, "report.json", report)


def receive_route_disagrees(folder):
    committed_taps(folder)
    report = report_of(folder)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["cell"] == "rgmii_rxd_2[1]$tr_io$IOL" and endpoint["port"] == "DI":
                endpoint["delay"] = [0.9, 0.9]
    save(folder, "report.json", report)


def no_mdc_arrival(folder):
    committed_taps(folder)
    report = report_of(folder)
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                      if all(endpoint["cell"] != "mdc_left$tr_io" for endpoint in net["endpoints"])]
    save(folder, "report.json", report)


# the head of an LFE5U-85F bitstream as ecppack writes it: comment, preamble, VERIFY_ID with the IDCODE
BITSTREAM_HEAD = bytes.fromhex("ff00ffffffbdb3ffffffff3b000000e20000004111304322")


def seed_folders(folder, seeds=("1", "2", "3", "4")):
    for seed in seeds:
        target = folder / f"seed_{seed}"
        target.mkdir()
        shutil.copy(folder / "report.txt", target)
        shutil.copy(folder / "crossings.txt", target)
        shutil.copy(folder / "budgets.txt", target)
        (target / "fpga_top.bit").write_bytes(BITSTREAM_HEAD + bytes(1024))
    (folder / "seed_1" / "placed.png").write_bytes(b"\x89PNG\r\n\x1a\n")


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"{path.name} has no '{old}' to change")
    path.write_text(text.replace(old, new))


def seed_hold(folder):
    seed_folders(folder)
    edit(folder / "seed_1" / "report.txt", "hold no violation reported, nextpnr gives no hold slack for passing paths",
         "hold 2 violation(s), worst slack -0.12 ns on $glbnet$tx_clk at u_tx.q.DI FAIL")


def seed_crossing(folder):
    seed_folders(folder)
    edit(folder / "seed_1" / "crossings.txt", "; 0 failed", "; 1 failed")


def seed_clock(folder):
    seed_folders(folder)
    for seed in ("2", "3", "4"):
        edit(folder / f"seed_{seed}" / "report.txt", "50.41 MHz target    50.00 MHz PASS",
             "49.87 MHz target    50.00 MHz FAIL")


def seed_missing(folder):
    seed_folders(folder, ("1", "2", "4"))


def seed_clock_one(folder):
    seed_folders(folder)
    edit(folder / "seed_3" / "report.txt", "50.41 MHz target    50.00 MHz PASS", "49.87 MHz target    50.00 MHz FAIL")


def seed_crossing_other(folder):
    seed_folders(folder)
    edit(folder / "seed_3" / "crossings.txt", "; 0 failed", "; 1 failed")


def seed_budget_failed(folder):
    seed_folders(folder)
    edit(folder / "seed_2" / "budgets.txt", "result rgmii_rx met", "result rgmii_rx 8 FAILED")
    edit(folder / "seed_2" / "budgets.txt", ": 0 failed", ": 8 failed")


def seed_budgets_missing(folder):
    seed_folders(folder)
    (folder / "seed_3" / "budgets.txt").unlink()


def seed_pack_failed(folder):
    seed_folders(folder)
    (folder / "seed_4" / "fpga_top.bit").unlink()


def seed_not_a_bitstream(folder):
    seed_folders(folder)
    (folder / "seed_2" / "fpga_top.bit").write_bytes(b"Failed to process input config\n")


CROSSINGS = ["python3", str(FLOW / "crossings.py"), "{dir}/report.json"]
AREA = ["python3", str(FLOW / "area.py"), "--no-synth", "--build", "{dir}/build",
        "--design", "{dir}/design_utilization.txt", "--file-list", "{dir}/files.f"]
SEEDS = ["python3", str(FLOW / "seeds.py"), "{dir}", "1", "2", "3", "4"]
SEEDS_TARGET = ["make", "--no-print-directory", "seeds", "BUILD={dir}"]
BUDGETS = ["python3", str(FLOW / "budgets.py"), "{dir}"]
KEPT = ["python3", str(FLOW / "kept_copies.py"), "{dir}/netlist.json"]
LOCK = ["python3", str(FLOW / "lock_resets.py"), "{dir}/netlist.json"]

# name, fixture, change, command, exit code, text the output must hold
CASES = [
    ("crossings good", "crossings", None, CROSSINGS, 0,
     "pair reset fast_clk -> tx_clk 1 paths, worst 13.275 ns to tx_sync_stage_q.LSR, bound 152.000 ns within"),
    ("crossings two launch clocks", "crossings", None, CROSSINGS, 0,
     "path reset core_clk -> rgmii_rxc_0 rx_sync_stage_q.LSR 8.500 ns bound 152.004 ns within"),
    ("crossings gray over", "crossings", lambda folder: set_arrival(folder, "stamp_sync_q", "M", 1.2, 8.5),
     CROSSINGS, 1, "path data tx_clk -> rgmii_rxc_0 stamp_sync_q.M 8.500 ns bound 7.996 ns OVER"),
    ("crossings reset over", "crossings", lambda folder: set_arrival(folder, "tx_sync_stage_q", "LSR", 100.0, 155.0),
     CROSSINGS, 1, "path reset fast_clk -> tx_clk tx_sync_stage_q.LSR 155.000 ns bound 152.000 ns OVER"),
    ("crossings unsynchronized reset", "crossings", not_a_synchronizer, CROSSINGS, 1,
     "tx_sync_stage_q.LSR 13.275 ns enters an asynchronous reset that is not a reset synchronizer UNSYNCHRONIZED"),
    ("crossings phase setup", "crossings", lambda folder: set_arrival(folder, "strobe_pad_q", "DI", 0.9, 4.8),
     CROSSINGS, 1, "path phase usb_clk -> usb_clk_launch strobe_pad_q.DI s 5.000 ns, setup 4.800 + 0.000 + 0.40 "
     "slack -0.200 ns, hold 0.900 slack 12.167 ns FAIL"),
    ("crossings phase hold", "crossings", close_phases, CROSSINGS, 1,
     "path phase usb_clk_launch -> usb_clk bridge_seen_q.DI s 16.458 ns, setup 1.000 + 0.000 + 0.40 slack 15.058 ns, "
     "hold 0.100 slack -0.092 ns FAIL"),
    ("crossings launch phase reset synchronizer", "crossings", launch_reset_synchronizer, CROSSINGS, 0,
     "pair reset usb_clk -> usb_clk_launch 1 paths, worst 4.800 ns to launch_sync_stage_q.LSR, bound 143.333 ns "
     "within"),
    ("crossings launch phase reset not a synchronizer", "crossings",
     lambda folder: launch_reset_synchronizer(folder, "../rtl/core/host_bridge.sv:146.3"), CROSSINGS, 1,
     "path phase usb_clk -> usb_clk_launch launch_sync_stage_q.LSR s 5.000 ns, setup 4.800 + 0.356 + 0.40 "
     "slack -0.556 ns"),
    ("crossings launch flop release", "crossings", launch_flop_release, CROSSINGS, 0,
     "path phase usb_clk -> usb_clk_launch launch_sync_stage_q.LSR s 21.667 ns, setup 4.800 + 0.356 + 0.40 "
     "slack 16.111 ns, hold 4.500 slack 15.767 ns within (launch flop reset release, one launch edge later)"),
    ("crossings launch flop release off its block", "crossings",
     lambda folder: launch_flop_release(folder, launch_block_line() + 1), CROSSINGS, 1,
     "path phase usb_clk -> usb_clk_launch launch_sync_stage_q.LSR s 5.000 ns, setup 4.800 + 0.356 + 0.40 "
     "slack -0.556 ns"),
    ("crossings launch block missing", "crossings", launch_source_moved, CROSSINGS, 2,
     "host_bridge.sv holds 0 lines 'always_ff @(posedge usb_clk_launch or negedge usb_rst_n)', not one"),
    ("crossings delay lines", "crossings", None, CROSSINGS, 0,
     "pair delay DIRECTION core_clk -> rgmii_rxc_3 5 paths, worst 1.900 ns to rgmii_rx_ctl_3$tr_io$IOL.DIRECTION, "
     "bound 9.600 ns within"),
    ("crossings delay control over", "crossings",
     lambda folder: set_arrival(folder, "rgmii_rx_ctl_5$tr_io$IOL", "DIRECTION", 9.6, 9.7), CROSSINGS, 1,
     "path delay DIRECTION core_clk -> rgmii_rxc_5 rgmii_rx_ctl_5$tr_io$IOL.DIRECTION 9.700 ns bound 9.600 ns OVER"),
    ("crossings delay load over", "crossings",
     lambda folder: set_arrival(folder, "rgmii_rxd_0[3]$tr_io$IOL", "LOADN", 49.6, 49.7), CROSSINGS, 1,
     "path delay LOADN core_clk -> rgmii_rxc_0 rgmii_rxd_0[3]$tr_io$IOL.LOADN 49.700 ns bound 49.600 ns OVER"),
    ("crossings delay control missing", "crossings",
     lambda folder: drop_delay_endpoint(folder, "rgmii_rxd_6[1]$tr_io$IOL", "DIRECTION"), CROSSINGS, 1,
     "member delay core_clk -> rgmii_rxc_6 rgmii_rxd_6[1]$tr_io$IOL.DIRECTION has no path in the report MISSING"),
    ("crossings delay control from another clock", "crossings", delay_from_fast_clock, CROSSINGS, 1,
     "path delay fast_clk -> rgmii_rxc_2 rgmii_rxd_2[0]$tr_io$IOL.MOVE 1.150 ns is not from core_clk into "
     "rgmii_rxc_2 WRONG CLOCK"),
    ("crossings delay control on another port's clock", "crossings", delay_on_other_receive_clock, CROSSINGS, 1,
     "rgmii_rxd_1[3]$tr_io$IOL.LOADN 1.450 ns is not from core_clk into rgmii_rxc_1 WRONG CLOCK"),
    ("crossings delay line on a transmit pin", "crossings", delay_on_transmit_pin, CROSSINGS, 1,
     "rgmii_txd_7[1]$tr_io$IOL.MOVE 2.000 ns controls a delay line that no receive port owns UNEXPECTED"),
    ("crossings delay control unparsed", "crossings", delay_event_unparsed, CROSSINGS, 2,
     "unparsed clock event 'rising rgmii_rxc_4'"),
    ("crossings missing section", "crossings", drop_section, CROSSINGS, 2,
     "report.json has no detailed_net_timings section"),
    ("crossings missing netlist", "crossings", lambda folder: (folder / "routed.json").unlink(), CROSSINGS, 2,
     "routed.json is missing"),
    ("crossings sections disagree", "crossings", disagree, CROSSINGS, 2, "which its detailed timing does not list"),
    ("area good", "area", area_stats, AREA, 0,
     "| RGMII MAC with speed bridge | 8 | 9,680 | 760 | 104 | 9,264 | 32 | 11,200 | 19,200 / 32 |"),
    ("area missing statistics", "area", area_missing, AREA, 2, "front_lane_utilization.txt is missing"),
    ("area unparsed statistics", "area", area_unparsed, AREA, 2, "unparsed line '1210   LUT4 (with 4"),
    ("kept copies good", "kept", None, KEPT, 0, "kept copies: every copy kept"),
    ("kept copies merged unit bit", "kept", merge_port_on, KEPT, 1,
     "kept copies: header FIFO unit bit, 8 copies of 1 bits, 1 flops, 7 bits shared with another copy MERGED"),
    ("kept copies merged data valid", "kept", merge_data_valid, KEPT, 1,
     "kept copies: receive data valid and its control copy, 16 copies of 1 bits, 15 flops, 1 bits shared with "
     "another copy MERGED"),
    ("kept copies driven by logic", "kept", port_on_from_logic, KEPT, 2,
     "kept copies: header FIFO unit bit: u_core.u_header_fifo.g_port[3].port_on[0] is not driven by a flop"),
    ("kept copies missing netlist", "kept", lambda folder: (folder / "netlist.json").unlink(), KEPT, 2,
     "netlist.json is missing"),
    ("lock resets good", "lock", None, LOCK, 0,
     "lock resets: every reset on a PLL clock is held by its LOCK, 14 flops on 3 PLLs"),
    ("lock resets through a clock buffer", "lock", None, LOCK, 0,
     "lock resets:   CLKOP: 5 reset flops checked, 5 held by LOCK"),
    ("lock resets synchronizer ignores LOCK", "lock", lambda folder: edit_lock_netlist(folder, lock_ignored), LOCK, 1,
     "lock resets: FAIL 2 flops on u_pll_c CLKOS reset by u_usb.u_sync.stage[*]: no LOCK in its reset cone (the "
     "cone also reaches pin board_rst_n); under u_usb.u_unit 2"),
    ("lock resets LOCK unconnected", "lock", lambda folder: edit_lock_netlist(folder, lock_unconnected), LOCK, 1,
     "lock resets:   FAIL LOCK is unconnected while the outputs clock 5 reset flops"),
    ("lock resets LOCK on the data input only", "lock", lambda folder: edit_lock_netlist(folder, lock_to_data), LOCK, 1,
     "lock resets: FAIL 3 flops on u_core.u_core_divider.u_pll CLKOP reset by u_core.u_sync.stage[*]: no LOCK in "
     "its reset cone"),
    ("lock resets LOCK of the wrong polarity", "lock", lambda folder: edit_lock_netlist(folder, lock_inverted), LOCK, 1,
     "lock resets: FAIL 2 flops on u_pll_a CLKOP reset by u_tx_clear: its LOCK is in the reset cone, but a low "
     "LOCK does not assert the reset"),
    ("lock resets nothing checked on a PLL", "lock", lambda folder: edit_lock_netlist(folder, no_resets_on_pll), LOCK,
     1, "lock resets:   FAIL no reset flop is clocked by this PLL, so nothing was checked"),
    ("lock resets unknown register type", "lock", lambda folder: edit_lock_netlist(folder, unknown_register), LOCK, 1,
     "lock resets: FAIL u_core.u_unit.state[0] (FD1P3DX) on u_core.u_core_divider.u_pll, a clocked cell type that "
     "this check does not know"),
    ("lock resets missing cells section", "lock", lambda folder: edit_lock_netlist(folder, lock_cells_dropped), LOCK, 2,
     "the top module has no cells section"),
    ("lock resets truncated netlist", "lock",
     lambda folder: (folder / "netlist.json").write_text((folder / "netlist.json").read_text()[:-40]), LOCK, 2,
     "could not be read as a netlist with a fpga_top module (JSONDecodeError"),
    ("lock resets no PLL", "lock", lambda folder: edit_lock_netlist(folder, no_pll), LOCK, 2,
     "lock resets: no EHXPLLL in fpga_top, so no reset could be checked"),
    ("lock resets missing netlist", "lock", lambda folder: (folder / "netlist.json").unlink(), LOCK, 2,
     "netlist.json is missing"),
    ("budgets good", "budgets", committed_taps, BUDGETS, 0, "result rgmii_rx met"),
    ("budgets receive delay of 80 taps", "budgets", lambda folder: set_taps(folder, 80), BUDGETS, 1,
     "margin rgmii rx 0, rgmii_rxd_0[0] with 80 taps: setup -0.30 FAILED, hold 0.50 met"),
    ("budgets receive delay of 40 taps", "budgets", lambda folder: set_taps(folder, 40), BUDGETS, 1,
     "margin rgmii rx 7, rgmii_rxd_7[0] with 40 taps: setup 0.90 met, hold -0.30 FAILED"),
    ("budgets transmit clock inverted", "budgets", invert_txc, BUDGETS, 2,
     "rgmii_txc_3 is not launched high on the rising edge of tx_clk"),
    ("budgets transmit data on a receive clock", "budgets", txd_on_receive_clock, BUDGETS, 2,
     "rgmii_txd_5[2] is launched on rgmii_rxc_5, not on tx_clk"),
    ("budgets mdc too fast", "budgets", fast_core_clock, BUDGETS, 1,
     "margin mdio right, mdc period 342.8 ns, high and low 171.4 ns: period -57.18 FAILED"),
    ("budgets receive route disagrees", "budgets", receive_route_disagrees, BUDGETS, 2,
     "rgmii_rxd_2[1]: pip delays add up to 0.100 ns, the report gives 0.400 ns"),
    ("budgets no mdc arrival", "budgets", no_mdc_arrival, BUDGETS, 2, "the report gives no arrival at mdc_left"),
    ("budgets missing netlist", "budgets", lambda folder: (folder / "routed.json").unlink(), BUDGETS, 2,
     "routed.json is missing"),
    ("seeds good", "seeds", seed_folders, SEEDS, 0,
     "seeds: committed seed 1 met, 3 of 3 other seeds met, crossings, budgets and bitstream met on every seed"),
    ("seeds hold on the committed seed", "seeds", seed_hold, SEEDS, 1, "seeds: committed seed 1 NOT met"),
    ("seeds crossing failed", "seeds", seed_crossing, SEEDS, 1, "crossings, budgets and bitstream NOT met on seed 1"),
    ("seeds crossing failed on another seed", "seeds", seed_crossing_other, SEEDS, 1,
     "seed 3 crossings FAILED: 1 crossing paths failed"),
    ("seeds no other seed met", "seeds", seed_clock, SEEDS, 1, "0 of 3 other seeds met"),
    ("seeds one other seed misses a clock", "seeds", seed_clock_one, SEEDS, 0,
     "2 of 3 other seeds met, crossings, budgets and bitstream met on every seed"),
    ("seeds one seed missing", "seeds", seed_missing, SEEDS, 1, "seed 3 no report"),
    ("seeds budget failed", "seeds", seed_budget_failed, SEEDS, 1, "seed 2 budgets FAILED: 8 budget checks failed"),
    ("seeds budgets missing", "seeds", seed_budgets_missing, SEEDS, 1, "seed_3/budgets.txt is missing"),
    ("seeds pack failed", "seeds", seed_pack_failed, SEEDS, 1, "seed_4/fpga_top.bit is missing"),
    ("seeds not a bitstream", "seeds", seed_not_a_bitstream, SEEDS, 1, "has no LFE5U-85F preamble and IDCODE"),
    ("seeds target without a netlist", "seeds", None, SEEDS_TARGET, 2,
     "crossings, budgets and bitstream NOT met on seed 1, 2, 3, 4"),
] + FLOORPLAN_CASES


# fixtures made at test time from a routed run, by fixture name
MADE = {}


def run(name, fixture, change, command, code, text):
    with tempfile.TemporaryDirectory() as work:
        folder = Path(work) / fixture
        shutil.copytree(MADE.get(fixture, HERE / fixture), folder)
        environment = None
        try:
            if change:
                # a change may return variables for the checker's environment
                added = change(folder)
                if isinstance(added, dict):
                    environment = {**os.environ, **added}
        except (RuntimeError, OSError, KeyError, json.JSONDecodeError) as error:
            return False, f"FAIL {name}: the fixture could not be changed: {error}"
        arguments = [word.replace("{dir}", str(folder)) for word in command]
        try:
            completed = subprocess.run(arguments, cwd=FLOW, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, timeout=60, env=environment)
        except subprocess.TimeoutExpired:
            return False, f"FAIL {name}: no answer within 60 s"
    found = text in completed.stdout
    if completed.returncode == code and found:
        return True, f"PASS {name}: exit {code}, '{text[:60]}'"
    tail = " | ".join(completed.stdout.strip().splitlines()[-3:])
    return False, f"FAIL {name}: exit {completed.returncode} (expected {code}), text {'found' if found else 'missing'}: {tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets-fixture", type=Path,
                        help="excerpt of a routed run made by budgets/make_fixture.py; runs the budgets cases only")
    options = parser.parse_args()
    if options.budgets_fixture:
        if not (options.budgets_fixture / "routed.json").is_file():
            print(f"FAIL budgets fixture: {options.budgets_fixture / 'routed.json'} is missing")
            print("0 passed, 1 failed")
            return 1
        MADE["budgets"] = options.budgets_fixture
    crossings = Path(tempfile.mkdtemp()) / "crossings"
    shutil.copytree(HERE / "crossings", crossings)
    add_delay_lines(crossings)
    MADE["crossings"] = crossings
    kept = Path(tempfile.mkdtemp()) / "kept"
    make_kept_netlist(kept)
    MADE["kept"] = kept
    lock = Path(tempfile.mkdtemp()) / "lock"
    make_lock_netlist(lock)
    MADE["lock"] = lock
    # the budgets cases need an excerpt of a full routed run, which CI does not make
    cases = [case for case in CASES if (case[1] == "budgets") == bool(options.budgets_fixture)]
    if not options.budgets_fixture:
        print(f"not run here: {len(CASES) - len(cases)} budgets cases, which make -C flow test-budgets runs "
              f"on a routed seed")

    passed = failed = 0
    for case in cases:
        good, line = run(*case)
        print(line, flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
