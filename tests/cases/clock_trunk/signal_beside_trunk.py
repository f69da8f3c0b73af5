# A signal wire on Metal4 laid 0.22 um beside a trunk wire: clear of the layer's own spacing (0.21 um), inside the
# rule's double spacing (0.42 um).
import odb

EXPECT = "case_signal_beside_trunk"


def damage(block):
    tech = block.getDb().getTech()
    metal4 = tech.findLayer("Metal4")
    unit = block.getDbUnitsPerMicron()
    gap = int(0.22 * unit)
    half = metal4.getWidth() // 2
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != "clock_trunk" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                box = item.shape
                if box.isVia() or box.getTechLayer().getName() != "Metal4":
                    continue
                if max(box.getDX(), box.getDY()) < 5 * unit:
                    continue
                signal = odb.dbNet_create(block, "case_signal_beside_trunk")
                wire = odb.dbWire_create(signal)
                encoder = odb.dbWireEncoder()
                encoder.begin(wire)
                encoder.newPath(metal4, "ROUTED")
                if box.getDX() > box.getDY():
                    y = box.yMax() + gap + half
                    encoder.addPoint(box.xMin() + unit, y)
                    encoder.addPoint(box.xMin() + 3 * unit, y)
                else:
                    x = box.xMax() + gap + half
                    encoder.addPoint(x, box.yMin() + unit)
                    encoder.addPoint(x, box.yMin() + 3 * unit)
                encoder.end()
                return
    raise RuntimeError("no trunk wire on Metal4 of 5 um or more")
