# A row put back under the halo of bank 2, where logic would crowd its pins.
import odb

EXPECT = "reaches into bank 2"


def damage(block):
    site = next(iter(block.getRows())).getSite()
    for inst in block.getInsts():
        if inst.getName().replace("\\", "").startswith("g_bank[2].u_seq_bank.u_sram.u_macro"):
            box = inst.getBBox()
            odb.dbRow_create(block, "damaged_row", site, box.xMin(), box.yMin() - site.getHeight(), "R0",
                             "HORIZONTAL", 20, site.getWidth())
