import json
import shutil

from pathlib import Path

FLOORPLAN = ["python3", "floorplan_png.py", "{dir}/routed.json", "{dir}/units.png", "--partial"]
SEEDS = ["python3", "floorplan_png.py", "{dir}/seed_1/routed.json", "--partial", "--rst", "fixture",
         "--compare", "{dir}/seed_2/routed.json"]


def change_cells(folder, edit):
    path = Path(folder) / "routed.json"
    design = json.loads(path.read_text())
    edit(design["modules"]["top"]["cells"])
    path.write_text(json.dumps(design))


def orphan(cells):
    cells["spare_LUT4_Z"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X60/Y40/SLICEA.K0"},
                             "connections": {"F": [99]}}


def unknown_source(cells):
    cells["u_core.u_rejoin.window_TRELLIS_FF_Q"]["attributes"]["src"] = "../rtl/core/rejoin_spare.sv:12.3"


def unplaced(cells):
    del cells["rgmii_rxd_0_LUT4_Z"]["attributes"]["NEXTPNR_BEL"]


def odd_bel(cells):
    cells["rgmii_rxd_0_LUT4_Z"]["attributes"]["NEXTPNR_BEL"] = "X5/Y80"


def rejoin_cell(cells):
    cells["u_core.u_rejoin.window_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X70/Y30/SLICEA.FF0", "src": "../rtl/core/rejoin.sv:40.3"},
        "connections": {"Q": [98]}}


def moved_lane(cells):
    for name in ("u_core.g_port[0].u_lane.drain_TRELLIS_FF_Q", "$nextpnr_CCU2C_1$CCU2_COMB0"):
        attributes = cells[name]["attributes"]
        attributes["NEXTPNR_BEL"] = attributes["NEXTPNR_BEL"].replace("X20/", "X30/")


def seed_copies(folder, edit):
    for seed in ("1", "2"):
        (Path(folder) / f"seed_{seed}").mkdir()
        shutil.copy(Path(folder) / "routed.json", Path(folder) / f"seed_{seed}")
    change_cells(Path(folder) / "seed_2", edit)


FLOORPLAN_CASES = [
    ("floorplan good", "floorplan", None, FLOORPLAN, 0,
     "floorplan_png: 8 cells, 4 by name, 2 by type, 2 by neighbours, 0 votes tied"),
    ("floorplan block ram site", "floorplan", None, FLOORPLAN, 0, "1 row 82: 31"),
    ("floorplan unassignable cell", "floorplan", lambda folder: change_cells(folder, orphan), FLOORPLAN, 2,
     "1 cells have no unit by name, source or neighbours: spare_LUT4_Z"),
    ("floorplan unknown source", "floorplan",
     lambda folder: change_cells(folder, lambda cells: (rejoin_cell(cells), unknown_source(cells))), FLOORPLAN, 2,
     "comes from rejoin_spare, which no unit contains"),
    ("floorplan unplaced cell", "floorplan", lambda folder: change_cells(folder, unplaced), FLOORPLAN, 2,
     "cell rgmii_rxd_0_LUT4_Z is not placed"),
    ("floorplan unparsed bel", "floorplan", lambda folder: change_cells(folder, odd_bel), FLOORPLAN, 2,
     "has an unparsed bel 'X5/Y80'"),
    ("floorplan empty unit", "floorplan", None, FLOORPLAN[:-1], 2, "no cell maps to mac 1"),
    ("floorplan seed columns", "floorplan", lambda folder: seed_copies(folder, moved_lane), SEEDS, 0,
     "     - 30 (30 to 30)"),
    ("floorplan seed unplaced cell", "floorplan", lambda folder: seed_copies(folder, unplaced), SEEDS, 2,
     "seed 2: cell rgmii_rxd_0_LUT4_Z is not placed"),
    ("floorplan seed of another design", "floorplan", lambda folder: seed_copies(folder, rejoin_cell), SEEDS, 2,
     "seed 2 is another design than seed 1 (flop u_core.u_rejoin.window_TRELLIS_FF_Q is in one only)"),
    ("floorplan seed given twice", "floorplan", lambda folder: seed_copies(folder, moved_lane),
     SEEDS[:-1] + ["{dir}/seed_1/routed.json"], 2, "seed 1 is given twice"),
    ("floorplan seed outside a seed folder", "floorplan", lambda folder: seed_copies(folder, moved_lane),
     SEEDS[:-1] + ["{dir}/routed.json"], 2, "is not in a seed_<n> folder"),
    ("floorplan seeds without rst", "floorplan", lambda folder: seed_copies(folder, moved_lane),
     SEEDS[:3] + SEEDS[6:], 2, "--compare needs --rst and draws no png"),
]
