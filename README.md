# Levanzo-E2EC

Levanzo-E2EC is the end-to-end transport checker at one egress of an automotive safety fabric. It takes two 144-bit
credit links from the switch's output arbiter to the link drivers, cut-through at one flit per cycle, and checks every
packet on the way: the SEC-DED code of its 64-bit header, its CRC-32, its route against a parity-protected table, and
its place in its stream's sequence, tracked for 32 initiators x 64 transaction IDs in eight 256x32 SRAMs. Each tail
leaves with a verdict code, and errors go to a log, saturating counters and two interrupt outputs. The block is flat,
on IHP SG13G2 at 133 MHz.

![Final layout](runs/final.png)

The picture shows the final database of run r9: cell density in grey without fillers, the eight SRAMs in blue, the
corridor's soft blockages in yellow, and the switch's pins along the north edge.

**Status: not signed off.** The outline is frozen (below). The latest full run is r9, `make signoff THREADS=14
SIGNOFF_ARGS=--record` of d954b19 in a clean clone with an empty build folder (runs/full_pass.rst,
runs/r9_signoff.txt):

    SIGNOFF FAIL levanzo_e2ec (not signed off): 23 passed; failed: rtl, routing, lvs; open: slack, electrical

`rtl` failed only on its pending row, which had nothing left under it (the flow keeps the RTL's state encoding now),
and the row is removed since. Equivalence, gate-level simulation, bench, coverage, mutants, antenna, parasitics,
grid, macros, clocks, constraints, power, IR drop and the kit's DRC deck (density not checked) pass.
`slack` is open at -0.125 ns on one endpoint and `electrical` at one SRAM input 9% over its slew limit. `routing` and
`lvs` fail on one Metal5 short between a net that the ECO added and the `VDD` stripe at the top edge of bank 3's SRAM.
Of the own checks, only the clock trunk check misses.

r9 was the first run whose routed database met setup (+0.075 ns before the ECO), after global route began to repair
on estimates scaled to the sign-off corners with a margin of 0.25 ns. Two SRAM inputs missed hold by 0.031 ns and 26
pins their slew limit by up to 9%, so the ECO repaired and routed every net again, which cost 0.2 ns of setup and left
the short. The commits after d954b19 take the route stage's figures from read-back parasitics, count fanout in the ECO
as sign-off does, and give each eighth of the egress flit its own read pointer copy (fb1f549, an RTL change after the
freeze: trial t9 reached global route at +0.062 ns, where r9 had -0.160 ns). No final database of the current commit
exists yet.

The table gives every target of the requirements against its latest measured figure, with the run that measured it
(runs/index.rst). The bench figures come from the sign-off command's bench check, and coverage and mutants from its
coverage and mutation checks, on the named commit. Open items stand in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, packets of five flits or more | 1 flit per cycle per port (100%) | 100% on both ports (100% with one port on one bank) | bench, d25811b (sign-off of r2); bench passes on ee60baf (r5) and f083587 (r6) |
| latency of a flit, no bank conflict | at most 8 cycles | 7 cycles | bench, d25811b (sign-off of r2); bench passes on ee60baf (r5) and f083587 (r6) |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | coverage, 04130c5 (RTL of d2682b6); coverage passes on ee60baf (r5) and f083587 (r6) |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20; the survivor clears port 1's ENTRY_PARITY counter, which no input can raise from zero, since every SRAM word is written with its parity | mutants, 04130c5 (RTL of d2682b6); mutants pass on ee60baf (r5) and f083587 (r6) |
| core clock | 133 MHz (7.5 ns) at 1.08 V, 125 C, aging and 5% OCV | sign-off: -0.125 ns, 1 of 23,949 endpoints (port 0's read pointer copy to `out0_flit[113]`; open item); +0.075 ns on the routed database before the ECO (flow's extraction) | r9, d954b19 |
| register clock | 50 MHz (20 ns), asynchronous | sign-off, func: setup +6.81 ns slow; hold +0.330 ns slow, +0.086 ns fast | r5, ee60baf (same database in r6) |
| scan shift | 25 MHz (40 ns) | sign-off, shift mode: setup +25.80 ns slow on clk; hold +0.115 ns slow, +0.040 ns fast | r5, ee60baf |
| hold, both corners | met after extraction | sign-off: met in both modes at every corner it times (final database: +0.161 ns slow, +0.048 ns fast, flow's extraction) | r9, d954b19 |
| standard cells | about 33,000 (estimate); corrected plan about 52,000 from synthesis (specification, Size) | 51,796 cells and 11,291 flip-flops from synthesis (r7); 52,048 and 11,292 (r5), 52,046 in sign-off's size check (at most 99,000, r6); 76,247 in r5's final database, 24,201 of them added by the flow (runs/cell_count.rst); 75,975 in r9's final database; fb1f549 adds 128 flip-flops (11,419 from synthesis, trial t9) | r5, r6, r7, r9, t9 |
| SRAMs | eight 256x32 | eight RM_IHPSG13_1P_256x32_c2_bm_bist | r5 |
| starting utilization | 52% | 51.99% at floorplan (`make check-utilization`), 65.31% final (r5), 65.10% final (r9) | r5, r9 |
| outline | 3:2, switch on the long north edge | 2,086.56 x 1,391.04 um core, frozen | r5 |
| core clock skew / insertion | 0.6 ns / 2.7 ns | final database, maximum RC: 0.407 ns / 2.487 ns over 11,219 registers (`make check-clock`) | r9, d954b19 |
| static IR drop | 3% per rail | sign-off: 0.19% (2.3 mV) on VDD, 0.13% (1.6 mV) on VSS, static, fed at the TopMetal1 pins | r5 (ir passes again in r6) |
| routing | no overflow, no DRC marker, signals on Metal1 to Metal5 | global route without overflow; sign-off's routing and LVS checks fail on one Metal5 short left by the ECO's route; antenna and parasitics pass (r9). In r5 and r6 routing and LVS passed and the kit's DRC deck found no violation (density not checked) | r9, d954b19; r5, r6 |
| clock trunk on Metal4 and Metal5 at double width and spacing | all trunk wire | final database: 201,372.9 of 218,568 um on Metal4 and Metal5, and 935.9 um on Metal2 and 2,356.8 um on Metal3 beyond pin access; `make check-trunk` fails (open item) | r9, d954b19 |

## RTL freeze

The RTL is frozen at d2682b6. The outline that 52% starting utilization gives for it (51.99% at the floorplan, 52,048
cells and 11,292 flip-flops from synthesis) is fixed from then on:

| | width | height |
|---|---|---|
| die | 2,105.76 um | 1,406.16 um |
| core | 2,086.56 um | 1,391.04 um |

The flow sets this core (the frozen outline in `flow/design.py`) instead of sizing it again from each netlist, and
the floorplan check, which CI runs, fails on any database whose die or core differs. After the freeze, an RTL change
needs a reason from a report, a review finding or a failing test, named in its commit. The one such change so far is
fb1f549 (eight read pointer copies in each port, for r9's egress setup miss). Coverage (sign-off's coverage check, 90%
of lines and branches) runs in CI.

## Running

The test command, which CI runs from a clean checkout:

    bash .ci/run

It calls `make ci`, which runs

- `signoff run signoff/levanzo_e2ec.toml --only lock,design,bench,coverage,mutants` (the sign-off command's lock, design,
  testbench, coverage and mutation checks),
- `make ci-flow`: synthesis, floorplan, pins, macros, scan replacement, power grid, global placement and scan chain
  stitching, then the constraint checks of both modes (no unconstrained endpoint, no constraint that matches nothing),
  the layout check (legal macros, every supply pin connected) and `scripts/check_floorplan.py`, which holds the placed
  design to the floorplan and scan targets and is shown to fail on each case in `tests/cases/floorplan/`,
- `signoff run --early` on the stitched database,
- `make ci-sizes`: the bench at 24 and 40 initiators, built from a copy of the RTL with the top's default changed
  (runs/sizes.rst).

Other targets:

| target | what it builds or checks |
|---|---|
| `make flow` | synthesis through detailed placement and the placed timing report |
| `make cts`, `make groute`, `make route` | clock gates split by placement and the clock trees; global route with repair and antennas; fill and detailed route |
| `make eco` | repair of a setup, hold, slew, capacitance or fanout miss on the extracted routed database, then a new detailed route of every net from its guides (passes the database on unchanged when nothing misses) |
| `make final`, `make gds` | final database, DEF, netlist and parasitics (as extracted, and at maximum and minimum RC); the GDS streamed from the final DEF |
| `make handoff` | the hand-off views in `build/flow/levanzo_e2ec/handoff/`: GDS, netlist, parasitics (three views), abstract LEF, a timing model for the slow, typical and fast corners (each written in a session of its own, from the functional SDC without its driving cell), both SDC files, the pin order and the grade set-up with its generator |
| `make signoff` | every stage from a clean checkout to the hand-off views, then `signoff run signoff/levanzo_e2ec.toml` with the project's own checks below running beside it; it fails if any part fails, after running all of them. From an empty build folder it took 5 hours 15 minutes on 14 threads (run r9), 1 hour 52 minutes of it in the command. `make -n signoff` starts nothing |
| `make check-trunk` | all clock-trunk wire on Metal4 and Metal5 under the double-width, double-spacing rule (OpenDB) |
| `make check-clock` | core clock skew and insertion delay over the core registers against 0.6 ns and 2.7 ns |
| `make check-scan` | a scan shift through every chain, in Icarus, on the netlist of the final database |
| `make check-reset` | a four-state simulation in Icarus in which no control output is unknown after either reset |
| `make check-utilization` | utilization of the scan netlist against the 52% start |
| `make backend-cases` | each of those checks run on the bad inputs under `tests/cases/`, each of which must fail |
| `make sizes-cases` | the bench at 40 initiators on RTL copies whose banks 8 and 9 send their sweep events in the wrong cycle (`tests/cases/sizes/`), each of which must fail |
| `make picture`, `make model` | the layout picture; the Murphi models of the sequence tracker (outside CI; installs the Debian package rumur if it is missing) |

The sign-off command, not these checks, decides sign-off; the checks cover what it does not measure. Each prints its
figure, and a miss stands in `signoff/pending` under a key without a colon.

## Known weaknesses

Besides the open items in `signoff/pending`:

- The ECO routes every net again from its guides. In run r9 it took 102 minutes, turned +0.075 ns of setup on the
  routed database into -0.125 ns, and left a Metal5 short between a new net and the `VDD` stripe at the top edge of
  bank 3's SRAM (the ECO of run r8, which routed only the changed nets, stopped on the same kind of short). Routing
  only the changed nets left open nets in runs r2, r3 and r8. Reaching the routed database without a miss, so that
  the ECO passes it on, is the open way round both.
- Global route's hold repair reaches +0.05 ns, and legalization, the incremental route and the antenna diodes after
  it take up to 0.1 ns off at SRAM data inputs (r9, t9). A larger margin (trial t8) had given no result after 100
  minutes on 2 threads.
- The egress read pointer copies of fb1f549 are an RTL change after the freeze. Sign-off's bench, coverage and
  mutation checks pass on it (t9); its equivalence, `rtl` and timing on extracted wires have not run.
- The detailed router takes short clock trunk nets off their Metal4 guides (the `clock_trunk` row).
- `make signoff` from an empty build folder took 5 hours 15 minutes on 14 threads (run r9): 3 hours 23 minutes to
  the sign-off command, 102 minutes of it in the ECO, and 1 hour 52 minutes in the command.
- Sign-off's DRC check does not check density.
- Sign-off's lock check compares the locked limits only in the working checkout; in CI and release clones it is not
  applicable.
- Port 1's ENTRY_PARITY counter cannot be raised from the ports (the surviving mutant), and the sizes of 24 and 40
  initiators are simulated only (`make ci-sizes`), never synthesized or placed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts' platform folder
under `$FLOW_HOME` (read for the kit's views, never copied). `make model` needs rumur from Debian.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review (`design_review.rst`) |
| `rtl/` | the RTL, one module per file; `e2ec_pkg.sv` holds the shared types and codes |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the flow's stages, the grade set-up generator and the pin order |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs, their records, report excerpts and pictures |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
