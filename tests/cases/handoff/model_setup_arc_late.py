# The setup constraint of in0_valid 20 ps above what the database needs, as a rounded or stale arc would leave it.
import re

EXPECT = "slack in0_valid clk setup rise"


def damage(text):
    def later(match):
        return f'{match.group(1)}{float(match.group(2)) + 0.020:.6f}")'
    pattern = r'(pin\("in0_valid"\) \{(?:(?!pin\().)*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)"\)'
    return re.sub(pattern, later, text, count=1, flags=re.S)
