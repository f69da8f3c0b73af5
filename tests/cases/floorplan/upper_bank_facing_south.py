# Bank 1 turned back to R0, so its pins face south across its SRAM, away from its logic.
EXPECT = "bank 1 is R0"


def damage(block):
    for inst in block.getInsts():
        if inst.getName().replace("\\", "").startswith("g_bank[1].u_seq_bank.u_sram.u_macro"):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
