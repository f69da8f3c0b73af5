# The root buffer's net rerouted as one straight run on Metal3 between its first two pins.
import odb

EXPECT = "trunk wire on Metal3"


def damage(block):
    metal3 = block.getDb().getTech().findLayer("Metal3")
    port = block.findBTerm("clk").getNet()
    root = next(iterm.getInst() for iterm in port.getITerms() if iterm.isInputSignal())
    net = next(iterm.getNet() for iterm in root.getITerms() if iterm.isOutputSignal())
    pins = [iterm.getInst().getLocation() for iterm in net.getITerms()][:2]
    (x1, y1), (x2, _) = pins
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(metal3, "ROUTED")
        encoder.addPoint(x1, y1)
        encoder.addPoint(x2, y1)
        encoder.end()
    else:
        net.clearGuides()
        odb.dbGuide_create(net, metal3, metal3, odb.Rect(min(x1, x2), y1, max(x1, x2) + 7200, y1 + 7200), False)
