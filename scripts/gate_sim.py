"""Gate-level simulations in Icarus: a scan shift through every chain, and a four-state reset of both domains."""
import argparse
import importlib.util
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

from openroad import Design, Tech

TOP = "levanzo_e2ec"
CONTROL_OUTPUTS = ("in0_credit", "in1_credit", "out0_valid", "out1_valid", "err_irq", "err_fatal", "reg_ack",
                   "reg_err")
SHIFT_PERIOD_NS = 40.0
CORE_PERIOD_NS = 7.5
REGISTER_PERIOD_NS = 20.0
RESET_CYCLES = 10
RUN_CYCLES = 400
Q_DELAY_NS = 0.1

parser = argparse.ArgumentParser()
parser.add_argument("test", choices=("scan", "reset"))
parser.add_argument("database", type=pathlib.Path)
parser.add_argument("--work", type=pathlib.Path, required=True)
parser.add_argument("--case", type=pathlib.Path, help="a bad input: damages the design in memory and must fail")
args = parser.parse_args()

tech = Tech()
for lef in ("TECH_LEF", "CELL_LEF", "MACRO_LEF"):
    tech.readLef(os.environ[lef])
for liberty in os.environ["LIB_SLOW"].split():
    tech.readLiberty(liberty)
design = Design(tech)
design.readDb(str(args.database))
block = design.getBlock()

case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    case.damage(block)

failures = []

# Netlist
args.work = args.work.resolve()
if args.work.exists():
    shutil.rmtree(args.work)
args.work.mkdir(parents=True)
fillers = sorted({inst.getMaster().getName() for inst in block.getInsts()
                  if inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL")})
netlist = args.work / "netlist.v"
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(fillers)}}} {netlist}")

# Cell models
# The kit's flops switch Q in the same time step as their clock, so a register behind a longer stretch of the
# zero-delay clock tree would take its neighbour's new value. A copy of the models gives Q a small delay.
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
cells = (kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
cells, delayed = re.subn(r"\b(buf|not)\s*\((Q|Q_N),", rf"\1 #{Q_DELAY_NS} (\2,", cells)
if not delayed:
    sys.exit("no flop output found in the cell models to delay")
(args.work / "cells.v").write_text(cells)
models = [args.work / "cells.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
          kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
          kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Ports
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    name, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
    direction, width = ports.get(name, (bterm.getIoType(), 0))
    ports[name] = (direction, max(width, bit + 1) if bit is not None else 0)


def declarations():
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "INPUT" else "wire"
        size = f"[{width - 1}:0] " if width else ""
        initial = " = 0" if direction == "INPUT" else ""
        lines.append(f"  {kind} {size}{name}{initial};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    return "\n".join(lines) + f"\n  {TOP} dut (\n{connections}\n  );\n"


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def passes_through(inst):
    return re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()) is not None


def inverts(inst):
    return inst.getMaster().getName().startswith("sg13g2_inv")


def next_flop(net, inverted=False, depth=0):
    """The scan flop whose SCD this net reaches through buffers and delay cells, and the inversion on the way."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SCD":
            return iterm.getInst(), inverted
        inst = iterm.getInst()
        if passes_through(inst) and depth < 32:
            out = next(i for i in inst.getITerms() if i.isOutputSignal())
            if out.getNet():
                found = next_flop(out.getNet(), inverted ^ inverts(inst), depth + 1)
                if found[0] is not None:
                    return found
    return None, inverted


def simulate(testbench):
    (args.work / "tb.v").write_text(testbench)
    image = args.work / "tb.vvp"
    compile_step = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "tb", str(args.work / "tb.v"),
                                   str(netlist)] + [str(model) for model in models],
                                  capture_output=True, text=True)
    if compile_step.returncode:
        sys.exit("iverilog failed:\n" + compile_step.stderr[-3000:])
    run_step = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=args.work)
    (args.work / "vvp.log").write_text(run_step.stdout + run_step.stderr)
    if run_step.returncode:
        sys.exit("vvp failed:\n" + (run_step.stdout + run_step.stderr)[-3000:])


if args.test == "scan":
    # Chains, traced from each scan input through the flops' SCD pins
    chains = {}
    for name in sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")):
        port = int(name[8:-1])
        net = block.findBTerm(name).getNet()
        length = 0
        inverted = False
        flop, step = next_flop(net) if net else (None, False)
        while flop is not None and length <= 20000:
            length += 1
            inverted ^= step
            net = flop.findITerm("Q").getNet()
            flop, step = next_flop(net) if net else (None, False)
        chains[port] = (length, inverted)
    if not chains:
        sys.exit("no scan_in ports")
    width = max(chains) + 1
    cycles = max(length for length, _ in chains.values()) + 64

    # Pattern and testbench
    # Both clocks shift together at the shift period, with scan enable and scan mode high.
    generator = random.Random(2026)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    (args.work / "pattern.hex").write_text("".join(f"{word:x}\n" for word in pattern))
    half = SHIFT_PERIOD_NS / 2
    testbench = f"""`timescale 1ns/10ps
module tb;
{declarations()}
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer out;
  initial begin
    $readmemh("pattern.hex", pattern);
    out = $fopen("scan_out.txt", "w");
    scan_en = 1;
    scan_mode = 1;
    rst_n = 1;
    reg_rst_n = 1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{half - 1};
      $fdisplay(out, "%b", scan_out);
      #1 clk = 1; reg_clk = 1;
      #{half} clk = 0; reg_clk = 0;
    end
    $fclose(out);
    $finish;
  end
endmodule
"""
    simulate(testbench)

    # Each chain returns its input after exactly its length, inverted where the chain inverts
    samples = (args.work / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        failures.append(f"{len(samples)} scan_out samples for {cycles} cycles")
    for port, (length, inverted) in sorted(chains.items()):
        if length == 0:
            failures.append(f"chain {port} reaches no flop")
            continue
        wrong = unknown = 0
        for cycle in range(length, len(samples)):
            bit = samples[cycle][width - 1 - port]
            want = (pattern[cycle - length] >> port & 1) ^ inverted
            if bit not in "01":
                unknown += 1
            elif int(bit) != want:
                wrong += 1
        if wrong or unknown:
            failures.append(f"chain {port} ({length} flops): {wrong} wrong and {unknown} unknown bits of "
                            f"{len(samples) - length}")
    print(f"scan shift: {len(chains)} chains, {sum(length for length, _ in chains.values())} flops, "
          f"{cycles} shift cycles, {len(failures)} chains failed")

else:
    # Both resets asserted with the clocks running, then released, then a run with every input held at zero
    testbench = f"""`timescale 1ns/10ps
module tb;
{declarations()}
  integer out;
  integer cycle;
  always #{CORE_PERIOD_NS / 2} clk = !clk;
  always #{REGISTER_PERIOD_NS / 2} reg_clk = !reg_clk;
  initial begin
    out = $fopen("controls.txt", "w");
    rst_n = 0;
    reg_rst_n = 0;
    #{RESET_CYCLES * REGISTER_PERIOD_NS};
    @(negedge clk) rst_n = 1;
    @(negedge reg_clk) reg_rst_n = 1;
    for (cycle = 0; cycle < {RUN_CYCLES}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(out, "%b", {{{', '.join(CONTROL_OUTPUTS)}}});
    end
    $fclose(out);
    $finish;
  end
endmodule
"""
    simulate(testbench)

    # No control output is unknown once both resets are released
    samples = (args.work / "controls.txt").read_text().split()
    if len(samples) != RUN_CYCLES:
        failures.append(f"{len(samples)} samples for {RUN_CYCLES} cycles")
    for index, name in enumerate(CONTROL_OUTPUTS):
        unknown = [cycle for cycle, word in enumerate(samples) if word[index] not in "01"]
        if unknown:
            failures.append(f"{name} is unknown in {len(unknown)} of {len(samples)} cycles after reset, "
                            f"first in cycle {unknown[0]}")
    print(f"reset: {len(CONTROL_OUTPUTS)} control outputs over {len(samples)} core cycles after both resets, "
          f"{len(failures)} unknown")

# Verdict
if case is not None:
    caught = [failure for failure in failures if case.EXPECT in failure]
    print(f"case {args.case.name}: " + ("caught: " + caught[0] if caught else f"not caught, failures {failures}"))
    sys.exit(0 if caught else 1)
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
