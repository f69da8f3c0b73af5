# The core loses a tenth of its height, as if the outline had been sized without the scan flops.
import odb

EXPECT = "utilization at floorplan is"


def damage(block):
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 10))
