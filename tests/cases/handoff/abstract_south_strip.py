# Every blockage starts 6.93 um above the south edge, as the bounding box of the layout's shapes left it.
import re

EXPECT = "of the outline is not blocked"


def damage(text):
    return re.sub(r"RECT  0 0 (\S+) (\S+) ;", r"RECT  0 6.93 \1 \2 ;", text)
