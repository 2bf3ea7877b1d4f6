#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent

# the customer's rows: unit, count, LUTs and block RAMs each, and the modules that make up one unit
ROWS = [
    ("RGMII MAC with speed bridge", 8, 2400, 4, ["mac_port"]),
    ("Front parser lane", 8, 1100, 1, ["front_lane"]),
    ("Header FIFOs with ECC", 1, 3200, 48, ["header_fifo"]),
    ("Deep parser engine", 4, 2600, 2, ["deep_engine"]),
    ("Class arbiter and in-order rejoin", 1, 3000, 16, ["rejoin"]),
    ("Trace trigger and capture", 1, 3500, 12, ["trace_capture"]),
    ("SDR SDRAM controller", 1, 1500, 2, ["sdram_ctrl"]),
    ("Host bridge, register bus, statistics", 1, 2800, 4, ["host_bridge", "register_block", "statistics"]),
]
ESTIMATE_LUTS = 52400
ESTIMATE_RAMS = 130

COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "CCU2C"), ("TRELLIS_DPR16X4", "LUT RAM"), ("TRELLIS_FF", "FF"),
           ("DP16KD", "EBR")]
STAT_LINE = re.compile(r"^\s+(?P<count>\d+)\s+(?P<cell>\S+)$")
MODULE = re.compile(r"^\s*module\s+(?P<name>\w+)", re.MULTILINE)


class AreaError(Exception):
    pass


def listed_files(file_list):
    files = []
    for line in file_list.read_text().splitlines():
        line = line.split("#")[0].split("//")[0].strip()
        if line and "rtl/cells/generic/" not in line and "/sim/" not in line:
            files.append(line if os.path.isabs(line) else str(ROOT / line))
    return files


def defined_modules(files):
    found = {}
    for path in files:
        for match in MODULE.finditer(Path(path).read_text()):
            found[match["name"]] = path
    return found


def read_stat(path):
    """Cell counts of the last statistics block of a Yosys stat file."""
    if not path.is_file():
        raise AreaError(f"{path} is missing")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"^\s+\d+\s+cells$", line)]
    if not starts:
        raise AreaError(f"{path} has no cell count")
    counts = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip():
            break
        match = STAT_LINE.match(line)
        if not match:
            raise AreaError(f"{path}: unparsed line '{line.strip()}'")
        counts[match["cell"]] = int(match["count"])
    if not counts:
        raise AreaError(f"{path} lists no cell type")
    return counts


def synthesize(module, files, build, plugin):
    out = build / module
    out.mkdir(parents=True, exist_ok=True)
    stat = out / f"{module}_utilization.txt"
    stat.unlink(missing_ok=True)
    package = str(ROOT / "rtl" / "core" / "parser_pkg.sv")
    cells = sorted(str(path) for path in (ROOT / "rtl" / "cells" / "ecp5").glob("*.sv"))
    environment = dict(os.environ, TOP=module, OUT=str(out / module), GATE_OPTIONS="-port-enables",
                       FILES=" ".join([package] + cells + [path for path in files if path != package]))
    started = time.time()
    completed = subprocess.run(["yosys", "-q", "-m", str(plugin), "-l", str(out / "synth.log"),
                                "-c", str(FLOW / "yosys" / "synth.tcl")],
                               cwd=FLOW, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if completed.returncode != 0:
        tail = " | ".join(completed.stdout.strip().splitlines()[-3:])
        raise AreaError(f"synthesis of {module} failed, see {out / 'synth.log'}: {tail}")
    return time.time() - started


def luts(counts):
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)


def row_text(label, count, counts, estimate):
    figures = " | ".join(f"{counts.get(cell, 0):,}" for cell, _ in COLUMNS)
    return f"| {label} | {count} | {figures} | {luts(counts):,} | {estimate} |"


def main():
    parser = argparse.ArgumentParser(description="per-unit resources against the customer's estimates")
    parser.add_argument("--build", required=True, help="folder for the unit syntheses")
    parser.add_argument("--design", required=True, help="utilization file of the whole design (make synth)")
    parser.add_argument("--plugin", help="gate_to_enable plugin, needed unless --no-synth")
    parser.add_argument("--file-list", default=str(ROOT / "rtl" / "files.f"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-synth", action="store_true", help="read the statistics of an earlier run")
    args = parser.parse_args()

    build = Path(args.build)
    try:
        files = listed_files(Path(args.file_list))
        modules = defined_modules(files)
        wanted = sorted({module for *_, names in ROWS for module in names if module in modules})
        if not wanted:
            raise AreaError("no unit of the table is defined in the file list")

        if not args.no_synth:
            if not args.plugin or not Path(args.plugin).is_file():
                raise AreaError(f"gate pass plugin {args.plugin} is missing, run make plugin")
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                futures = {module: pool.submit(synthesize, module, files, build, args.plugin) for module in wanted}
                for module, future in futures.items():
                    print(f"synthesis {module} {future.result():.0f} s")

        stats = {module: read_stat(build / module / f"{module}_utilization.txt") for module in wanted}
        design = read_stat(Path(args.design))
    except (AreaError, OSError) as error:
        print(f"area error: {error}")
        return 2

    header = " | ".join(name for _, name in COLUMNS)
    print(f"| Unit | Count | {header} | LUTs | Estimate, LUTs / EBR |")
    print("|---|---|" + "---|" * len(COLUMNS) + "---|---|")
    summed = {}
    missing = []
    for label, count, lut_each, ram_each, names in ROWS:
        built = [name for name in names if name in stats]
        absent = [name for name in names if name not in modules]
        estimate = f"{lut_each * count:,} / {ram_each * count}"
        if not built:
            print(f"| {label} | {count} | " + " | ".join("" for _ in COLUMNS) + f" | not built | {estimate} |")
            missing.append(label)
            continue
        counts = {}
        for name in built:
            for cell, value in stats[name].items():
                counts[cell] = counts.get(cell, 0) + count * value
        for cell, value in counts.items():
            summed[cell] = summed.get(cell, 0) + value
        note = f" (without {', '.join(absent)})" if absent else ""
        print(row_text(label + note, count, counts, estimate))

    rest = {cell: design.get(cell, 0) - summed.get(cell, 0) for cell, _ in COLUMNS}
    print(row_text("rest of the design", "", rest, ""))
    print(row_text("whole design, one flat synthesis", "", design, f"{ESTIMATE_LUTS:,} / {ESTIMATE_RAMS}"))
    print(f"area LUTs are LUT4 plus two per CCU2C; units are synthesized out of context, so the rest of the "
          f"design is the flat total less the units and can be negative where the flat synthesis optimizes "
          f"across unit boundaries")
    if missing:
        print(f"area not built: {'; '.join(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
