# A gate that no step of the flow names, as a new command or a hand edit would leave it.
import odb

EXPECT = "no rule matches spare_nand_0"


def damage(block):
    master = block.getDataBase().findMaster("sg13g2_nand2_1")
    odb.dbInst_create(block, master, "spare_nand_0")
