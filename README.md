# Levanzo-E2EC

Levanzo-E2EC is the end-to-end transport checker at one egress of an automotive safety fabric. It takes two 144-bit
credit links from the switch's output arbiter to the link drivers, cut-through at one flit per cycle, and checks every
packet on the way: the SEC-DED code of its 64-bit header, its CRC-32, its route against a parity-protected table, and
its place in its stream's sequence, tracked for 32 initiators x 64 transaction IDs in eight 256x32 SRAMs. Each tail
leaves with a verdict code, and errors go to a log, saturating counters and two interrupt outputs. The block is flat,
on IHP SG13G2 at 133 MHz.

![Final layout of run r21](runs/r19_final.png)

The picture shows the final database of release 1.1's layout in run r21 (the same file as run r19's picture, since
r19 to r21 gave the same layout): cell density in grey without fillers, the eight SRAMs in blue, the corridor's soft
blockages in yellow, and the switch's pins along the north edge.

## Status

**Both releases pass sign-off at the release bars: release 1.1's layout, and release 1.2's ECO on it.** Run r21 is
one `make signoff` from an empty build folder in a clean clone of b4ac562, beside the locked limits, on 12 threads
(3 hours 28 minutes). It lays out release 1.1's RTL with the current flow, makes the ECO
of release 1.2 on that final database, with the setup touch-up after its route, builds the hand-off views of both and
runs both sign-off configurations with the own checks beside them (every check but `drc`, with `--record`).
`signoff run --release` then judged the same build folder, and judged it again at 526dc8c, which records the run, with
the same verdicts (runs/full_pass.rst and runs/entry_inject.rst, sections "Run r21"; runs/r21_signoff.txt).

| configuration | `make signoff` (record run, every check but `drc`) | `signoff run --release` |
|---|---|---|
| `levanzo_e2ec` (release 1.1's RTL) | `SIGNOFF PARTIAL levanzo_e2ec (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc` | `SIGNOFF PASS levanzo_e2ec: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| `levanzo_e2ec_inject` (release 1.2) | `SIGNOFF PARTIAL levanzo_e2ec_inject (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc` | `SIGNOFF PASS levanzo_e2ec_inject: 31 passed; not applicable: rebuilt, levels, faults` |

Every own check passed on both final databases. Release 1.2's ECO route ended at -0.524 ns of setup, and its setup
touch-up moved 7 of its cells and sized up 3, which left +0.0367 ns at sign-off (`u_reg_port.answer_read_data[6]`).
Release 1.1's layout in r21 is the same as runs r18's to r20's: the same final DEF as r20's, and every figure that the
record run wrote equal to theirs. `signoff/pending` is empty.

## Targets

Every target of the requirements against its measured figure, with the run and commit that measured it
(runs/index.rst). The bench figures come from the sign-off command's bench check, and coverage and mutants from its
coverage and mutation checks.

| target | specification | measured | run |
|---|---|---|---|
| throughput, packets of five flits or more | 1 flit per cycle per port (100%) | 100% on both ports (100% with one port on one bank) | bench, r21, b4ac562 |
| latency of a flit, no bank conflict | at most 8 cycles | 7 cycles | bench, r21, b4ac562 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches (sign-off's coverage check); release 1.2's patched copy 100% and 100% | coverage, r21, b4ac562 |
| mutants | 26 of 30, and 14 of 20 in control logic | 100% of mutants and 95% in control logic (sign-off's mutation check). On 04130c5 the one survivor cleared port 1's ENTRY_PARITY counter, which no input can raise from zero, since every SRAM word is written with its parity | mutants, r21, b4ac562; 04130c5 |
| core clock | 133 MHz (7.5 ns) at 1.08 V, 125 C, aging and 5% OCV | +0.0521 ns at the slow corner with aged clock cells (`g_port[0].u_port.verdict_select[8]` to `out0_flit[3]`), 54,639 timed endpoints; typical +1.968 ns, fast +2.609 ns. Release 1.2 (the ECO): +0.0367 ns (`access_address[4]` to `u_reg_port.answer_read_data[6]`), 54,844 timed endpoints | slack, r21, b4ac562 |
| register clock | 50 MHz (20 ns), asynchronous | met at every corner in both modes; port skew on `reg_clk` 0.043 ns (at most 0.6) | slack, clocks, r21 |
| scan shift | 25 MHz (40 ns) | `shift`: setup +6.408 ns slow; hold +0.0826 ns slow, +0.0719 ns fast; removal of `rst_n` +0.259 ns fast, the thinnest removal item of both modes | slack, r21 |
| hold, both corners | met after extraction | met in both modes at every corner (`func`: +0.0826 ns slow, +0.0723 ns typical, +0.0719 ns fast) | slack, r21 |
| standard cells | about 33,000 (estimate); corrected plan about 52,000 from synthesis (specification, Size) | 53,269 in sign-off's size check (buffers and ties aside; at most 99,000), 11,419 flip-flops; 78,663 cells in the final database (runs/cell_count.rst gives r14's breakdown) | size, placement, r21 |
| SRAMs | eight 256x32 | eight RM_IHPSG13_1P_256x32_c2_bm_bist | r21 |
| starting utilization | 52% | 52.52% at floorplan (`make check-utilization`), 66.41% final | r21 |
| outline | 3:2, switch on the long north edge | 2,086.56 x 1,391.04 um core, frozen | r21 |
| core clock skew / insertion | 0.6 ns / 2.7 ns | 0.543 ns / 2.530 ns over 11,347 registers at the slow corner with maximum RC and aged clock cells (`make check-clock`); sign-off's clock latency 2.079 ns, skew 0.509 ns, clock slew 146 ps | r21 |
| static IR drop | 3% per rail | 0.16% (1.94 mV) on `VDD`, 0.14% (1.69 mV) on `VSS`, static, fed at the TopMetal1 pins, 100.07 mW | ir, r21 |
| routing | no overflow, no DRC marker, signals on Metal1 to Metal5 | global route without overflow; sign-off's routing (no open, short or rule violation, nothing above Metal5), LVS and the kit's main DRC deck (590 rules) pass. The extra rules last ran in r16 (862 rules; density not checked) | r21; r16 |
| clock trunk on Metal4 and Metal5 at double width and spacing | all trunk wire | all 223,087.8 um on Metal4 and Metal5, 221,236.5 um of `clk`'s 2,699 trunk nets and 1,851.4 um of `reg_clk`'s 28; no other wire on those layers closer than 0.42 um to it (157,244 shapes measured); `make check-trunk` passes for both clocks | r21 |

## Releases

| release | commit | what it adds | release run |
|---|---|---|---|
| 1.0 | c348552 | the block | r14 (runs/full_pass.rst), SIGNOFF PASS; its clock trunk left 3,447 um on Metal2 and Metal3 |
| 1.1 | 89e2119 | the clock trunk routed alone on Metal4 and Metal5 and held by the later stages; `rst_n` removal timed in the flow | r16, SIGNOFF PASS; r21 lays the same RTL out with the current flow (grade set-up with aged clock cells, clock port buffers, trimmed balancing buffers, the ECO's electrical touch-up) |
| 1.2 | b4ac562 | `ENTRY_INJECT`, as a functional ECO on release 1.1's final database | r21: SIGNOFF PASS (setup +0.0367 ns, after the ECO's setup touch-up) |

Each run's record is in runs/ (runs/index.rst lists them). The release RTL is frozen at d2682b6 and changed once since,
by fb1f549 (eight read pointer copies in each port, for r9's egress setup miss). The outline that 52% starting
utilization gave is fixed: die 2,105.76 x 1,406.16 um, core 2,086.56 x 1,391.04 um (`flow/design.py`), and the
floorplan check, which CI runs, fails on any database whose die or core differs.

## Release 1.2, entry parity injection

Release 1.2 adds the register `ENTRY_INJECT` at 0x00C (interface, Entry parity injection), so that a start-up test can
make one sequence entry of a chosen bank store a wrong parity bit and then see the port's or the sweeper's
ENTRY_PARITY check report it. It is a functional ECO on release 1.1's final database. The frozen RTL and flow stay as
they are and `make` still builds release 1.1; `eco/entry_inject.patch` changes a copy of the RTL, the reference model
and the testbench, and the ECO stages copy the changed logic into release 1.1's final database.
`scripts/eco_patch.sh` writes the patch from the frozen files and their patched copies.

| step | what it does |
|---|---|
| `make eco-source`, `make eco-synth` | the patched copy under `build/eco/src`, synthesized by the frozen script |
| `make eco-logic` | both netlists simulated on shared values; a change that reaches many endpoints through one existing net repaired once on that net (a gate of the net and a new register's output takes all its loads); each other endpoint that differs repaired by one gate where an existing or cheap signal fits (XOR, OR, AND, an OR with the AND of two or three signals, an AND with the NAND of two), else by a copy of its cone; every repair and every reused net proved by Z3; new registers as scan flops; dead logic removed |
| `make eco-place` | fillers out; each new cell settled at the middle of its nets' other ends (existing pins held) and made legal with every other cell fixed, clock and scan joined at the nearest register of `clk`, repair of the new nets only (10% margins), delay cells for the SRAMs' hold |
| `make eco-route` | the changed nets routed from an incremental global route with every other net held, the trunk at its own spacing, in up to five rounds that take in the held nets a round met (antennas repaired in each round, before that search); fillers back; extraction; then the electrical touch-up of `make eco`, the setup touch-up (the ECO's own cells on paths under 0.05 ns at the slow corner sized up and moved toward their pins, their nets routed with the rest held, up to two passes) and the electrical check again |
| `make eco-final`, `make eco-gds`, `make eco-handoff`, `make eco-checks` | the frozen flow's final, GDS and hand-off rules and the own checks, run on `build/eco` |

Its sign-off configuration is `signoff/levanzo_e2ec_inject.toml`: the same locked limits, the patched copy as its
design, a [frozen] table against release 1.1's final database (pins, pin order, outline, placement, and the clock tree
but for the new registers' leaf connections) and goals of at most 360 cells added and 760 nets rerouted, set from the
estimate in the specification (Release 1.2, Estimate). `make signoff` builds both releases and runs both
configurations side by side.

A sweeper visit of a row whose write took the fault, before any other update of that bank, cannot see the fault in the
SRAM word: it takes the entry through the bypass, which never checks parity, or, in the faulty write's own cycle, it
has read the word from before that write. In each bank the flop `write_faulty` marks the write register's faulty entry
until the bank's next update. For such a visit (`sweep_of_fault`) the flop `update_fault`, beside `update_sweep`, is
set and ORed into the update's parity error, so the sweep rewrites the entry as zero and reports the row whatever word
it read. The read register takes `A_DOUT` unchanged. The bench's start-up cases with the header read just before the
sweeper's visit of its own row, one with the fault alone and one where that header finds a stored parity-low fault and
takes a second on either bit, run in every bank and pass at 24, 32 and 40 initiators.

Run r21 (runs/entry_inject.rst, section "Run r21") built the ECO on r21's release 1.1 database. Its logic step found
615 endpoints that differ and mended 591 of them with 8 shared gates (161 cells from the logic step; 2,588 cells would
have been added without the shared repairs).

| item | run r21 (sign-off) |
|---|---|
| cells added, nets rerouted (goals 360 and 760) | 286, 701 (met) |
| setup, `func`, slow corner | +0.0367 ns (`access_address[4]` to `u_reg_port.answer_read_data[6]`); -0.524 ns after the route, before the setup touch-up |
| hold, fast and slow corners | +0.0719 ns, +0.1029 ns |
| pins over a limit | none (the electrical touch-up buffered 5 nets) |
| routing, LVS, equivalence, frozen table | pass (no router violation) |

The ECO's placement leaves the register port's answer repair gates and bank 0's shared gate (the OR of `update_fault`
into the parity error) far from the paths they stand on, and its route left 7 endpoints under zero (the answer's error
bit at -0.524 ns). The setup touch-up after the route moved 7 gates on the paths under 0.05 ns toward their pins and
sized up 3 of them, and routed their 21 nets again with every other net held (specification, Release 1.2, The ECO). `make eco-checks`
passes on the ECO's final database (`check-clock`: skew 0.546 ns, insertion 2.533 ns).

## Hand-off views

`make handoff` builds the views into `build/flow/levanzo_e2ec/handoff/` from the final database of the same run, and
`make eco-handoff` those of release 1.2 into `build/eco/flow/levanzo_e2ec/handoff/`. The integration notes
(doc/integration.rst) say which views to integrate.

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
| `make cts`, `make groute`, `make trunk`, `make route` | clock gates split by placement and the clock trees, with a buffer at each clock port and balancing delay buffers taken off the latest branches; global route with repair and antennas; fill, then the clock trunk routed alone on Metal4 and Metal5 with its antennas repaired (`flow/trunk_route.tcl`); the detailed route of the rest with the trunk held as it lies (`flow/trunk.tcl`) |
| `make eco` | repair of a setup, hold, slew, capacitance or fanout miss on the extracted routed database, then a new detailed route of every net but the trunk from its guides, with the trunk held (passes the database on unchanged when nothing misses); a trunk net that the repair touches is routed again by the trunk stage's rules. Then the electrical touch-up (`flow/eco_electrical.tcl`, `flow/eco_electrical.sh`): the result is extracted, each net still over a slew, capacitance or fanout limit gets a buffer beside its driver, placed with the other cells locked where it can be, and only the changed nets are routed, the rest held, in rounds; up to two passes, and a pass that fails leaves its input database and its misses to sign-off |
| `make final`, `make gds` | final database, DEF, netlist and parasitics (as extracted, and at maximum and minimum RC); the GDS streamed from the final DEF |
| `make handoff` | the hand-off views above, each timing model written in a session of its own, from the functional SDC without its driving cell |
| `make signoff` | every stage from a clean checkout to the hand-off views of release 1.1 and of the ECO of release 1.2, then `signoff run` on `signoff/levanzo_e2ec.toml` and `signoff/levanzo_e2ec_inject.toml` side by side, with the project's own checks below running beside them on both final databases; it fails if any part fails, after running all of them. `SIGNOFF_ARGS` passes flags to both commands. From an empty build folder it took 3 hours 28 minutes on 12 threads in run r21 (the two sign-off commands without `drc` 13 minutes, and the own checks beside them 27), 4 hours 24 minutes in r20 (with other work beside it), 3 hours 25 minutes in r19, and 4 hours 33 minutes in r16 with the kit's extra DRC rules (115 minutes in the command). `make -n signoff` starts nothing |
| `make check-trunk` | for every clock port (`clk` and `reg_clk`), all clock-trunk wire on Metal4 and Metal5 under the double-width, double-spacing rule, and every other wire on those layers at least twice the layer's minimum spacing from it, measured from the routed shapes (OpenDB) |
| `make check-clock` | core clock skew and insertion delay over the core registers against 0.6 ns and 2.7 ns, with aged clock cells |
| `make check-scan` | a scan shift through every chain, in Icarus, on the netlist of the final database |
| `make check-reset` | a four-state simulation in Icarus in which no control output is unknown after either reset |
| `make check-cells` | the final database's cells counted by kind against the rules in `scripts/count_cells.py` |
| `make check-utilization` | utilization of the scan netlist against the 52% start |
| `make backend-cases` | each of those checks run on the bad inputs under `tests/cases/`, each of which must fail |
| `make sizes-cases` | the bench at 40 initiators on RTL copies whose banks 8 and 9 send their sweep events in the wrong cycle (`tests/cases/sizes/`), each of which must fail |
| `make picture`, `make final-picture`, `make model` | the layout picture of the placed database, and the 600-pixel one of the final database that opens this file; the Murphi models of the sequence tracker (outside CI; installs the Debian package rumur if it is missing) |

The sign-off command, not these checks, decides sign-off; the checks cover what it does not measure. Each prints its
figure, and a miss stands in `signoff/pending` under a key without a colon.

## Known weaknesses

`signoff/pending` is empty after r21. The block's weaknesses:

- Setup rests on +0.0521 ns in r18 to r21 (sign-off, `out0_flit[3]` from port 0's `verdict_select[8]`), +0.0372 ns
  in r17 and +0.0066 ns in r16. The routed database misses by -0.347 ns, and the ECO stage repairs to a margin of
  0.2 ns by estimate and routes every net but the trunk again, which gives most of that back. It does not repair setup
  again on the extracted result, so another route of the same flow can end below zero.
- The ECO's setup touch-up (`flow/eco_setup.tcl`) only sizes up and moves the ECO's own combinational cells on the
  worst paths of the endpoints under 0.05 ns. It adds no buffer and changes no cell of release 1.1, so a miss on a
  path whose ECO cells are at their largest drive and at the median of their pins (the kit has one drive of XOR2) is
  left to sign-off. It repairs the worst path of each endpoint only, does not judge hold after its changes (hold stayed
  at +0.0719 ns fast in trial i5), and its second pass has not yet been needed.
  `repair_timing` could not serve there: on run r20's routed ECO database, with the extracted parasitics read, its
  size-up move stopped the session (signal 11 in `grt::GlobalRouter::addDirtyNet`).
- The ECO's placement stage judges setup with release 1.1's extracted parasitics on every net that existed there,
  read after its placement estimates (`flow/eco_place.tcl`), so a net whose pins the ECO moved keeps its old wire: by
  reading, not traced by a run, that is why r20's placement read +0.052 ns where placement estimates of every net read
  -0.566 ns on r20's routed ECO database and extraction -0.636 ns. Its setup repair therefore left the answer bits'
  repair gates far from their paths, and the setup touch-up after the route mends them.
- The shared repairs of `make eco-logic` are chosen by simulation (32,768 patterns), and only the endpoints that a
  shared gate mends are proved by Z3. An endpoint that such a gate changes for rarer inputs would be left wrong, which
  sign-off's `equiv` check would then fail; it passed in r19 to r21. The search takes only new registers' outputs as the
  gate's second input, one gate at a time.
- The ECO's own comparison finds changed endpoints by simulation as well (a quarter of the patterns with small numbers
  on every bus); only the repaired endpoints and reused nets are proved. An endpoint that changes only for rarer inputs
  would be left unrepaired, which `equiv` then fails.
- The electrical touch-up (`flow/eco_electrical.tcl`) clears the nets that the ECO's route leaves over the slew limit
  (5 in r18 to r21), but places its buffers far from their drivers (up to 170 um in r18): the rows near the north pins
  have no gap for a `sg13g2_buf_4` within 40 um, even with the cells within 25 um free to move. Its fallback that frees
  every cell moved cells up to 139 um in a trial and put other nets over their limits; it has not been needed in a run.
- The balancing delay buffers are taken off by placement estimates, which in r17 read 0.18 ns above the extracted
  arrivals on average with a spread of 0.04 ns, and 0.31 ns above them at port 1's verdict 4 sequence registers, the
  earliest of the extracted tree; the extracted skew is therefore not what the trim aimed at.
- Legalization of the timing ECO's cells with the unchanged ones locked fails (DPL-0036), and the cells it then moves
  get new guides from the incremental global route, which counts every routed wire as used. In k10 and r15 such nets
  ended over the slew limit; the touch-up now buffers what is left. New nets that the incremental global route leaves
  out get guides over their pins only (17 in r16).
- The ECO's route has twice left a Metal5 short between a net that repair created and the `VDD` stripe at the top
  edge of bank 3's SRAM (runs r8 and r9); r12 to r21 left none.
- The trunk stage's antenna repair has not been seen to cure a trunk miss, since no trunk net of r14's to r21's trees
  broke the rule after the trunk route. The ECO's route of a trunk net that its repair touches has never run, since no
  ECO touched one, and neither has the rerouting round's stop on an open trunk net.
- Setup at the fast corner times its launch clock with fresh clock cells, since one derate serves a corner's setup and
  hold alike; the fast corner's setup slack is +2.609 ns in r21.
- The flow's own sessions, which set no corner role, age the capture clock of hold checks at the fast corner too, so
  the flow repairs hold against more pessimism than sign-off sees (sign-off +0.0719 ns fast in r21, the flow's own
  figure +0.047 ns) and adds delay cells for it.
- The release 1.2 ECO's route holds every other net as special wire and routes in rounds; each round holds 75,000
  nets again (about 8 minutes). It does not repeat exactly: with the same flow and patch on the same release 1.1
  database and the same 281 placed cells, runs r19 and r21 routed 674, 699 and 703 nets in the later rounds and ended
  at -0.524 ns at the answer's error bit, run r20 and trial i6 (8 threads) 670, 692 and 696 nets and -0.636 ns. The
  cause has not been traced; the setup touch-up mended both routes (trials i5 and i6, run r21).
- The ECO's bench cannot see bit 13 at the ports (both parity bits give ENTRY_PARITY), so a bank that ignored it would
  pass; only its read-back is checked. The write of `ENTRY_INJECT` in the cycle of a self-clear is not tested, since its
  order is free at the ports. The bypass attempts accept either outcome each and require at least 12 of 16 to lose the
  fault, a bound taken from the slot map. The busy-bank case runs on one bank, and the core reset mid-injection at one
  point.
- The second-fault case (`sweep_meets_second_fault`) accepts either outcome on the stream's third packet in its own
  check, and the sweeper's report that the interface requires there is held only by the reference model's expected
  tail and counters. The model accepts RESYNC on the second packet's tail as well, which the case itself pins to
  FAIL_ENTRY. The sweeper's report time is bounded only to the window before the next packet, since `err_irq` is
  already high from the port's report, and the case covers one placement, the header read 2 cycles before the visit.
- The trunk check measures the spacing of other wire to the trunk on Metal4 and Metal5 only, from wire and patches;
  pins on those layers (the SRAMs' Metal4 pins) are not measured.
- Sign-off's DRC check does not check density, and the release bars run the kit's main deck only for a block of this
  size; the extra rules last ran in r16.
- Sign-off's lock check compares the locked limits only in a checkout that lies beside them. The release clones of
  r14 to r21 did, and the check passed there. In CI's clone it is not applicable.
- A session reads its script as it runs: trial k9 stopped on a line of a script edited during the run. The release
  runs use a clone of their own.
- The egress read pointer copies of fb1f549 are an RTL change after the freeze. Sign-off's bench, coverage, mutation,
  equivalence and `rtl` checks pass on it (r14 to r21).
- Port 1's ENTRY_PARITY counter cannot be raised from the ports (the surviving mutant), and the sizes of 24 and 40
  initiators are simulated only (`make ci-sizes`), never synthesized or placed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, Z3 and KLayout, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts' platform
folder under `$FLOW_HOME` (read for the kit's views, never copied). `make model` needs rumur from Debian.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | the RTL, one module per file; `e2ec_pkg.sv` holds the shared types and codes |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `eco/` | the patch of release 1.2 |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the flow's stages, the grade set-up generator and the pin order |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs, their records, report excerpts and pictures |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
