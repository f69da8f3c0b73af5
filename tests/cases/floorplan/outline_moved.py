# The die grown by one row pitch at the north edge, as a netlist that outgrew the frozen outline would make it.
import odb

EXPECT = "not the frozen"


def damage(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + 3780))
