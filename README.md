# Levanzo-E2EC

Levanzo-E2EC is the end-to-end transport checker at one egress of an automotive safety fabric. It takes two 144-bit
credit links from the switch's output arbiter to the link drivers, cut-through at one flit per cycle, and checks every
packet on the way: the SEC-DED code of its 64-bit header, its CRC-32, its route against a parity-protected table, and
its place in its stream's sequence, tracked for 32 initiators x 64 transaction IDs in eight 256x32 SRAMs. Each tail
leaves with a verdict code, and errors go to a log, saturating counters and two interrupt outputs. The block is flat,
on IHP SG13G2 at 133 MHz.

![Release layout](runs/release_1_1.png)

The picture shows the final database of the release run r16 of release 1.1: cell density in grey without fillers, the
eight SRAMs in blue, the corridor's soft blockages in yellow, and the switch's pins along the north edge.

**Status: release 1.1 (89e2119, release run r16) is the last signed-off release, but its grade set-up was short of
the requirements in two ways, and the layout that mends them (run r17) is not signed off.** r16 timed setup with the
late clock cells at 1.05, without the 6% aging derate, and left `reg_clk`'s trunk outside the trunk rule and the trunk
check. From c31052a late clock cells carry the aging at the slow and typical corners (1.11), and stay fresh at the fast
corner, where hold binds; from ded05ba both clocks' trunks are under the rule and `make check-trunk` measures both.
Run r17 (flow of c5ccf22, runs/full_pass.rst) laid release 1.1's RTL out again with them. Its sign-off times both modes
at every corner with the aged clock and passes every timing item (`func` setup +0.0372 ns at the slow corner, hold
+0.0735 ns at the fast one), routing, LVS and IR drop, but fails `electrical` on two pins of one net at 1.012 ns of slew
against 1 ns, which the timing ECO's reroute left, and the own check `make check-clock` misses with the aged clock
cells (skew 0.630 ns, insertion 2.785 ns). Release 1.2's ECO on r17's database is not signed off either: it fails routing and DRC (one Metal2 spacing), setup by
0.0018 ns at the read data of 0x00C, the same two slew pins, and its own goals (460 cells added, 1,067 nets rerouted).
`signoff/pending` lists every miss.

The routed database alone misses setup (-0.202 ns in r16, -0.610 ns in r17 with the aged clock). The ECO stage repairs
it on the extracted parasitics and routes every net but the trunk again, to +0.0066 ns (r16) and +0.0372 ns (r17).

The table gives every target of the requirements against its measured figure, with the run and commit that measured
it (runs/index.rst). The bench figures come from the sign-off command's bench check, and coverage and mutants from its
coverage and mutation checks. Open items stand in `signoff/pending`, which holds r17's misses.

| target | specification | measured | run |
|---|---|---|---|
| throughput, packets of five flits or more | 1 flit per cycle per port (100%) | 100% on both ports (100% with one port on one bank) | bench, r16, 89e2119 |
| latency of a flit, no bank conflict | at most 8 cycles | 7 cycles | bench, r16, 89e2119 |
| coverage | 90% of lines and branches | passes (sign-off's coverage check); 99.5% of lines, 98.8% of branches were measured on 04130c5 (RTL of d2682b6) | coverage, r16, 89e2119; 04130c5 |
| mutants | 26 of 30, and 14 of 20 in control logic | passes (sign-off's mutation check); 30 of 30 and 19 of 20 on 04130c5, the survivor clearing port 1's ENTRY_PARITY counter, which no input can raise from zero, since every SRAM word is written with its parity | mutants, r16, 89e2119; 04130c5 |
| core clock | 133 MHz (7.5 ns) at 1.08 V, 125 C, aging and 5% OCV | sign-off with aged clock cells: +0.0372 ns (`g_port[0].u_port.verdict_select[8]` to `out0_flit[4]`), 54,639 timed endpoints. r16 (release 1.1) had +0.0066 ns with clock cells at 5% OCV only | r17, c5ccf22; r16, 89e2119 |
| register clock | 50 MHz (20 ns), asynchronous | sign-off's slack check, which times both clocks in each mode: met at every corner; its port skew on `reg_clk` 0.038 ns (at most 0.6) | r16, 89e2119 |
| scan shift | 25 MHz (40 ns) | sign-off, `shift`: setup +6.41 ns slow; hold +0.128 ns slow, +0.053 ns fast; removal of `rst_n` +0.258 ns fast, repaired by the flow from b403f64 (r14: +0.0012 ns); the thinnest removal item is `reg_rst_n`, +0.059 ns fast | r16, 89e2119 |
| hold, both corners | met after extraction | sign-off: met in both modes at every corner (`func`: +0.1325 ns slow, +0.1031 ns typical, +0.0735 ns fast; r16: +0.128, +0.099, +0.053 ns) | r17, c5ccf22; r16, 89e2119 |
| standard cells | about 33,000 (estimate); corrected plan about 52,000 from synthesis (specification, Size) | 53,269 in sign-off's size check (buffers and ties aside; at most 99,000); 51,796 cells and 11,291 flip-flops from synthesis at the freeze (r7); 11,419 flip-flops with fb1f549; 77,962 in the final database (r16; runs/cell_count.rst gives r14's breakdown) | r7, r16 |
| SRAMs | eight 256x32 | eight RM_IHPSG13_1P_256x32_c2_bm_bist | r16, 89e2119 |
| starting utilization | 52% | 52.52% at floorplan (`make check-utilization`), 65.99% final | r16, 89e2119 |
| outline | 3:2, switch on the long north edge | 2,086.56 x 1,391.04 um core, frozen | r16, 89e2119 |
| core clock skew / insertion | 0.6 ns / 2.7 ns | missed in r17: 0.630 ns / 2.785 ns over 11,347 registers at the slow corner with maximum RC and aged clock cells (`make check-clock`); r16, with clock cells at 5% OCV only: 0.494 / 2.544 ns | r17, c5ccf22; r16, 89e2119 |
| static IR drop | 3% per rail | sign-off: 0.17% (2.07 mV) on VDD, 0.15% (1.81 mV) on VSS, static, fed at the TopMetal1 pins, 98.96 mW | r16, 89e2119 |
| routing | no overflow, no DRC marker, signals on Metal1 to Metal5 | global route without overflow; sign-off's routing (no open, short or rule violation, nothing above Metal5) and LVS pass, and the kit's DRC deck (862 rules) found no violation (density not checked) | r16, 89e2119 |
| clock trunk on Metal4 and Metal5 at double width and spacing | all trunk wire | final database of r17: all 223,441.6 um on Metal4 and Metal5, 221,599.8 um of `clk`'s 2,701 trunk nets and 1,841.9 um of `reg_clk`'s 27; no other wire on those layers closer than 0.42 um to it (160,696 shapes measured); `make check-trunk`, which now measures both clocks, passes, and its new case on `reg_clk` fails as it must. r16 measured `clk` only (221,255.6 um) | r17, c5ccf22 |

## Release 1.2, entry parity injection (in progress, not released)

Release 1.2 adds the register `ENTRY_INJECT` at 0x00C (interface, Entry parity injection), so that a start-up test can
make one sequence entry of a chosen bank store a wrong parity bit and then see the port's or the sweeper's
ENTRY_PARITY check report it. It is a functional ECO on release 1.1's final database. The frozen RTL and flow stay as
they are and `make` still builds release 1.1; `eco/entry_inject.patch` changes a copy of the RTL, the reference model
and the testbench, and the ECO stages (`flow/eco_logic.py`, `flow/eco_place.py`, `flow/eco_place.tcl`,
`flow/eco_route.tcl`) copy the changed logic into release 1.1's final database:

| step | what it does |
|---|---|
| `make eco-source`, `make eco-synth` | the patched copy under `build/eco/src`, synthesized by the frozen script |
| `make eco-logic` | both netlists simulated on shared values; each endpoint that differs repaired by one gate where an existing or cheap signal fits (XOR, OR, AND, an OR with the AND of two or three signals, an AND with the NAND of two), else by a copy of its cone; every repair and every reused net proved by Z3; new registers as scan flops; dead logic removed |
| `make eco-place` | fillers out; each new cell settled at the middle of its nets' other ends (existing pins held) and made legal with every other cell fixed, clock and scan joined at the nearest register of `clk`, repair of the new nets only (10% margins), delay cells for the SRAMs' hold |
| `make eco-route` | the changed nets routed from an incremental global route with every other net held, the trunk at its own spacing, in up to five rounds that take in the held nets a round met (antennas repaired in each round, before that search); fillers back; extraction; then the electrical touch-up of `make eco` |
| `make eco-final`, `make eco-gds`, `make eco-handoff`, `make eco-checks` | the frozen flow's final, GDS and hand-off rules and the own checks, run on `build/eco` |

Its sign-off configuration is `signoff/levanzo_e2ec_inject.toml`: the same locked limits, the patched copy as its
design, a [frozen] table against release 1.1's final database (pins, pin order, outline, placement, and the clock tree
but for the new registers' leaf connections) and goals of at most 360 cells added and 760 nets rerouted, set from the
estimate in the specification (Release 1.2, Estimate). `make signoff` now builds both releases and runs both
configurations side by side.

A sweeper visit of a row whose write took the fault, before any other update of that bank, takes the entry through
the bypass, which never checks parity. In each bank the flop `write_faulty` marks the write register's faulty entry
until the bank's next update, and for such a visit (`sweep_of_fault`) the bank drops the entry's bypass choice and
checks the SRAM word, with its parity low inverted when the sweeper read the word before the faulty write
(`sweep_before_fault`). Both changes sit at register inputs ahead of the update logic. The bench's start-up case with
the header read just before the sweeper's visit of its own row, in every bank with both parity bits, fails on the
patch without this mend and passes with it at 24, 32 and 40 initiators.

Status at this commit: the patched copy passes sign-off's design, bench, coverage and mutation checks (CI runs them)
and its bench at 24 and 40 initiators. Release 1.2 is not signed off. Its ECO ran in run r17 on r17's final database
(runs/entry_inject.rst, section "Run r17"):

| item | run r17 |
|---|---|
| cells added, nets rerouted | 460 (goal: at most 360), 1,067 by the command's count (goal: at most 760) |
| setup, `func`, slow corner (flow's figure) | -0.002 ns at `u_reg_port.answer_read_data[3]`, the read data of 0x00C |
| hold, fast and slow corners (flow's figure) | +0.045 ns, +0.133 ns |
| router violations | 2 (Metal2 spacing) after four rounds |
| sign-off, `--record` without DRC | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 25 passed; failed: routing, slack, electrical, goals; not applicable: rebuilt, levels, faults, record; not run: drc` |
| sign-off, `--release` | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: routing, drc, slack, electrical, goals; not applicable: rebuilt, levels, faults` (15 min) |

The bypass choice of each bank was copied whole (10 cells a bank), since the repair forms of `flow/eco_logic.py` have no
AND with a NAND of two signals, and repair of the new nets added 176 buffers. The earlier trials on r16's database
(i1, i3, i4) are in runs/entry_inject.rst.

## Run r17: the grade set-up mended (not signed off)

Run r17 lays release 1.1's RTL out again with late clock cells aged at the slow and typical corners (c31052a) and
`reg_clk`'s trunk under the trunk rule (ded05ba), and then the ECO of release 1.2 on its final database (runs/full_pass.rst,
section "Run r17", and runs/entry_inject.rst). It started from an empty build folder in a clean clone of ded05ba with
`make handoff THREADS=12`. Its timing ECO stage stopped once on DRT-0352 in an antenna round, and after c5ccf22 it went
on with `make handoff THREADS=14` from that stage in the same clone; `make eco-handoff THREADS=8` followed. Each
configuration was then judged by `signoff run --record` without the DRC check (the command refuses `--record` with
`--release`) and by `signoff run --release`.

| step | verdict |
|---|---|
| `signoff run signoff/levanzo_e2ec.toml --record` (all checks but `drc`, 17 min) | `SIGNOFF FAIL levanzo_e2ec (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc` |
| `signoff run signoff/levanzo_e2ec.toml --release` (18 min) | `SIGNOFF FAIL levanzo_e2ec (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults` |
| `signoff run signoff/levanzo_e2ec_inject.toml --record` (all checks but `drc`, 12 min) | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 25 passed; failed: routing, slack, electrical, goals; not applicable: rebuilt, levels, faults, record; not run: drc` |
| `signoff run signoff/levanzo_e2ec_inject.toml --release` (15 min) | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: routing, drc, slack, electrical, goals; not applicable: rebuilt, levels, faults` |

Own checks on r17's final database: `check-trunk` passes for both clocks (223,441.6 um of trunk wire, all on Metal4
and Metal5, none of 160,696 other shapes closer than 0.42 um), `check-scan` (24 chains, 11,419 flops), `check-reset`,
`check-cells`, `check-utilization` and every bad-input case pass; `check-clock` misses (skew 0.630 ns, insertion
2.785 ns, with aged clock cells). The hand-off checks pass on the views rebuilt from it, the timing models within 0.9 ps of the database at both
corners, each timed with its corner's role. On the ECO's database `check-trunk`, `check-scan`, `check-reset` and the
hand-off checks pass, and `check-clock` misses alike (0.630 / 2.786 ns). The picture of r17's final database is runs/r17_final.png.

## Release 1.1

Release 1.1 is commit 89e2119, and its release run is r16 (runs/full_pass.rst, section "Run r16: release 1.1",
runs/r16_signoff.txt, runs/r16_release.txt, runs/r16_excerpts.txt, and runs/signoff.csv from its record). It adds a
stage that routes the clock trunk alone on Metal4 and Metal5 (`make trunk`, `flow/trunk_route.tcl`); the route and
ECO stages hold that wire, with the router's patches at its via stacks, as widened special wire while they route the
rest, and restore it afterwards (`flow/trunk.tcl`; the trials are in runs/clock_trunk.rst). The flow also times the
removal of `rst_n` as the shift mode states it, so that hold repair gives it margin. In a clean clone of 89e2119,
beside the locked limits and with an empty build folder, `make signoff SIGNOFF_ARGS=--record THREADS=14` built every
stage and the hand-off views and ran the sign-off command with the own checks beside it; `signoff run
signoff/levanzo_e2ec.toml --release -j 14` then judged the same build folder at the release bars.

| step | verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record THREADS=14` (4 h 33 min) | `SIGNOFF PASS levanzo_e2ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`; every own check passed, `make check-trunk` included, and the target ended without error |
| `signoff run signoff/levanzo_e2ec.toml --release -j 14` (23 min) | `SIGNOFF PASS levanzo_e2ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`; its DRC ran the kit's main deck (590 rules), as the release bars do for a block of over 10,000 cells, and its record check passed (19 items) on the figures just written |

Stage times of r16 in minutes (14 threads, on a slower machine than r15's): synthesis to detailed placement 14.1,
clock gates and tree 4.8, global route 16.1, fill and trunk route 3.5, detailed route 44.4, ECO 59.8, final views and
GDS 3.4, hand-off views and their checks 11.6, sign-off command 115.0. The ECO took twice r15's time: its detailed
route needed 13 passes, of which the last ones ran on one thread.

The picture of r16's final database is runs/release_1_1.png (`flow/picture.py` at 600 pixels, as `make
final-picture` makes it). Its figures: all 221,255.6 um of trunk wire on Metal4 and Metal5, no other wire closer than
0.42 um to it (`make check-trunk`); skew 0.494 ns and insertion 2.544 ns (`make check-clock`); sign-off's timing met in
both modes at every corner (`func` setup +0.0066 ns at the slow corner, hold +0.053 ns at the fast one; `rst_n`
removal in `shift` at the fast corner +0.258 ns; thinnest removal item `reg_rst_n`, +0.059 ns); routing, DRC and LVS
clean; no pin over a limit. Setup is the thinnest item: the ECO's repair reached +0.176 ns by placement estimates, and
the routed and extracted result +0.007 ns (see Known weaknesses).

`make handoff` built every view of the table under Release 1.0 from r16's final database, and every hand-off check
and each of its bad-input cases passed (runs/r16_excerpts.txt): the timing models lay within 1.0 ps of the database
at both corners. Closed at release 1.1: every check of the sign-off command in both modes and at the slow, typical
and fast corners, every own check (`make check-trunk` among them), the hand-off views and their checks, and the
integration notes (doc/integration.rst), now on r16. Open: nothing in `signoff/pending`; the weaknesses below.

## Release 1.1, first release run r15 (not signed off)

The first release run of release 1.1 was r15, of commit f5fac8f (runs/full_pass.rst, section "Run r15: release 1.1",
runs/r15_signoff.txt, runs/r15_release.txt, runs/r15_excerpts.txt). Its flow differs from release 1.1's only in
that the trunk's hold left out the router's patches. In a clean clone of f5fac8f, beside the locked limits and with an empty build folder,
`make signoff SIGNOFF_ARGS=--record THREADS=14` built every stage and the hand-off views and ran the sign-off command
with the own checks beside it; `signoff run signoff/levanzo_e2ec.toml --release -j 14` then judged the same build
folder at the release bars.

| step | verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record THREADS=14` (2 h 30 min) | `SIGNOFF FAIL levanzo_e2ec (not signed off): 25 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record`; every own check passed, `make check-trunk` included |
| `signoff run signoff/levanzo_e2ec.toml --release -j 14` (12 min) | `SIGNOFF FAIL levanzo_e2ec (not signed off): 26 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults`; its record check passed on the figures just written |

Stage times of r15 in minutes (14 threads): synthesis to detailed placement 7.5, clock gates and tree 3, global route
8.8, trunk route 2.7, detailed route 35.4, ECO 30.2, final views and GDS 1.5, hand-off views 5.3, sign-off command
55.5.

The picture of r15's final database is runs/r15_final.png (`flow/picture.py` at 600 pixels, as `make final-picture`
makes it). Met in r15: the clock trunk target (`make check-trunk` passes on the final database: all 221,255.6 um on Metal4 and
Metal5, no other wire closer than 0.42 um to it), sign-off's timing in both modes at every corner (`func` setup +0.140
ns, hold +0.053 ns fast; `rst_n` removal in `shift` at the fast corner +0.258 ns, from +0.0012 ns in r14), skew
0.493 ns and insertion 2.543 ns (`make check-clock`), and every own check. Missed:

- sign-off's routing check: 718 violations, each between a trunk net and another net (705 Metal2 spacing, 7 Metal3
  spacing, 6 shorts), at the trunk's via stacks down to its pins. The route and ECO stages held the trunk as a copy of
  the shapes that the wire path iterator gives, which leaves out the wire's RECT entries: the router's patches, on
  Metal2 and Metal3 at each via stack (19,178 on the trunk). Signals were routed through them, and the router, which
  saw only the copy, reported no marker. The short of `clknet_leaf_14_clk` and `net14718` at (574.56, 666.62 um) is
  such a patch (`RECT ( -100 -570 100 0 )` on Metal2 at the via stack at 574.56, 667.17 um in the final DEF and in the
  GDS). e447c37 copies the patches into the hold (130,997 shapes on r15's trunk where there were 111,741). Its route
  stage on r15's trunk (trial k12) passed sign-off's routing check (`--only routing`), and release run r16 passed
  every check with it.
- sign-off's LVS and DRC checks: the same 6 shorts, and 707 Metal2 and 7 Metal3 spacing violations (M2.b, M3.b).
- sign-off's electrical check: 6 pins of the scan net from port 0's entry 12 `stored_flit[142]` flop at 1.11 to
  1.12 ns of slew at the slow corner against 1 ns. The ECO's legalization moved such flops and the incremental global
  route gave their nets longer guides, as in trial k10; its local fallback of f5fac8f did not stop it on this net.
  In r16 the same ECO left no pin over a limit; the cause is not removed (see Known weaknesses).

## Release 1.0

Release 1.0 is commit c348552, and its release run is r14 (runs/full_pass.rst, runs/r14_signoff.txt,
runs/r14_release.txt, runs/r14_excerpts.txt). In a clean clone of that commit, beside the locked limits and with an
empty build folder, `make signoff THREADS=14` built every stage and the hand-off views and ran the sign-off command
with the own checks beside it. `signoff run signoff/levanzo_e2ec.toml --release -j 14` then judged the same build
folder at the release bars.

| step | verdict |
|---|---|
| `make signoff THREADS=14` (2 h 27 min) | `SIGNOFF PASS levanzo_e2ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`; of the own checks only `make check-trunk` missed (its pending row), so the target exited with an error |
| `signoff run signoff/levanzo_e2ec.toml --release -j 14` (10.5 min) | `SIGNOFF PASS levanzo_e2ec: 30 passed; not applicable: frozen, rebuilt, levels, faults`; its DRC ran the kit's main deck only (590 rules), as the release bars do for a block of over 10,000 cells |

Every stage report and every sign-off item of r14 came out as in r13 (fe0ce05), since the commits between them
change only records and documents. The record check held every figure of runs/signoff.csv, which r13 wrote, within
its 2%. The kit's extra DRC rules ran in the first verdict (862 rules in all) and found no violation there.

`make handoff` builds the hand-off views into `build/flow/levanzo_e2ec/handoff/` from the final database of the
same run, and `make signoff` runs it and their checks. In r14 every hand-off check and each of its bad-input cases
passed.

| view | file |
|---|---|
| layout | `levanzo_e2ec.gds` |
| netlist, as routed with the scan chains, and its power-aware form as LVS compares it | `levanzo_e2ec.v`, `levanzo_e2ec.pg.v` |
| timing models of `func` with both clocks: slow with the grade set-up (aging and 5% OCV), typical, fast | `levanzo_e2ec_slow.lib`, `levanzo_e2ec_typ.lib`, `levanzo_e2ec_fast.lib` |
| abstract: signal pins on their edges and layers, TopMetal1 supply pins, Metal1 to TopMetal1 blocked, TopMetal2 free | `levanzo_e2ec.lef` |
| parasitics: nominal, maximum RC, minimum RC | `levanzo_e2ec.spef`, `levanzo_e2ec_slow.spef`, `levanzo_e2ec_fast.spef` |
| constraints of `func` and `shift` | `constraints/func.sdc`, `constraints/shift.sdc` |
| pin order | `pin_order.txt` |
| grade set-up and its generator | `grade/grade.py`, `grade/grade.sdc`, `grade/clock_ndr.tcl` |

Closed at release: every check of the sign-off command in both modes and at the slow, typical and fast corners,
the own checks but one, the hand-off views and their checks, the integration notes (doc/integration.rst) and the
bench at 24 and 40 initiators (`make ci-sizes`, in CI). Open: the clock trunk target (3,447 um of 220,297 um of trunk
wire on Metal2 and Metal3), with the weaknesses listed below.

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
  (runs/sizes.rst),
- `make ci-eco-function` and `make ci-eco-sizes`: the same function checks by `signoff/levanzo_e2ec_inject.toml` on
  the copy that `eco/entry_inject.patch` makes, and its bench at 24 and 40 initiators with the runs `inject` and
  `resets` added.

Other targets:

| target | what it builds or checks |
|---|---|
| `make flow` | synthesis through detailed placement and the placed timing report |
| `make cts`, `make groute`, `make trunk`, `make route` | clock gates split by placement and the clock trees; global route with repair and antennas; fill, then the clock trunk routed alone on Metal4 and Metal5 with its antennas repaired (`flow/trunk_route.tcl`); the detailed route of the rest with the trunk held as it lies (`flow/trunk.tcl`) |
| `make eco` | repair of a setup, hold, slew, capacitance or fanout miss on the extracted routed database, then a new detailed route of every net but the trunk from its guides, with the trunk held (passes the database on unchanged when nothing misses); a trunk net that the repair touches is routed again by the trunk stage's rules. Then the electrical touch-up (`flow/eco_electrical.tcl`, `flow/eco_electrical.sh`): the result is extracted, each net still over a slew, capacitance or fanout limit gets a buffer beside its driver, placed with the other cells locked where it can be, and only the changed nets are routed, the rest held, in rounds; up to two passes, and a pass that fails leaves its input database and its misses to sign-off |
| `make final`, `make gds` | final database, DEF, netlist and parasitics (as extracted, and at maximum and minimum RC); the GDS streamed from the final DEF |
| `make handoff` | the hand-off views in `build/flow/levanzo_e2ec/handoff/`: GDS, netlist, parasitics (three views), abstract LEF, a timing model for the slow, typical and fast corners (each written in a session of its own, from the functional SDC without its driving cell), both SDC files, the pin order and the grade set-up with its generator |
| `make signoff` | every stage from a clean checkout to the hand-off views of release 1.1 and of the ECO of release 1.2, then `signoff run` on `signoff/levanzo_e2ec.toml` and `signoff/levanzo_e2ec_inject.toml` side by side, with the project's own checks below running beside them on both final databases; it fails if any part fails, after running all of them. From an empty build folder it took 2 hours 27 minutes on 14 threads in release run r14 (49 minutes of it in the command), 2 hours 30 minutes in r15, with the trunk stage (55.5 minutes in the command), and 4 hours 33 minutes in r16 on a slower machine (115 minutes in the command). `make -n signoff` starts nothing |
| `make check-trunk` | for every clock port (`clk` and `reg_clk`), all clock-trunk wire on Metal4 and Metal5 under the double-width, double-spacing rule, and every other wire on those layers at least twice the layer's minimum spacing from it, measured from the routed shapes (OpenDB) |
| `make check-clock` | core clock skew and insertion delay over the core registers against 0.6 ns and 2.7 ns |
| `make check-scan` | a scan shift through every chain, in Icarus, on the netlist of the final database |
| `make check-reset` | a four-state simulation in Icarus in which no control output is unknown after either reset |
| `make check-utilization` | utilization of the scan netlist against the 52% start |
| `make backend-cases` | each of those checks run on the bad inputs under `tests/cases/`, each of which must fail |
| `make sizes-cases` | the bench at 40 initiators on RTL copies whose banks 8 and 9 send their sweep events in the wrong cycle (`tests/cases/sizes/`), each of which must fail |
| `make picture`, `make final-picture`, `make model` | the layout picture of the placed database, and the 600-pixel one of the final database that opens this file; the Murphi models of the sequence tracker (outside CI; installs the Debian package rumur if it is missing) |

The sign-off command, not these checks, decides sign-off; the checks cover what it does not measure. Each prints its
figure, and a miss stands in `signoff/pending` under a key without a colon.

## Known weaknesses

`signoff/pending` holds r17's electrical miss. The block's weaknesses:

- Setup rests on +0.0372 ns in r17 (sign-off, `out0_flit[4]` from port 0's `verdict_select[8]`) and on +0.0066 ns in
  r16, at `route_result_mismatch` of port 1, where r15 had +0.140 ns on the same path and r14 +0.150 ns. The routed database missed by -0.202 ns, and the
  ECO's repair reached +0.176 ns by placement estimates, but its reroute of every net but the trunk gave back 0.17 ns.
  The stage repairs to a margin of 0.2 ns by estimate and does not repair again on the extracted result, so another
  route of the same flow can end below zero.
- `make signoff` from an empty build folder took 4 hours 33 minutes in r16, near the 5 hours that the flow is held
  to; on this machine the ECO alone took 60 minutes, with 13 router passes.
- The routed database does not meet setup by itself: r16 routed at -0.202 ns (r15: -0.312 ns, r14: -0.235 ns), and the
  ECO repaired it and routed every net but the trunk again from the guides. Legalization of the ECO's cells with the
  unchanged ones locked failed in r14, k10, r15 and r16 (DPL-0036); the cells it then moves get new guides from the
  incremental global route, which counts every routed wire as used, and in k10 and r15 such nets ended over the slew
  limit (r15's `electrical` miss: 6 pins at 1.12 ns). In r16 none did, but nothing in the flow prevents it, and a miss
  that the ECO's route leaves is not repaired by the flow. Routing only the changed nets left open clock nets in runs r2, r3 and r8, and a new
  global route of every net in the ECO (trial e1) moved every route and ended at +0.005 ns with 14 pins over a limit.
- The ECO's route has twice left a Metal5 short between a net that repair created and the `VDD` stripe at the top
  edge of bank 3's SRAM (runs r8 and r9); r12 to r16 left none. New nets that the incremental global route leaves out
  get guides over their pins only (19 in r15, 17 in r16).
- The trunk stage's antenna repair has not been seen to cure a trunk miss: no trunk net of r14's or r15's tree broke
  the rule after the trunk route, nor of r16's. The ECO's route of a trunk net that its repair touches (by the trunk stage's rules,
  in a session of its own) has never run, since no ECO touched one, and neither has the rerouting round's stop on an
  open trunk net.
- Release 1.2 (the ECO) is not signed off. In r17 it added 460 cells and rerouted 1,067 nets against goals of 360 and
  760, ended at -0.002 ns of setup at `u_reg_port.answer_read_data[3]` by the flow's figure and with 2 router
  violations after four rounds. The repair forms have no AND with a NAND of two signals, so each bank's bypass choice
  was copied whole, and the new nets' repair added 176 buffers. No ECO stage repairs again after its route.
- Setup at the fast corner times its launch clock with fresh clock cells, since one derate serves a corner's setup and
  hold alike; the fast corner's setup slack was +2.55 ns in r17.
- The flow's own sessions, which set no corner role, age the capture clock of hold checks at the fast corner too, so
  the flow repairs hold against more pessimism than sign-off sees (sign-off +0.0735 ns fast in r17, the flow's own
  figure +0.044 ns) and adds delay cells for it (870 more cells at global route than r16).
- The ECO's route holds every other net as special wire and routes in rounds; each round holds 75,000 nets again
  (about 8 minutes), and trial i3 needed five rounds (48 minutes). A held net that a new pin can only be reached through
  is routed in the next round, so the nets rerouted depend on where the new cells land (522 in i3, 642 routed in i4).
- The ECO's own comparison finds changed endpoints by simulation (32,768 patterns, a quarter with small numbers on every
  bus); only the repaired endpoints and reused nets are proved by Z3. An endpoint that changes only for rarer inputs
  would be left unrepaired, which sign-off's `equiv` check then fails; it passed on trials i1 and i3.
- The ECO's bench cannot see bit 13 at the ports (both parity bits give ENTRY_PARITY), so a bank that ignored it would
  pass; only its read-back is checked. The write of `ENTRY_INJECT` in the cycle of a self-clear is not tested, since its
  order is free at the ports. The bypass attempts accept either outcome each and require at least 12 of 16 to lose the
  fault, a bound taken from the slot map. The busy-bank case runs on one bank, and the core reset mid-injection at one
  point.
- The trunk check measures the spacing of other wire to the trunk on Metal4 and Metal5 only, from wire and patches;
  pins on those layers (the SRAMs' Metal4 pins) are not measured.
- A session reads its script as it runs: trial k9 stopped on a line of a script edited during the run. The release
  runs use a clone of their own.
- The thinnest removal item of r16 is the removal check of `reg_rst_n` at the register reset synchronizer at the
  fast corner, +0.059 ns (r15: +0.067 ns); `rst_n`'s, which the flow repairs from b403f64, is +0.258 ns (r14: +0.0012
  ns).
- The egress read pointer copies of fb1f549 are an RTL change after the freeze. Sign-off's bench, coverage, mutation,
  equivalence and `rtl` checks pass on it (r14, r15, r16).
- Sign-off's DRC check does not check density.
- Sign-off's lock check compares the locked limits only in a checkout that lies beside them. The working checkout
  and the release clones of r14, r15 and r16 did, and the check passed there. In CI's clone it is not applicable.
- In r14 the bad-input cases of the abstract check wrote their two damaged abstracts (`case_abstract_*.lef`) into
  the hand-off folder, beside the views. They are not views. From 42514f6 they go to a temporary folder.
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
