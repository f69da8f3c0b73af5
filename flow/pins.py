"""Pins in the switch's order on the north edge, register port and time base on the west, scan on the east."""
import pathlib

import odb

import design as plan

tech, design, block = plan.open_design("1_floorplan.odb")
die = block.getDieArea()
db_tech = block.getDb().getTech()

# Order
order = {"north": [], "west": [], "east": []}
for line in pathlib.Path(__file__).with_name("pin_order.txt").read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    edge, name = line.split()
    order[edge].append(name)

ports = {bterm.getName() for bterm in block.getBTerms()}
listed = [name for names in order.values() for name in names]
missing = sorted(ports - set(listed))
unknown = sorted(set(listed) - ports)
doubled = sorted({name for name in listed if listed.count(name) > 1})
if missing or unknown or doubled:
    raise SystemExit(f"pin order does not match the ports: missing {missing[:8]}, unknown {unknown[:8]}, twice {doubled[:8]}")

# Spans
# The side pins stay above the bank rows, beside the logic that they serve.
masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
sram = masters[plan.SRAM]
_, north_row = plan.bank_rows(block, sram)
side_low = plan.dbu(block, north_row + plan.microns(block, sram.getHeight()) + 2 * plan.HALO_UM)
end_gap = plan.dbu(block, plan.HALO_UM)
spans = {
    "north": (die.xMin() + end_gap, die.xMax() - end_gap),
    "west": (die.yMax() - end_gap, side_low),
    "east": (die.yMax() - end_gap, side_low),
}


def track_grid(layer, vertical):
    grid = block.findTrackGrid(layer)
    return grid.getGridX() if vertical else grid.getGridY()


for edge, names in order.items():
    layer = db_tech.findLayer(plan.PIN_LAYER[edge])
    vertical = edge == "north"
    tracks = track_grid(layer, vertical)
    start, end = spans[edge]
    lo, hi = min(start, end), max(start, end)
    usable = [t for t in tracks if lo <= t <= hi]
    step = len(usable) / len(names)
    if step < 2:
        raise SystemExit(f"{edge} edge has {len(usable)} tracks for {len(names)} pins")
    if start > end:
        usable.reverse()
    width = layer.getWidth()
    length = plan.dbu(block, 1.0)
    for index, name in enumerate(names):
        centre = usable[int((index + 0.5) * step)]
        bpin = odb.dbBPin_create(block.findBTerm(name))
        if edge == "north":
            odb.dbBox_create(bpin, layer, centre - width // 2, die.yMax() - length, centre + width // 2, die.yMax())
        elif edge == "west":
            odb.dbBox_create(bpin, layer, die.xMin(), centre - width // 2, die.xMin() + length, centre + width // 2)
        else:
            odb.dbBox_create(bpin, layer, die.xMax() - length, centre - width // 2, die.xMax(), centre + width // 2)
        bpin.setPlacementStatus("FIRM")
    print(f"{edge}: {len(names)} pins on {layer.getName()}, {plan.microns(block, int(step) * (tracks[1] - tracks[0])):.2f} um apart")

plan.write(design, "2_pins.odb")
