# The root buffer's net rerouted as one straight 100 um run on Metal3.
import odb

EXPECT = "trunk wire on Metal3"


def damage(block):
    metal3 = block.getDb().getTech().findLayer("Metal3")
    run = 100 * block.getDbUnitsPerMicron()
    port = block.findBTerm("clk").getNet()
    root = next(iterm.getInst() for iterm in port.getITerms() if iterm.isInputSignal())
    net = next(iterm.getNet() for iterm in root.getITerms() if iterm.isOutputSignal())
    x, y = root.getLocation()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(metal3, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x + run, y)
        encoder.end()
    else:
        net.clearGuides()
        odb.dbGuide_create(net, metal3, metal3, odb.Rect(x, y, x + run, y + metal3.getPitch()), False)
