# The trunk rule taken off the root buffer's net, as the router does when it relieves congestion (GRT-0273).
EXPECT = "not under clock_trunk"


def damage(block):
    port = block.findBTerm("clk").getNet()
    root = next(iterm.getInst() for iterm in port.getITerms() if iterm.isInputSignal())
    net = next(iterm.getNet() for iterm in root.getITerms() if iterm.isOutputSignal())
    net.setNonDefaultRule(None)
