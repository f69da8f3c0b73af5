# The trunk rule left at the minimum width on Metal4, as a create_ndr call that the tool misreads would leave it.
EXPECT = "not 2 times the minimum width on Metal4"


def damage(block):
    tech = block.getDb().getTech()
    rule = block.findNonDefaultRule("clock_trunk")
    metal4 = tech.findLayer("Metal4")
    rule.getLayerRule(metal4).setWidth(metal4.getWidth())
