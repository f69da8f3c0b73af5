"""Bank SRAMs in two rows of two pairs, every row's pins facing north."""
import odb

import design as plan

tech, design, block = plan.open_design("2_pins.odb")
core = block.getCoreArea()
site = plan.site_of(block)
banks = plan.banks(block)
sram = banks[0].getMaster()
width, height = sram.getWidth(), sram.getHeight()
halo = plan.dbu(block, plan.HALO_UM)


def on_sites(x, up=False):
    sites = -(-(x - core.xMin()) // site.getWidth()) if up else (x - core.xMin()) // site.getWidth()
    return core.xMin() + sites * site.getWidth()


def on_rows(y):
    rows = -(-(y - core.yMin()) // site.getHeight())
    return core.yMin() + rows * site.getHeight()


# Columns
# Each pair sits against its side of the core, so the corridor in the middle takes what the outline leaves.
columns = [
    core.xMin(),
    on_sites(core.xMin() + width + halo, up=True),
    on_sites(core.xMax() - 2 * width - halo),
    on_sites(core.xMax() - width),
]
corridor = columns[2] - (columns[1] + width)
if corridor < plan.dbu(block, plan.CORRIDOR_MIN_UM):
    raise SystemExit(f"corridor of {plan.microns(block, corridor):.1f} um is under {plan.CORRIDOR_MIN_UM} um")

# Rows
# Both rows are mirrored, so every bank's pins face north: the south row's into the channel, the north row's into
# the area above it, where its bank logic and the datapath sit.
south, north = plan.bank_rows(block, sram)
south_y = plan.dbu(block, south)
north_y = on_rows(plan.dbu(block, north))
for bank, inst in sorted(banks.items()):
    upper = bank < plan.BANKS_PER_ROW
    inst.setOrient("MX")
    inst.setLocation(columns[bank % plan.BANKS_PER_ROW], north_y if upper else south_y)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"bank {bank}: {inst.getName()} {inst.getOrient()} at "
          f"({plan.microns(block, box.xMin()):.2f}, {plan.microns(block, box.yMin()):.2f})")

# Rows under the banks and their halos
design.evalTclString(f"cut_rows -halo_width_x {plan.HALO_UM} -halo_width_y {plan.HALO_UM}")

# Corridor mouths
# Soft blockages keep ordinary logic out of both ends of the corridor, where the broadcast and verdict buses
# enter it; repair buffers may still go there.
left = columns[1] + width
right = columns[2]
depth = plan.dbu(block, plan.MOUTH_DEPTH_UM)
for edge in (north_y, north_y + height):
    blockage = odb.dbBlockage_create(block, left, edge - depth, right, edge + depth)
    blockage.setSoft()

plan.write(design, "3_macros.odb")
