# Port 0's pending credit count left without reset, so it starts unknown and keeps the credit output unknown.
import odb

EXPECT = "in0_credit is unknown"


def damage(block):
    master = block.getDb().findMaster("sg13g2_tiehi")
    tie = odb.dbInst_create(block, master, "damaged_reset_tie")
    high = odb.dbNet_create(block, "damaged_reset")
    tie.findITerm("L_HI").connect(high)
    for inst in block.getInsts():
        if inst.getName().replace("\\", "").startswith("g_port[0].u_port.credit_pending["):
            inst.findITerm("RESET_B").disconnect()
            inst.findITerm("RESET_B").connect(high)
