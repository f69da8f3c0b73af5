# Bank 5 turned back to R0, so its pins face the south edge instead of the channel.
EXPECT = "bank 5 is R0"


def damage(block):
    for inst in block.getInsts():
        if inst.getName().replace("\\", "").startswith("g_bank[5].u_seq_bank.u_sram.u_macro"):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
