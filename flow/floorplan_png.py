#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

# LFE5U-85F tile grid in nextpnr coordinates
COLUMNS = 127
ROWS = 96

PORTS = 8
MDIO_MASTERS = 2

PORT_HUES = ["d62728", "ff7f0e", "c9a800", "7cb518", "17a673", "17becf", "1f5fd0", "8c3fc8"]


def shade(hue, factor):
    channels = bytes.fromhex(hue)
    if factor < 1:
        return bytes(int(value * factor) for value in channels)
    return bytes(int(value + (255 - value) * (factor - 1)) for value in channels)


# units in legend order: name, label, colour
UNITS = []
for port in range(PORTS):
    UNITS.append((f"mac {port}", f"M{port}", shade(PORT_HUES[port], 0.55)))
for port in range(PORTS):
    UNITS.append((f"lane {port}", f"L{port}", shade(PORT_HUES[port], 1.0)))
for port in range(PORTS):
    UNITS.append((f"header fifo {port}", f"F{port}", shade(PORT_HUES[port], 1.45)))
UNITS.append(("dispatcher and crossbar", "X", bytes.fromhex("ffe000")))
for engine, colour in enumerate(["ff00ff", "a0007a", "606060", "000000"]):
    UNITS.append((f"engine {engine}", f"E{engine}", bytes.fromhex(colour)))
UNITS.append(("rejoin", "R", bytes.fromhex("8b5a2b")))
UNITS.append(("trace", "T", bytes.fromhex("00ced1")))
UNITS.append(("sdram controller", "S", bytes.fromhex("9acd32")))
UNITS.append(("host bridge, registers, statistics", "H", bytes.fromhex("000080")))
for master in range(MDIO_MASTERS):
    UNITS.append((f"mdio {master}", f"D{master}", bytes.fromhex("6b6b00")))
for port in range(PORTS):
    UNITS.append((f"rx delay {port}", f"C{port}", shade(PORT_HUES[port], 0.3)))
UNITS.append(("i/o, clocks, reset", "", bytes.fromhex("a8a8a8")))
REST = "i/o, clocks, reset"
UNIT_NAMES = [unit[0] for unit in UNITS]

# hierarchy prefixes, first match wins
INSTANCES = [
    (r"u_core\.g_port\[(\d)\]\.u_mac\.", "mac {}"),
    (r"u_core\.g_port\[(\d)\]\.port_", "mac {}", {"parser_core"}),
    (r"(mdc|mdio|u_mdio)_left", "mdio 0"),
    (r"(mdc|mdio|u_mdio)_right", "mdio 1"),
    (r"u_core\.g_port\[(\d)\]\.u_lane\.", "lane {}"),
    (r"u_core\.u_header_fifo\.g_port\[(\d)\]\.", "header fifo {}"),
    (r"u_core\.u_header_fifo\.", "dispatcher and crossbar"),
    (r"u_core\.u_deep_pool\.g_engine\[(\d)\]\.", "engine {}"),
    (r"u_core\.u_deep_pool\.", "dispatcher and crossbar"),
    (r"u_core\.u_rejoin\.", "rejoin"),
    (r"u_core\.u_trace_capture\.", "trace"),
    (r"u_core\.u_sdram_ctrl\.", "sdram controller"),
    (r"u_core\.u_register_block\.g_mdio\[(\d)\]\.", "mdio {}"),
    (r"u_core\.u_(host_bridge|register_block|statistics|clock_monitor)\.", "host bridge, registers, statistics"),
    (r"u_core\.u_(reset_ctrl|core_divider|stamp_counter)\.", REST),
    (r"g_delay\[(\d)\]\.", "rx delay {}", {"fpga_top"}),
    (r"(u_delay_reset\.|delay_rst_n)", REST),
    (r"led_", REST),
]
INSTANCES = [(re.compile(rule[0]), rule[1], rule[2] if len(rule) > 2 else set()) for rule in INSTANCES]

# source files of each kind of unit; generic cells and the yosys libraries fit every unit
KINDS = {
    "mac": {"mac_port", "mac_rx", "mac_buffer", "mac_image_byte", "mac_pause_image", "mac_tx", "crc32_byte"},
    "lane": {"front_lane", "lane_walk"},
    "header fifo": {"hfifo_port", "secded_72_64"},
    "dispatcher and crossbar": {"header_fifo", "secded_72_64", "deep_dispatch", "deep_pool"},
    "engine": {"deep_engine"},
    "rejoin": {"rejoin"},
    "trace": {"trace_capture", "trace_fifo"},
    "sdram controller": {"sdram_ctrl"},
    "host bridge, registers, statistics": {"host_bridge", "reg_crossing", "host_readback", "register_block",
                                           "statistics", "clock_monitor"},
    "mdio": {"mdio_master"},
    "rx delay": {"rx_delay_ctrl"},
    REST: {"fpga_top", "parser_core", "reset_ctrl", "stamp_counter", "io_buffers"},
}
GENERIC_SOURCE = re.compile(r"(^|/)(rtl/cells/|share/yosys/)")
SOURCE_FILE = re.compile(r"(?:^|/)(\w+)\.s?v:\d")

# I/O pads, I/O registers, clock buffers and PLLs are grey by type
REST_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "DCSC", "ECLKSYNCB", "CLKDIVF"}
CONSTANTS = {"$PACKER_GND", "$PACKER_VCC"}
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+(?:\.\w+)?)$")
SLICE_BEL = re.compile(r"SLICE([A-D])\.(K0|K1|FF0|FF1|RAMW)$")

# vote only over nets this small, so clocks, resets and enables say nothing about a cell
VOTE_FANOUT = 32


class InputError(Exception):
    pass


def kind_of(unit):
    return re.sub(r" \d+$", "", unit)


def source_files(cell):
    files = set()
    for entry in cell["attributes"].get("src", "").split("|"):
        if not entry or GENERIC_SOURCE.search(entry):
            continue
        match = SOURCE_FILE.search(entry)
        if not match:
            raise InputError(f"unparsed source entry '{entry}'")
        files.add(match[1])
    return files


def fits(unit, files):
    return all(name in KINDS[kind_of(unit)] for name in files)


def assign(cells):
    unit_of = {}
    method = {}
    candidates = {}
    known_files = set().union(*KINDS.values())
    overruled = 0

    # name, source and type
    for name, cell in cells.items():
        files = source_files(cell)
        unknown = files - known_files
        if unknown:
            raise InputError(f"cell {name} comes from {', '.join(sorted(unknown))}, which no unit contains")
        if cell["type"] in REST_TYPES or name in CONSTANTS:
            unit_of[name], method[name] = REST, "type"
            continue
        if cell["type"] not in FABRIC_TYPES:
            raise InputError(f"cell {name} has type {cell['type']}, which no rule covers")
        named = None
        for pattern, unit, extra in INSTANCES:
            match = pattern.match(name)
            if match:
                named = unit.format(*match.groups())
                break
        if named and fits(named, files - extra):
            unit_of[name], method[name] = named, "name"
            continue
        if named:
            overruled += 1
        fitting = [unit for unit in UNIT_NAMES if fits(unit, files)]
        if not fitting:
            raise InputError(f"cell {name} mixes sources of several units ({', '.join(sorted(files))})")
        if len(fitting) == 1:
            unit_of[name], method[name] = fitting[0], "source"
            continue
        candidates[name] = fitting

    # neighbours on small nets
    members = defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    members[bit].append(name)
    neighbours = defaultdict(list)
    for names in members.values():
        if len(names) > VOTE_FANOUT:
            continue
        for name in names:
            if name in candidates:
                neighbours[name].extend(other for other in names if other != name)

    # a source that no neighbour shares is overruled last, because yosys keeps one source of merged logic
    ties = 0
    for restricted in (True, False):
        while candidates:
            decided = {}
            for name, fitting in candidates.items():
                votes = Counter(unit_of[other] for other in neighbours[name]
                                if other in unit_of and (unit_of[other] in fitting or not restricted))
                if not votes:
                    continue
                ranked = votes.most_common()
                if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
                    ties += 1
                best = ranked[0][1]
                decided[name] = next(unit for unit in UNIT_NAMES if votes.get(unit) == best)
            if not decided:
                break
            for name, unit in decided.items():
                unit_of[name] = unit
                method[name] = "neighbours" if restricted else "neighbours over source"
                del candidates[name]

    if candidates:
        listed = ", ".join(sorted(candidates)[:5])
        raise InputError(f"{len(candidates)} cells have no unit by name, source or neighbours: {listed}")
    return unit_of, method, ties, overruled


def location(name, cell):
    bel = cell["attributes"].get("NEXTPNR_BEL")
    if not bel:
        raise InputError(f"cell {name} is not placed (no NEXTPNR_BEL)")
    match = BEL.match(bel)
    if not match:
        raise InputError(f"cell {name} has an unparsed bel '{bel}'")
    column, row = int(match[1]), int(match[2])
    if column >= COLUMNS or row >= ROWS:
        raise InputError(f"cell {name} at {bel} lies outside the {COLUMNS} x {ROWS} grid")
    return column, row, match[3]


# 5 x 7 glyphs, one byte per column, bit 0 at the top
GLYPHS = {
    " ": "0000000000", ",": "0050300000", ".": "0060600000", "-": "0808080808", "/": "2010080402",
    "(": "001c224100", ")": "0041221c00",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31", "4": "1814127f10",
    "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936", "9": "064949291e",
    "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [b"\xff\xff\xff"]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.palette:
            if len(self.palette) == 256:
                raise InputError("more than 256 colours")
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, left, top, width, height, colour):
        value = self.index(colour)
        left, top = max(0, left), max(0, top)
        right, bottom = min(self.width, left + width), min(self.height, top + height)
        for row in range(top, bottom):
            start = row * self.width
            self.pixels[start + left:start + right] = bytes([value]) * (right - left)

    def outline(self, left, top, width, height, colour):
        self.fill(left, top, width, 1, colour)
        self.fill(left, top + height - 1, width, 1, colour)
        self.fill(left, top, 1, height, colour)
        self.fill(left + width - 1, top, 1, height, colour)

    def text(self, left, top, words, colour, scale=1):
        value = self.index(colour)
        for offset, letter in enumerate(words.upper()):
            glyph = bytes.fromhex(GLYPHS[letter])
            for column, bits in enumerate(glyph):
                for row in range(7):
                    if bits >> row & 1:
                        x = left + (offset * 6 + column) * scale
                        y = top + row * scale
                        for dy in range(scale):
                            start = (y + dy) * self.width + x
                            self.pixels[start:start + scale] = bytes([value]) * scale
        return len(words) * 6 * scale

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", b"".join(self.palette))
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


TILE = 8
MARGIN = 24
LEGEND = 300


def draw(placed, units, title, path):
    colours = {unit[0]: unit[2] for unit in UNITS}
    grid_width, grid_height = COLUMNS * TILE, ROWS * TILE
    canvas = Canvas(MARGIN * 2 + grid_width + LEGEND, MARGIN * 2 + grid_height)
    canvas.fill(MARGIN, MARGIN, grid_width, grid_height, b"\xf2\xf2\xf2")
    for column in range(0, COLUMNS, 10):
        canvas.text(MARGIN + column * TILE, MARGIN - 10, str(column), b"\x60\x60\x60")
    for row in range(0, ROWS, 10):
        canvas.text(2, MARGIN + row * TILE, str(row), b"\x60\x60\x60")

    # slices as four columns of two pixels, with lut, lut, flop, flop from the top
    slots = {"K0": 0, "K1": 2, "FF0": 4, "FF1": 6}
    blocks = []
    for name, (column, row, bel) in placed.items():
        left, top = MARGIN + column * TILE, MARGIN + row * TILE
        colour = colours[units[name]]
        slice_bel = SLICE_BEL.match(bel)
        if slice_bel:
            x = left + "ABCD".index(slice_bel[1]) * 2
            if slice_bel[2] == "RAMW":
                canvas.fill(x, top, 2, TILE, colour)
            else:
                canvas.fill(x, top + slots[slice_bel[2]], 2, 2, colour)
        else:
            blocks.append((left, top, colour))
    for left, top, colour in blocks:
        canvas.fill(left, top, TILE, TILE, colour)
        canvas.outline(left, top, TILE, TILE, b"\x00\x00\x00")

    # unit labels at their centroids
    sums = defaultdict(lambda: [0, 0, 0])
    for name, (column, row, bel) in placed.items():
        entry = sums[units[name]]
        entry[0] += column
        entry[1] += row
        entry[2] += 1
    taken = []
    for unit, label, colour in UNITS:
        if not label or unit not in sums:
            continue
        column, row, count = sums[unit]
        x = MARGIN + int(column / count * TILE) - len(label) * 6
        y = MARGIN + int(row / count * TILE) - 8
        while any(abs(x - other_x) < 30 and abs(y - other_y) < 19 for other_x, other_y in taken):
            y += 19
        taken.append((x, y))
        canvas.fill(x - 2, y - 2, len(label) * 12 + 3, 18, b"\xff\xff\xff")
        canvas.outline(x - 2, y - 2, len(label) * 12 + 3, 18, b"\x00\x00\x00")
        canvas.text(x, y, label, b"\x00\x00\x00", scale=2)

    # legend
    left = MARGIN * 2 + grid_width
    top = MARGIN
    if title:
        canvas.text(left, top, title, b"\x00\x00\x00")
        top += 16
    for unit, label, colour in UNITS:
        canvas.fill(left, top, 12, 9, colour)
        canvas.text(left + 16, top + 1, f"{label:3} {unit}" if label else f"    {unit}", b"\x00\x00\x00")
        top += 13
    canvas.save(path)
    return canvas.width, canvas.height


# a few cells far from their unit stretch its full box, so regions are given for the central nine tenths
CORE_SHARE = 0.9


def central(columns, rows, share):
    trim = (1 - share) / 2
    bounds = []
    for values in (sorted(columns), sorted(rows)):
        low = int(trim * len(values))
        high = max(low, len(values) - 1 - int(trim * len(values)))
        bounds.append((values[low], values[high]))
    return bounds[0][0], bounds[1][0], bounds[0][1], bounds[1][1]


def table(placed, units):
    rows = []
    for unit in UNIT_NAMES:
        members = [placed[name] for name in placed if units[name] == unit]
        if not members:
            rows.append((unit, 0, None, None, None, 0.0, []))
            continue
        columns = [column for column, row, bel in members]
        rows_of = [row for column, row, bel in members]
        box = central(columns, rows_of, 1.0)
        core = central(columns, rows_of, CORE_SHARE)
        centroid = (sum(columns) / len(members), sum(rows_of) / len(members))
        fraction = (core[2] - core[0] + 1) * (core[3] - core[1] + 1) / (COLUMNS * ROWS)
        rams = sorted((row, column) for column, row, bel in members if bel.startswith("EBR"))
        rows.append((unit, len(members), box, core, centroid, fraction, rams))
    return rows


def ram_text(rams):
    by_row = defaultdict(list)
    for row, column in rams:
        by_row[row].append(str(column))
    return "; ".join(f"row {row}: {', '.join(columns)}" for row, columns in sorted(by_row.items()))


def print_text(rows, methods, ties, overruled):
    print(f"{'unit':36} {'cells':>6} {'central x, y':>16} {'die':>6} {'full x, y':>16} {'centroid':>11}  block rams")
    for unit, count, box, core, centroid, fraction, rams in rows:
        if not count:
            print(f"{unit:36} {0:6}")
            continue
        central_span = f"{core[0]}-{core[2]}, {core[1]}-{core[3]}"
        full_span = f"{box[0]}-{box[2]}, {box[1]}-{box[3]}"
        print(f"{unit:36} {count:6} {central_span:>16} {fraction:6.1%} {full_span:>16} "
              f"{centroid[0]:5.1f},{centroid[1]:5.1f}  {len(rams)} {ram_text(rams)}")
    counts = ", ".join(f"{count} by {method}" for method, count in methods.most_common())
    print(f"floorplan_png: {sum(methods.values())} cells, {counts}, {ties} votes tied, "
          f"{overruled} names of another unit than their source")


def rst_table(caption, header, lines):
    print(f".. list-table:: {caption}")
    print("   :header-rows: 1")
    print()
    for line in [header] + lines:
        print(f"   * - {line[0]}")
        for value in line[1:]:
            print(f"     - {value}")
    print()


def print_rst(rows, run):
    lines = []
    for unit, count, box, core, centroid, fraction, rams in rows:
        if count:
            lines.append((unit, f"{count:,}", f"{core[0]} to {core[2]}", f"{core[1]} to {core[3]}", f"{fraction:.0%}",
                          f"{box[0]} to {box[2]}, {box[1]} to {box[3]}", f"{centroid[0]:.0f}, {centroid[1]:.0f}"))
    rst_table(f"Unit regions, {run}", ("Unit", "Cells", "Columns", "Rows", "Die", "All cells", "Centroid"), lines)

    lines = [(unit, len(rams), ram_text(rams)) for unit, count, box, core, centroid, fraction, rams in rows if rams]
    rst_table(f"Block RAM sites, {run}", ("Unit", "Block RAMs", "Columns by row"), lines)


def load(path, partial):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, one flattened top is expected")
    cells = next(iter(modules.values())).get("cells", {})
    if not cells:
        raise InputError(f"{path} has no cells")
    placed = {name: location(name, cell) for name, cell in cells.items()}
    units, method, ties, overruled = assign(cells)
    empty = [unit for unit in UNIT_NAMES if unit not in set(units.values())]
    if empty and not partial:
        raise InputError(f"no cell maps to {', '.join(empty)}")
    return cells, placed, units, method, ties, overruled


# groups of the seed comparison, the ports split by side
GROUPS = []
for kind, label in (("mac", "MACs"), ("lane", "lanes"), ("header fifo", "header FIFOs")):
    for first, last in ((0, PORTS // 2), (PORTS // 2, PORTS)):
        GROUPS.append((f"{label} {first} to {last - 1}", [f"{kind} {port}" for port in range(first, last)]))
GROUPS += [
    ("dispatcher and crossbar", ["dispatcher and crossbar"]),
    ("engines", [unit for unit in UNIT_NAMES if kind_of(unit) == "engine"]),
    ("rejoin", ["rejoin"]),
    ("trace", ["trace"]),
    ("SDRAM controller", ["sdram controller"]),
    ("host bridge, registers, statistics", ["host bridge, registers, statistics"]),
    ("receive delay controllers 0 to 3", [f"rx delay {port}" for port in range(PORTS // 2)]),
    ("receive delay controllers 4 to 7", [f"rx delay {port}" for port in range(PORTS // 2, PORTS)]),
]

SEED_FOLDER = re.compile(r"seed_(\d+)$")


def group_columns(rows):
    by_unit = {row[0]: row for row in rows}
    values = []
    for group, members in GROUPS:
        found = [by_unit[unit] for unit in members if by_unit[unit][1]]
        if not found:
            values.append("no cells")
            continue
        count = sum(row[1] for row in found)
        centroid = sum(row[4][0] * row[1] for row in found) / count
        left = min(row[3][0] for row in found)
        right = max(row[3][2] for row in found)
        values.append(f"{centroid:.0f} ({left} to {right})")
    return values


def compare(paths, run, partial):
    labels = []
    columns = []
    reference = None
    for path in paths:
        match = SEED_FOLDER.match(Path(path).resolve().parent.name)
        if not match:
            raise InputError(f"{path} is not in a seed_<n> folder, so its seed is unknown")
        label = f"Seed {match[1]}"
        if label in labels:
            raise InputError(f"seed {match[1]} is given twice")
        try:
            cells, placed, units, method, ties, overruled = load(path, partial)
        except InputError as error:
            raise InputError(f"seed {match[1]}: {error}")

        # nextpnr adds carry and constant cells of its own, but every flop comes from synthesis
        flops = {name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}
        if reference is None:
            reference = flops
        elif flops != reference:
            raise InputError(f"seed {match[1]} is another design than {labels[0].lower()} "
                             f"(flop {min(flops ^ reference)} is in one only)")

        labels.append(label)
        columns.append(group_columns(table(placed, units)))

    lines = [(group,) + tuple(column[index] for column in columns) for index, (group, members) in enumerate(GROUPS)]
    rst_table(f"Columns by seed, {run}", ("Group",) + tuple(labels), lines)


def main():
    parser = argparse.ArgumentParser(description="draw a placed nextpnr netlist coloured by unit")
    parser.add_argument("netlist", help="routed or placed nextpnr JSON")
    parser.add_argument("png", nargs="?")
    parser.add_argument("--title", default="")
    parser.add_argument("--partial", action="store_true", help="accept units without cells")
    parser.add_argument("--rst", metavar="RUN", help="print the tables as rst, captioned with the run name")
    parser.add_argument("--compare", nargs="+", metavar="NETLIST",
                        help="other seeds of the run, each in its seed_<n> folder; prints only the rst table of "
                             "each group's columns on every seed")
    args = parser.parse_args()
    if args.compare and (not args.rst or args.png):
        parser.error("--compare needs --rst and draws no png")

    try:
        if args.compare:
            compare([args.netlist] + args.compare, args.rst, args.partial)
            return 0
        cells, placed, units, method, ties, overruled = load(args.netlist, args.partial)
    except InputError as error:
        print(f"floorplan_png: {error}")
        return 2

    rows = table(placed, units)
    if args.rst:
        print_rst(rows, args.rst)
    else:
        print_text(rows, Counter(method.values()), ties, overruled)
    if args.png:
        width, height = draw(placed, units, args.title, Path(args.png))
        print(f"floorplan_png: {width} x {height} pixels, {Path(args.png).stat().st_size} bytes",
              file=sys.stderr if args.rst else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
