# One register of a chain with its scan enable tied low, so it loads its functional input while the chain shifts.
import odb

EXPECT = "wrong and"


def damage(block):
    master = block.getDb().findMaster("sg13g2_tielo")
    tie = odb.dbInst_create(block, master, "damaged_scan_enable_tie")
    low = odb.dbNet_create(block, "damaged_scan_enable")
    tie.findITerm("L_LO").connect(low)
    flops = sorted((inst for inst in block.getInsts() if inst.findITerm("SCE") is not None and
                    inst.getMaster().getName().startswith("sg13g2_sdf")), key=lambda inst: inst.getName())
    victim = flops[len(flops) // 2]
    victim.findITerm("SCE").disconnect()
    victim.findITerm("SCE").connect(low)
