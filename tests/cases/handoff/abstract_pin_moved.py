# The core clock pin one Metal2 track to the east of where the layout has it.
import re

EXPECT = "clk: 1 shapes in the abstract"


def damage(text):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;"
    return re.sub(r"(  PIN clk\n(?:.*\n)*?\s+RECT  )([^;]+);", shift, text, count=1)
