# The core clock's reference register named as it was in an earlier netlist.
import re

EXPECT = "func.sdc: "


def damage(mode, text):
    if mode != "func":
        return text
    return re.sub(r"-clock clk -reference_pin \[get_pins \{[^}]*\}\]",
                  "-clock clk -reference_pin [get_pins {u_gone/stored_reg/CLK}]", text, count=1)
