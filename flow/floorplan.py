"""Core outline: sized from the synthesized netlist until the RTL freeze, frozen since."""
import json
import math

import odb

import design as plan

tech, design, block = plan.open_design()

# ABC's buffers
# Timing repair after placement buffers what needs it, so the outline is sized without them.
design.evalTclString("remove_buffers")

# Area with every flop at its scan twin's
masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
twin = masters[plan.SCAN_TWIN]
twin_area = plan.microns(block, twin.getWidth()) * plan.microns(block, twin.getHeight())
cell_area = scan_area = macro_area = 0.0
cells = flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = plan.microns(block, master.getWidth()) * plan.microns(block, master.getHeight())
    if master.isBlock():
        macro_area += area
        continue
    cells += 1
    cell_area += area
    if plan.is_flop(master):
        flops += 1
        area = max(area, twin_area)
    scan_area += area

# Outline
site = plan.site_of(block)
site_width = plan.microns(block, site.getWidth())
row_height = plan.microns(block, site.getHeight())
sram = masters[plan.SRAM]
sram_width = plan.microns(block, sram.getWidth())
bank_row = plan.BANKS_PER_ROW * sram_width + 2 * plan.HALO_UM + plan.CORRIDOR_MIN_UM

core_area = (scan_area + macro_area) / plan.UTILIZATION
sized_width = max(math.sqrt(core_area * plan.ASPECT), bank_row)
sized_width = math.ceil(sized_width / site_width) * site_width
sized_height = math.ceil(sized_width / plan.ASPECT / row_height) * row_height
# The frozen outline stands whatever the netlist gives; the size that 52% would give is recorded beside it.
width, height = plan.FROZEN_CORE_UM
if abs(width / site_width - round(width / site_width)) > 1e-6 or abs(height / row_height - round(height / row_height)) > 1e-6:
    raise SystemExit(f"frozen core {width} x {height} um is not on the {site_width} x {row_height} um site grid")
if width < bank_row:
    raise SystemExit(f"frozen core width {width} um is narrower than the bank row ({bank_row:.2f} um)")

margin_x = plan.DIE_MARGIN_SITES[0] * site_width
margin_y = plan.DIE_MARGIN_SITES[1] * row_height
die = odb.Rect(0, 0, plan.dbu(block, width + 2 * margin_x), plan.dbu(block, height + 2 * margin_y))
core = odb.Rect(plan.dbu(block, margin_x), plan.dbu(block, margin_y),
                plan.dbu(block, margin_x + width), plan.dbu(block, margin_y + height))
design.getFloorplan().initFloorplan(die, core, site)

# Tracks
# The platform's tracks miss the cells' grid: Metal1 to Metal5 take the site width across and a ninth of the row
# height up, the top metals keep the platform's pitches.
for layer in plan.SIGNAL_LAYERS:
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {site_width} -y_offset 0 -y_pitch {row_height / 9:.2f}")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

utilization = (scan_area + macro_area) / (width * height)
record = {
    "cells": cells, "flops": flops, "cell_area_um2": round(cell_area, 1), "scan_area_um2": round(scan_area, 1),
    "macro_area_um2": round(macro_area, 1), "core_width_um": round(width, 3), "core_height_um": round(height, 3),
    "bank_row_um": round(bank_row, 3), "utilization": round(utilization, 4),
    "sized_core_width_um": round(sized_width, 3), "sized_core_height_um": round(sized_height, 3),
}
(plan.BUILD / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")
print("floorplan", json.dumps(record))

plan.write(design, "1_floorplan.odb")
