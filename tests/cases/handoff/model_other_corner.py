# The other corner's model in place of this one's, as a session with both corners loaded would leave the fast one.
EXPECT = "ns in the model"


def model(path):
    swap = {"_slow.lib": "_fast.lib", "_fast.lib": "_slow.lib"}
    for end, other in swap.items():
        if path.name.endswith(end):
            return path.with_name(path.name[: -len(end)] + other)
    raise ValueError(f"{path.name} names no corner")
