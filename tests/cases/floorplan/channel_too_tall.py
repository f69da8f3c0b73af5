# The north row moved up by 60 um, back to the channel of the floorplan before trial t7a.
EXPECT = "channel between the rows is 243.6 um"


def damage(block):
    shift = 60 * block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        for bank in range(4):
            if name.startswith(f"g_bank[{bank}].u_seq_bank.u_sram.u_macro"):
                inst.setPlacementStatus("PLACED")
                x, y = inst.getLocation()
                inst.setLocation(x, y + shift)
