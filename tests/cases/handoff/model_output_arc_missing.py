# The clock-to-output arc of err_irq left out, as a model written with the port unconstrained would have it.
import re

EXPECT = "arrival err_irq clk rise 0.020: no arc in the model"


def damage(text):
    pattern = r'(pin\("err_irq"\) \{(?:(?!pin\().)*?)      timing\(\) \{.*?\n      \}\n'
    return re.sub(pattern, r"\1", text, count=1, flags=re.S)
