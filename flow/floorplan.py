import re

# The trace record FIFO's block RAMs are bound to the sites of the block RAM row nearest the SDRAM
# pins, closest to the middle of those pins, because the placer left one of the three up to 46
# columns from the fetch logic that reads it on fast_clk.

# Each port's MOVE and DIRECTION flops are bound to a slice tile beside its pins, so the heap placer
# treats them as fixed. A region around the whole controller did not legalise. LOADN comes from the
# single delay_rst_n flop of every port and stays with the placer.
# nextpnr pairs a flop with the LUT at its DI and places the pair from the LUT, overriding a bel
# given to the flop alone, so that LUT is bound to the same slice half as well.

DELAY_CELL = re.compile(r"^rgmii_rx(?:d_(\d)\[[0-3]\]|_ctl_(\d))\$tr_io\$IOL$")
RECORD_RAM = re.compile(r"^u_core\.u_trace_capture\.u_fifo\.u_memory\.")
RECORD_RAMS = 3
SDRAM_PIN = re.compile(r"^sdram_\w+(?:\[\d+\])?\$tr_io$")
BOUND_PINS = ("MOVE", "DIRECTION")
PORTS = 8
CELLS_PER_PORT = 5


class FloorplanError(Exception):
    pass


def delay_cells_by_port():
    ports = {}
    for name, cell in ctx.cells:
        if "MOVE" not in cell.ports or cell.ports["MOVE"].net is None:
            continue
        match = DELAY_CELL.match(name)
        if match is None:
            raise FloorplanError(f"delay control on {name}, which is no receive pin")
        if "BEL" not in cell.attrs:
            raise FloorplanError(f"{name} has no bel after packing")
        port = int(match[1] or match[2])
        ports.setdefault(port, []).append((name, ctx.getBelLocation(str(cell.attrs["BEL"]))))
    if sorted(ports) != list(range(PORTS)):
        raise FloorplanError(f"delay cells found for ports {sorted(ports)}")
    for port, cells in ports.items():
        if len(cells) != CELLS_PER_PORT:
            raise FloorplanError(f"port {port} has {len(cells)} delay cells")
    return ports


def control_flop(port, cells, pin):
    nets = {ctx.cells[name].ports[pin].net.name for name, _ in cells}
    if len(nets) != 1:
        raise FloorplanError(f"{pin} of port {port} comes from {len(nets)} nets")
    driver = ctx.nets[nets.pop()].driver
    if driver.cell is None or driver.cell.type != "TRELLIS_FF" or driver.port != "Q":
        source = "nothing" if driver.cell is None else f"{driver.cell.name} ({driver.cell.type}.{driver.port})"
        raise FloorplanError(f"{pin} of port {port} is driven by {source}, not by a flop")
    if "BEL" in driver.cell.attrs:
        raise FloorplanError(f"{driver.cell.name} is already bound to {driver.cell.attrs['BEL']}")
    return driver.cell


# free flop slices by tile, first flop of each slice only
def slice_tiles():
    tiles = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF" and str(bel).endswith(".FF0") and ctx.checkBelAvail(bel):
            location = ctx.getBelLocation(bel)
            tiles.setdefault((location.x, location.y), []).append(str(bel))
    return {tile: sorted(bels) for tile, bels in tiles.items() if len(bels) == 4}


def nearest_tile(tiles, taken, column, row):
    free = [tile for tile in tiles if tile not in taken]
    return min(free, key=lambda tile: (abs(tile[0] - column), abs(tile[1] - row), tile[1]))


def record_ram_sites():
    rams = []
    pins = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and RECORD_RAM.match(name):
            rams.append(name)
        elif SDRAM_PIN.match(name) and "BEL" in cell.attrs:
            pins.append(ctx.getBelLocation(str(cell.attrs["BEL"])))
    rams.sort()
    if len(rams) != RECORD_RAMS:
        raise FloorplanError(f"trace record fifo has {len(rams)} block rams, not {RECORD_RAMS}")
    if not pins:
        raise FloorplanError("no placed sdram pin")
    columns = sorted(location.x for location in pins)
    column = columns[len(columns) // 2]
    row = sorted(location.y for location in pins)[len(pins) // 2]

    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
            location = ctx.getBelLocation(bel)
            sites.setdefault(location.y, []).append((abs(location.x - column), location.x, str(bel)))
    ram_row = min(sites, key=lambda y: abs(y - row))
    chosen = sorted(sites[ram_row])[:RECORD_RAMS]
    if len(chosen) != RECORD_RAMS:
        raise FloorplanError(f"block ram row {ram_row} has {len(chosen)} free sites")
    return column, ram_row, list(zip(rams, (bel for _, _, bel in sorted(chosen, key=lambda site: site[1]))))


try:
    column, ram_row, bindings = record_ram_sites()
    for name, bel in bindings:
        if "BEL" in ctx.cells[name].attrs:
            raise FloorplanError(f"{name} is already bound to {ctx.cells[name].attrs['BEL']}")
        ctx.cells[name].setAttr("BEL", bel)
        print(f"floorplan: trace record ram {name} bound to {bel}, sdram pins centred at column {column}")

    tiles = slice_tiles()
    taken = set()
    for port, cells in sorted(delay_cells_by_port().items()):
        rows = sorted(location.y for _, location in cells)
        columns = {location.x for _, location in cells}
        if len(columns) != 1:
            raise FloorplanError(f"port {port} has delay cells in columns {sorted(columns)}")
        column = columns.pop()
        row = rows[len(rows) // 2]

        tile = nearest_tile(tiles, taken, column, row)
        taken.add(tile)
        for pin, bel in zip(BOUND_PINS, tiles[tile]):
            flop = control_flop(port, cells, pin)
            flop.setAttr("BEL", bel)
            print(f"floorplan: port {port} {pin} flop {flop.name} bound to {bel}, "
                  f"pins at column {column}, rows {rows[0]} to {rows[-1]}")

            feed = flop.ports["DI"].net.driver if flop.ports["DI"].net is not None else None
            if feed is not None and feed.cell is not None and feed.cell.type == "TRELLIS_COMB" and feed.port == "F":
                if "BEL" in feed.cell.attrs:
                    raise FloorplanError(f"{feed.cell.name} is already bound to {feed.cell.attrs['BEL']}")
                feed.cell.setAttr("BEL", bel.replace(".FF0", ".K0"))
                print(f"floorplan: port {port} {pin} LUT {feed.cell.name} bound to {bel.replace('.FF0', '.K0')}")
except FloorplanError as error:
    raise SystemExit(f"floorplan: {error}")
