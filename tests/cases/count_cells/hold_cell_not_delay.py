# A logic gate under a hold cell's name, which must not be counted as a delay cell.
import odb

EXPECT = "hold999999 is named as one of the hold delay cells but is a sg13g2_nor2_1"


def damage(block):
    master = block.getDataBase().findMaster("sg13g2_nor2_1")
    odb.dbInst_create(block, master, "hold999999")
