# The trunk rule taken off the net that reg_clk's root buffer drives: the register clock's trunk is held to the rule
# as the core clock's is.
EXPECT = "reg_clk: 1 trunk nets are not under clock_trunk"


def damage(block):
    port = block.findBTerm("reg_clk").getNet()
    root = next(iterm.getInst() for iterm in port.getITerms() if iterm.isInputSignal())
    net = next(iterm.getNet() for iterm in root.getITerms() if iterm.isOutputSignal())
    net.setNonDefaultRule(None)
