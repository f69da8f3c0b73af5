# Two neighbouring north pins trade places, which breaks the switch's interleaved order.
import odb

EXPECT = "north pins are not in the order"


def damage(block):
    first = block.findBTerm("in0_flit[3]")
    second = block.findBTerm("out0_flit[3]")
    shapes = {}
    for bterm in (first, second):
        pin = bterm.getBPins()[0]
        box = next(iter(pin.getBoxes()))
        shapes[bterm.getName()] = (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        odb.dbBPin_destroy(pin)
    for bterm, other in ((first, second), (second, first)):
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, *shapes[other.getName()])
        pin.setPlacementStatus("FIRM")
