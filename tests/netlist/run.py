#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join("tests", "netlist")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tb"))
from run_cases import RESULT, change_class  # noqa: E402

# observation signals of parser_core that the testbench reads, kept by the bound core_observe
OBSERVED = ["core_clk", "core_rst_n", "fast_clk", "fast_rst_n", "usb_clk", "usb_rst_n", "usb_rd_n", "usb_oe_n",
            "reg_req_valid", "readback_start", "entry_count", "core_cycle", "stamp_count", "bw_valid", "bw_ready",
            "bw", "result_valid", "result", "end_valid", "end_rec", "mac_events", "runt_event", "lane_gate",
            "port_down", "host_reset_request", "unit_enable", "rx_rst_n", "tx_rst_n", "rejoin_run"]
# per-lane observation nets, kept by the bound lane_observe, and the core scopes that the view gives them under
LANE_OBSERVED = "u_core.g_port[{port}].u_lane.u_observe.in_flight"
VIEW_SCOPES = {"g_port", "u_rejoin"}
CORE_REFERENCE = re.compile(r"\bu_dut\.u_core\.(\w+)")
TOP_REFERENCE = re.compile(r"\bu_dut\.(\w+)")
PAD = re.compile(r"^(?P<scope>\w+)\[(?P<index>\d+)\]\.(?P<instance>\w+)$")
DELAY = re.compile(r"^g_port\[(?P<port>\d+)\]\.g_bit\[(?P<bit>\d+)\]\.u_delay$")


class Failure(Exception):
    pass


def step(name, command, log, limit, **options):
    started = time.time()
    with open(log, "w") as handle:
        try:
            completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, **options)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: no end within {limit} s, see {log}")
    if completed.returncode != 0:
        with open(log, errors="replace") as handle:
            tail = " | ".join(handle.read().strip().splitlines()[-5:])
        raise Failure(f"{name} failed, see {log}: {tail}")
    elapsed = time.time() - started
    print(f"{name}: {elapsed:.0f} s", flush=True)
    return elapsed


def synthesize(build):
    # the flow's own synthesis, with the observation module bound into the core
    file_list = os.path.join(build, "files.f")
    with open("rtl/files.f") as source, open(file_list, "w") as target:
        target.write(source.read().rstrip("\n") + "\n" + os.path.join(ROOT, HERE, "observe.sv") + "\n")
    step("synthesis", ["make", "-C", "flow", "synth", f"BUILD={os.path.abspath(build)}",
                       f"FILE_LIST={os.path.abspath(file_list)}"], os.path.join(build, "synth.out"), 3600)


def bit_text(bit, names):
    if isinstance(bit, str):
        return f"1'b{bit}"
    for name, index, width in names.get(bit, []):
        return f"\\{name} " if width == 1 else f"\\{name} [{index}]"
    raise Failure(f"netlist bit {bit} has no name")


def pad_views(cells, nets):
    """Generate scopes named as the RTL's pad loops, each with the release pin of its pad."""
    names = {}
    for name, net in nets.items():
        if "offset" not in net and not net.get("upto"):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append((name, index, len(net["bits"])))
    groups = {}
    for name, cell in cells.items():
        match = PAD.match(name)
        if cell["type"] == "TRELLIS_IO" and match:
            groups.setdefault((match["scope"], match["instance"]), {})[int(match["index"])] = cell["connections"]["T"][0]
    text = []
    for (scope, instance), pins in sorted(groups.items()):
        if sorted(pins) != list(range(len(pins))):
            raise Failure(f"pads of {scope} are not numbered from 0")
        release = ", ".join(bit_text(pins[index], names) for index in reversed(range(len(pins))))
        text.append(f"  wire [{len(pins) - 1}:0] {scope}_release_view = {{{release}}};\n"
                    f"  for (genvar i = 0; i < {len(pins)}; i++) begin : {scope}\n"
                    f"    pad_view {instance} (.T({scope}_release_view[i]));\n"
                    f"  end\n")
    return {scope for scope, _ in groups}, "".join(text)


def delay_views(cells):
    """Generate the scopes of the RTL's receive delay cells, each with the count and violations of its cell model."""
    found = sorted((int(match["port"]), int(match["bit"]), name) for name, cell in cells.items()
                   if cell["type"] == "DELAYF" and (match := DELAY.match(name)))
    if not found:
        return set(), ""
    ports = max(port for port, _, _ in found) + 1
    bits = max(bit for _, bit, _ in found) + 1
    if len(found) != ports * bits:
        raise Failure(f"the netlist has {len(found)} receive delay cells, not {ports} ports of {bits}")
    choices = "".join(f"        {port * bits + bit}: begin : u_delay\n"
                      f"          wire [31:0] count = \\{name} .count;\n"
                      f"          wire [31:0] violations = \\{name} .violations;\n"
                      f"        end\n" for port, bit, name in found)
    text = (f"  for (genvar p = 0; p < {ports}; p++) begin : g_port\n"
            f"    for (genvar b = 0; b < {bits}; b++) begin : g_bit\n"
            f"      case (p * {bits} + b)\n{choices}      endcase\n"
            f"    end\n"
            f"  end\n")
    return {"g_port"}, text


def check_references(cells, scopes):
    # a name the testbench reads that the netlist run does not provide stops the run here
    text = ""
    for name in sorted(os.listdir("tb")):
        if name.endswith(".sv"):
            with open(os.path.join("tb", name)) as handle:
                text += handle.read()
    missing = sorted({name for name in CORE_REFERENCE.findall(text) if name not in OBSERVED and name not in VIEW_SCOPES})
    missing += sorted({name for name in TOP_REFERENCE.findall(text)
                       if name != "u_core" and name not in scopes and name not in cells})
    if missing:
        raise Failure(f"the testbench reads {', '.join(missing)}, which the netlist run does not provide")


def write_netlist(build):
    design = os.path.join(build, "fpga_top.json")
    with open(design) as handle:
        top = json.load(handle)["modules"]["fpga_top"]
    names = top["netnames"]
    cells = top["cells"]
    for name in OBSERVED:
        kept = f"u_core.u_observe.{name}"
        if kept not in names:
            raise Failure(f"the netlist has no {kept}, the observation module was not bound or kept")
    for port in range(8):
        kept = LANE_OBSERVED.format(port=port)
        if kept not in names:
            raise Failure(f"the netlist has no {kept}, the lane observation module was not bound or kept")

    scopes, views = pad_views(cells, names)
    delay_scopes, delay_text = delay_views(cells)
    scopes |= delay_scopes
    views += delay_text
    check_references(cells, scopes)

    pads = {cell["parameters"].get("DIR") for cell in cells.values() if cell["type"] == "TRELLIS_IO"}
    if pads - {"BIDIR"}:
        raise Failure(f"the netlist has TRELLIS_IO cells in modes {sorted(pads)}, only BIDIR is mapped")

    # Verilator cannot take the tristate test inside Yosys's TRELLIS_IO model, so the bidirectional
    # pads go back to the project's BB model, which behaves the same
    netlist = os.path.join(build, "fpga_top_netlist.v")
    step("netlist", ["yosys", "-q", "-p", f"read_json {design}; chtype -map TRELLIS_IO BB; "
                     f"setparam -unset DIR t:BB; write_verilog -noattr {netlist}"],
         os.path.join(build, "netlist.log"), 1800)

    # the testbench reads u_dut.u_core, so a view of the kept nets takes that instance name
    connections = ",\n".join(f"    .{name}_net(\\u_core.u_observe.{name} )" for name in OBSERVED)
    lanes = ", ".join("\\" + LANE_OBSERVED.format(port=port) + " " for port in reversed(range(8)))
    connections += f",\n    .in_flight_net({{{lanes}}})"
    with open(netlist) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    if end < 0:
        raise Failure(f"{netlist} has no endmodule")
    with open(netlist, "w") as handle:
        handle.write(text[:end] + f"  core_view u_core (\n{connections}\n  );\n" + views + text[end:])
    return netlist


def build_command(netlist, obj, jobs):
    # the verilator line of tb/build.sh with the netlist and the cell models in place of the rtl
    with open("tb/build.sh") as handle:
        script = handle.read().replace("\\\n", " ")
    lines = [line.strip() for line in script.splitlines() if line.strip().startswith("verilator ")]
    if len(lines) != 1:
        raise Failure(f"tb/build.sh: expected one verilator command, found {len(lines)}")
    words = shlex.split(lines[0])
    if words.count("$rtl") != 1 or words.count("$obj") != 1:
        raise Failure("tb/build.sh: verilator command does not take $rtl and $obj once each")

    library = os.path.join(subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True,
                                          check=True).stdout.strip(), "lattice")
    sources = ["rtl/core/parser_pkg.sv", netlist, os.path.join(HERE, "core_view.sv"), "rtl/fpga/sim/ecp5_prims.sv",
               os.path.join(HERE, "ecp5_cells.v"), os.path.join(HERE, "dp16kd.sv")]
    # the netlist leaves unused cell pins open, and Yosys's models carry specify blocks and an initial
    # loop with delayed assignments; both model sets define BB, and the project's, read first, is used
    command = [words[0], f"-I{library}", "-Wno-PINMISSING", "-Wno-SPECIFYIGN", "-Wno-INITIALDLY", "-Wno-MODDUP"]
    for previous, word in zip(words, words[1:]):
        if word == "$rtl":
            command += sources
        elif word == "$obj":
            command.append(obj)
        elif word == "-j":
            continue
        elif previous == "-j":
            # the netlist gives about 200 C++ files of 2 to 3 MB each, so they are compiled wider
            command += ["-j", str(jobs)]
        elif word == "OPT_FAST=-O2" and previous == "-MAKEFLAGS":
            # gcc spends more than half an hour at -O2 on the largest evaluation functions of the netlist
            command.append("OPT_FAST=-O1")
        elif word.startswith("OPT_SLOW=") and previous == "-MAKEFLAGS":
            # the netlist's slow files hold its whole settle logic, so they stay unoptimized
            command.append("OPT_SLOW=")
        elif "$" in word:
            raise Failure(f"tb/build.sh: unknown variable in '{word}'")
        else:
            command.append(word)
    return command, sources


def build(build_folder, netlist, jobs):
    obj = os.path.join(build_folder, "obj")
    simulator = os.path.join(obj, "Vtb_top")
    command, sources = build_command(netlist, obj, jobs)
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + sorted(os.path.join("tb", name) for name in os.listdir("tb") if name.endswith(".sv")):
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + handle.read())
    stamp = os.path.join(obj, "inputs.sha256")
    if os.path.exists(simulator) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print("build: simulator up to date")
                return simulator
    os.makedirs(obj, exist_ok=True)
    step("build", command, os.path.join(build_folder, "build.log"), 3600)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return simulator


def cases(build_folder):
    folder = os.path.join(build_folder, "cases")
    smoke = os.path.join(folder, "smoke")
    step("case", [sys.executable, "-m", "refmodel", "gen", "tests/cases/smoke.toml", smoke],
         os.path.join(build_folder, "case.log"), 300)
    bad = os.path.join(folder, "scoreboard_bad_class")
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(smoke, bad)
    path = os.path.join(bad, "expect.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not change_class(lines):
        raise Failure("smoke has no expected class to change")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [(smoke, None), (bad, "class is")]


def run_case(simulator, case, expect_failure, limit, logs):
    name = os.path.basename(case)
    log = os.path.join(logs, name + ".log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            completed = subprocess.run([simulator, f"+case={case}"], stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=limit)
            code = completed.returncode
        except subprocess.TimeoutExpired:
            code = None
    elapsed = time.time() - started
    with open(log, errors="replace") as handle:
        text = handle.read()
    found = [match for match in map(RESULT.match, text.splitlines()) if match and match.group(2) == name]
    if code is None:
        return False, f"FAIL netlist {name}: wall-clock timeout after {limit} s (log {log})"
    if len(found) != 1:
        return False, f"FAIL netlist {name}: no result line, exit code {code} (log {log})"
    verdict, _, detail = found[0].groups()
    if expect_failure:
        caught = verdict == "FAIL" and code != 0 and expect_failure in text
        return caught, (f"{'PASS' if caught else 'FAIL'} netlist {name}: scoreboard "
                        f"{'caught' if caught else 'missed'} '{expect_failure}' ({elapsed:.0f} s)")
    good = verdict == "PASS" and code == 0
    return good, f"{'PASS' if good else 'FAIL'} netlist {name}: {detail} ({elapsed:.0f} s)"


def main():
    parser = argparse.ArgumentParser(description="smoke case on the synthesized netlist at the FPGA pins")
    parser.add_argument("--build", default=os.path.join("build", "netlist"))
    parser.add_argument("--no-synth", action="store_true", help="use the netlist of an earlier synthesis")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock seconds per case")
    parser.add_argument("-j", "--jobs", type=int, default=8, help="C++ compile jobs")
    options = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(options.build, exist_ok=True)

    started = time.time()
    try:
        if not options.no_synth:
            synthesize(options.build)
        netlist = write_netlist(options.build)
        simulator = build(options.build, netlist, options.jobs)
        jobs = cases(options.build)
    except (Failure, OSError, subprocess.CalledProcessError, json.JSONDecodeError, KeyError) as error:
        print(f"netlist error: {error}")
        print("0 passed, 1 failed")
        return 1

    logs = os.path.join(options.build, "logs")
    os.makedirs(logs, exist_ok=True)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = [pool.submit(run_case, simulator, case, bad, options.timeout, logs) for case, bad in jobs]
        for future in concurrent.futures.as_completed(futures):
            good, line = future.result()
            print(line, flush=True)
            passed += good
            failed += not good
    print(f"netlist smoke took {time.time() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
