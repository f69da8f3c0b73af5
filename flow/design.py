"""Shared set-up for the OpenDB stages: kit views, the build folder and the plan's sizes."""
import os
import pathlib
import re

import odb
from openroad import Design, Tech

BUILD = pathlib.Path(os.environ.get("BUILD_DIR", "build/flow/levanzo_e2ec"))
TOP = os.environ.get("DESIGN_TOP", "levanzo_e2ec")

# Floorplan plan
UTILIZATION = 0.52
ASPECT = 1.5
SCAN_TWIN = "sg13g2_sdfrbpq_1"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BANKS_PER_ROW = 4
HALO_UM = 20.0
CORRIDOR_MIN_UM = 120.0
CHANNEL_ROWS_UM = 140.0
MOUTH_DEPTH_UM = 20.0
DIE_MARGIN_SITES = (20, 2)
# Core outline frozen with the RTL at d2682b6, from 52% utilization of that RTL's first netlists (51.99% at the
# floorplan). Later netlists of the same RTL are placed in it unchanged.
FROZEN_CORE_UM = (2086.56, 1391.04)

# Scan chains take the scan ports in this order of clocks, so the register clock's chain is the last.
SCAN_CLOCKS = ("clk", "reg_clk")

# Layers
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIN_LAYER = {"north": "Metal2", "west": "Metal3", "east": "Metal3"}

BANK_NAME = re.compile(r"g_bank\\?\[(\d+)\\?\]\.u_seq_bank\.u_sram\.u_macro$")


def open_design(stage=None):
    """Read the kit's views and either the synthesized netlist or the database of an earlier stage."""
    tech = Tech()
    for lef in ("TECH_LEF", "CELL_LEF", "MACRO_LEF"):
        tech.readLef(os.environ[lef])
    for liberty in os.environ["LIB_SLOW"].split():
        tech.readLiberty(liberty)
    design = Design(tech)
    if stage is None:
        design.readVerilog(str(BUILD / "synth.v"))
        design.link(TOP)
    else:
        design.readDb(str(BUILD / stage))
    return tech, design, design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def banks(block):
    """The SRAM of each bank, found by master and numbered from its hierarchical name."""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        match = BANK_NAME.search(inst.getName())
        if not match:
            raise SystemExit(f"SRAM {inst.getName()} is not at a bank's place in the hierarchy")
        found[int(match.group(1))] = inst
    if sorted(found) != list(range(2 * BANKS_PER_ROW)):
        raise SystemExit(f"expected banks 0 to {2 * BANKS_PER_ROW - 1}, found {sorted(found)}")
    return found


def bank_rows(block, sram):
    """Lower edge of the south and the north bank row, in microns: the south row sits on the core's edge."""
    core = block.getCoreArea()
    height = microns(block, sram.getHeight())
    south = microns(block, core.yMin())
    north = south + height + 2 * HALO_UM + CHANNEL_ROWS_UM
    return south, north


def site_of(block):
    row = next(iter(block.getRows()), None)
    if row is not None:
        return row.getSite()
    for lib in block.getDb().getLibs():
        site = lib.findSite("CoreSite")
        if site:
            return site
    raise SystemExit("no CoreSite in the cell library")


def write(design, stage):
    design.writeDb(str(BUILD / stage))
