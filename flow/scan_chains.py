"""Scan chains stitched by placed location, one clock domain to a chain."""
import odb

import design as plan

tech, design, block = plan.open_design("6_gplace.odb")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """Trace a clock pin back through buffers, inverters and clock gates to its port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        gate_clock = inst.findITerm("CLK") if inst.findITerm("GCLK") else None
        if gate_clock is not None:
            net = gate_clock.getNet()
        elif design.isBuffer(inst.getMaster()) or design.isInverter(inst.getMaster()):
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
        else:
            return None
    return None


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


# Scan flops by clock domain
domains = {}
for inst in block.getInsts():
    if inst.findITerm("SCD") is None:
        continue
    root = clock_root(inst.findITerm("CLK"))
    if root not in plan.SCAN_CLOCKS:
        raise SystemExit(f"scan flop {inst.getName()} is clocked from {root}, not from {plan.SCAN_CLOCKS}")
    domains.setdefault(root, []).append(inst)


# Synchronizer first stages
# A chain must not end on a flop whose data comes from another clock domain or a tie cell, which is the first
# stage of a synchronizer: the crossing check then fails after layout.
domain_of = {inst.getName(): root for root, insts in domains.items() for inst in insts}


def first_stage(inst, root):
    net = inst.findITerm("D").getNet()
    source = driver(net) if net else None
    if source is None:
        return True
    other = source.getInst()
    if other.getMaster().getName().startswith("sg13g2_tie"):
        return True
    return domain_of.get(other.getName(), root) != root


# Chains per domain
ports = sorted({int(b.getName()[8:-1]) for b in block.getBTerms() if b.getName().startswith("scan_in[")})
total = sum(len(insts) for insts in domains.values())
counts = {root: max(1, round(len(ports) * len(domains.get(root, [])) / total)) for root in plan.SCAN_CLOCKS}
counts[plan.SCAN_CLOCKS[0]] = len(ports) - sum(counts[root] for root in plan.SCAN_CLOCKS[1:])

def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


scan_enable = port_net("scan_en")
index = 0
for root in plan.SCAN_CLOCKS:
    flops = sorted(domains.get(root, []), key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))
    size = -(-len(flops) // counts[root])
    for start in range(0, len(flops), size):
        band = flops[start:start + size]

        # Each band runs west along its lower half and back east along its upper half, so that both ends of the
        # chain face the scan pins on the east edge.
        half = len(band) // 2
        chain = sorted(band[:half], key=lambda inst: -inst.getLocation()[0])
        chain += sorted(band[half:], key=lambda inst: inst.getLocation()[0])
        while first_stage(chain[-1], root):
            last_good = max(i for i, inst in enumerate(chain) if not first_stage(inst, root))
            chain.append(chain.pop(last_good))

        port = ports[index]
        previous = port_net(f"scan_in[{port}]")
        for position, inst in enumerate(chain):
            inst.findITerm("SCE").connect(scan_enable)
            inst.findITerm("SCD").connect(previous)
            previous = net_of(inst.findITerm("Q"), f"scan_chain_{port}_{position}")
        scan_out = block.findBTerm(f"scan_out[{port}]")
        scan_out.disconnect()
        scan_out.connect(previous)
        print(f"chain {port}: {len(chain)} flops on {root}")
        index += 1

if index != len(ports):
    raise SystemExit(f"{index} chains for {len(ports)} scan port pairs")

plan.write(design, "7_scan_chains.odb")
