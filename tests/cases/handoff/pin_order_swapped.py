# Two neighbours of the north row listed the other way round, as a hand edit of the order would leave them.
EXPECT = "out0_flit[5] is placed where the order has in1_flit[5]"


def damage(lines):
    first = lines.index("north out0_flit[5]")
    second = lines.index("north in1_flit[5]")
    lines[first], lines[second] = lines[second], lines[first]
    return lines
