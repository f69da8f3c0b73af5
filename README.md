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

**Status: run r18 (flow of 9f20120) lays release 1.1's RTL out again with the grade set-up in force, aged clock cells
and both clocks' trunks under the trunk rule, and its final database passes sign-off in both modes at every corner
(runs/full_pass.rst, section "Run r18").** The record run without DRC gave `SIGNOFF PARTIAL levanzo_e2ec (not signed
off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc`, and the release run
`SIGNOFF PASS levanzo_e2ec: 30 passed; not applicable: frozen, rebuilt, levels, faults` (kit's main DRC deck, record check
passed). Its figures: `func` setup +0.0521 ns at the slow corner (`g_port[0].u_port.verdict_select[8]` to
`out0_flit[3]`), hold +0.0719 ns at the fast corner and +0.0826 ns at the slow one, no pin over a limit, IR drop 0.16%
(1.94 mV), and the own check `make check-clock` passes (skew 0.543 ns, insertion 2.530 ns). r18 differs from r17 in the flow only: a buffer at each
clock port and the tree builder's balancing delay buffers taken off the latest branches (aa226ab), which took the
insertion delay under 2.7 ns and the skew under 0.6 ns with aged clock cells, and an electrical touch-up at the end of
the ECO stage (c510bf9 to 9f20120), which buffered the 5 nets that the ECO's reroute left over the slew limit.
Release 1.1 (89e2119, release run r16) stays the last release made by one `make signoff` from an empty folder; r18
reached its final stage in steps, recorded in runs/full_pass.rst, and its touch-up ran by hand with the stage's own
command after its mends. Release 1.2's ECO on r18's database is not signed off: it meets its goals (323 cells added, 759 nets rerouted) and
every electrical limit, but misses setup by 0.527 ns at the answer's error bit and leaves one Metal2 spacing violation
against an SRAM. `signoff/pending` lists every miss.

The routed database alone misses setup (-0.202 ns in r16, -0.610 ns in r17, -0.347 ns in r18). The ECO stage repairs
it on the extracted parasitics and routes every net but the trunk again, to +0.0066 ns (r16), +0.0372 ns (r17) and
+0.0521 ns (r18).

The table gives every target of the requirements against its measured figure, with the run and commit that measured
it (runs/index.rst). The bench figures come from the sign-off command's bench check, and coverage and mutants from its
coverage and mutation checks. Open items stand in `signoff/pending`, which holds the ECO's misses of r18.

| target | specification | measured | run |
|---|---|---|---|
| throughput, packets of five flits or more | 1 flit per cycle per port (100%) | 100% on both ports (100% with one port on one bank) | bench, r16, 89e2119 |
| latency of a flit, no bank conflict | at most 8 cycles | 7 cycles | bench, r16, 89e2119 |
| coverage | 90% of lines and branches | passes (sign-off's coverage check); 99.5% of lines, 98.8% of branches were measured on 04130c5 (RTL of d2682b6) | coverage, r16, 89e2119; 04130c5 |
| mutants | 26 of 30, and 14 of 20 in control logic | passes (sign-off's mutation check); 30 of 30 and 19 of 20 on 04130c5, the survivor clearing port 1's ENTRY_PARITY counter, which no input can raise from zero, since every SRAM word is written with its parity | mutants, r16, 89e2119; 04130c5 |
| core clock | 133 MHz (7.5 ns) at 1.08 V, 125 C, aging and 5% OCV | sign-off with aged clock cells: +0.0521 ns (`g_port[0].u_port.verdict_select[8]` to `out0_flit[3]`), 54,639 timed endpoints; r17 +0.0372 ns; r16 (release 1.1) +0.0066 ns with clock cells at 5% OCV only | r18, 9f20120; r17, c5ccf22; r16, 89e2119 |
| register clock | 50 MHz (20 ns), asynchronous | sign-off's slack check, which times both clocks in each mode: met at every corner; its port skew on `reg_clk` 0.038 ns (at most 0.6) | r16, 89e2119 |
| scan shift | 25 MHz (40 ns) | sign-off, `shift`: setup +6.41 ns slow; hold +0.128 ns slow, +0.053 ns fast; removal of `rst_n` +0.258 ns fast, repaired by the flow from b403f64 (r14: +0.0012 ns); the thinnest removal item is `reg_rst_n`, +0.059 ns fast | r16, 89e2119 |
| hold, both corners | met after extraction | sign-off: met in both modes at every corner (`func`: +0.0826 ns slow, +0.0723 ns typical, +0.0719 ns fast; r17: +0.1325, +0.1031, +0.0735 ns; r16: +0.128, +0.099, +0.053 ns) | r18, 9f20120; r17, c5ccf22; r16, 89e2119 |
| standard cells | about 33,000 (estimate); corrected plan about 52,000 from synthesis (specification, Size) | 53,269 in sign-off's size check (buffers and ties aside; at most 99,000); 51,796 cells and 11,291 flip-flops from synthesis at the freeze (r7); 11,419 flip-flops with fb1f549; 77,962 in the final database (r16; runs/cell_count.rst gives r14's breakdown) | r7, r16 |
| SRAMs | eight 256x32 | eight RM_IHPSG13_1P_256x32_c2_bm_bist | r16, 89e2119 |
| starting utilization | 52% | 52.52% at floorplan (`make check-utilization`), 66.41% final (78,663 cells) | r18, 9f20120 |
| outline | 3:2, switch on the long north edge | 2,086.56 x 1,391.04 um core, frozen | r16, 89e2119 |
| core clock skew / insertion | 0.6 ns / 2.7 ns | 0.543 ns / 2.530 ns over 11,347 registers at the slow corner with maximum RC and aged clock cells (`make check-clock`); missed in r17: 0.630 / 2.785 ns; r16, with clock cells at 5% OCV only: 0.494 / 2.544 ns | r18, 9f20120; r17, c5ccf22; r16, 89e2119 |
| static IR drop | 3% per rail | sign-off: 0.16% (1.94 mV), the worst rail, static, fed at the TopMetal1 pins, 100.07 mW; r16: 0.17% on VDD, 0.15% on VSS | r18, 9f20120; r16, 89e2119 |
| routing | no overflow, no DRC marker, signals on Metal1 to Metal5 | global route without overflow; sign-off's routing (no open, short or rule violation, nothing above Metal5), LVS and the kit's main DRC deck pass (r18); r16 also passed the deck with the extra rules (862 rules; density not checked) | r18, 9f20120; r16, 89e2119 |
| clock trunk on Metal4 and Metal5 at double width and spacing | all trunk wire | final database of r18: all 223,087.8 um on Metal4 and Metal5, 221,236.5 um of `clk`'s 2,699 trunk nets and 1,851.4 um of `reg_clk`'s 28; no other wire on those layers closer than 0.42 um to it (157,244 shapes measured); `make check-trunk` passes for both clocks. r17: 223,441.6 um; r16 measured `clk` only (221,255.6 um) | r18, 9f20120 |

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
and its bench at 24 and 40 initiators. Release 1.2 is not signed off. Its ECO ran in run r18 on r18's final database
(runs/entry_inject.rst, section "Run r18"), with an AND-with-NAND repair form, new places for its cells, 10% repair
margins, antennas ahead of each round's conflict search, and the electrical touch-up:

| item | run r18 | run r17 |
|---|---|---|
| cells added, nets rerouted (command's count; goals 360 and 760) | 323, 759 (met) | 460, 1,067 |
| setup, `func`, slow corner (sign-off) | -0.527 ns at `u_reg_port.answer_error`, 4 endpoints | -0.0018 ns at `u_reg_port.answer_read_data[3]` |
| hold, fast and slow corners (sign-off) | +0.0719 ns, +0.0969 ns | +0.0735 ns, +0.133 ns |
| pins over a limit | none (the touch-up buffered 7 nets) | 2, from the frozen database |
| router violations | 1 (Metal2 spacing to bank 5's SRAM) after four rounds | 2 (Metal2 spacing) |
| sign-off, `--record` without DRC | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 25 passed; failed: electrical, goals; open: routing, slack; not applicable: rebuilt, levels, faults, record; not run: drc` (`electrical` and `goals` failed only on r17's pending rows, since their items passed) | 25 passed; routing, slack, electrical, goals failed |
| sign-off, `--release` | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: routing, drc, slack, electrical, goals; not applicable: rebuilt, levels, faults` (`drc`, `electrical` and `goals` failed only on pending rows of r17, their items passed) | 26 passed; routing, drc, slack, electrical, goals failed |

The setup miss is the ECO's XOR on the answer's error bit (`eco_repair_134`), which stands on a long wire and took
0.70 ns; no ECO stage repairs setup after its route. The earlier trials on r16's database (i1, i3, i4) are in
runs/entry_inject.rst.

## Run r18: the clock tree and the ECO's electrical touch-up (signed off)

Run r18 lays release 1.1's RTL out again with the flow of 9f20120 (runs/full_pass.rst, section "Run r18"). It started
from an empty build folder in a clean clone of aa226ab with `make route THREADS=10`, then went on with `make handoff
THREADS=12` in the same clone pulled to 33d1bd4. The ECO stage's new electrical touch-up stopped (ORD-2008 on the net of
an input port), and, after d253988 and 9f20120, ran again with the stage's own command (`flow/eco_electrical.sh`,
12 threads) on the stage's saved database; the stage's stamp was refreshed with the flow's rule and `make handoff`
went on from the final stage. A first touch-up (d253988) left cells flipped, which sign-off's record run caught
(`grid`, `routing`, `ir`, `lvs`); that result was dropped. Each configuration was then judged by `signoff run --record`
without the DRC check and by `signoff run --release`.

| step | verdict |
|---|---|
| `signoff run signoff/levanzo_e2ec.toml --record` (all checks but `drc`, 11 min) | `SIGNOFF PARTIAL levanzo_e2ec (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc` |
| `signoff run signoff/levanzo_e2ec.toml --release` (16 min) | `SIGNOFF PASS levanzo_e2ec: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| `signoff run signoff/levanzo_e2ec_inject.toml --record` (all checks but `drc`, 12 min) | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 25 passed; failed: electrical, goals; open: routing, slack; not applicable: rebuilt, levels, faults, record; not run: drc` |
| `signoff run signoff/levanzo_e2ec_inject.toml --release` | `SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: routing, drc, slack, electrical, goals; not applicable: rebuilt, levels, faults` (`drc`, `electrical` and `goals` failed only on pending rows of r17, their items passed) |
Own checks on r18's final database: `check-clock` passes (skew 0.543 ns, insertion 2.530 ns, aged clock cells),
`check-trunk` passes for both clocks (223,087.8 um of trunk wire, all on Metal4 and Metal5, none of 157,244 other
shapes closer than 0.42 um), and `check-utilization`, `check-scan` (24 chains, 11,419 flops) and `check-reset` pass.
`check-cells` stopped on `clkbuf_port_reg_clk`, for which it had no rule; 0c54659 adds the rules for the clock port
buffers and the touch-up's buffers, and with them it passes on the same database, its four bad-input cases still
failing as they must. `backend-cases` passes, and the hand-off checks pass on the views rebuilt from r18's final
database (the timing models within 0.9 ps of the database at the slow corner and 0.7 ps at the fast one), each of
their bad-input cases failing as it must. On the ECO's final database `make eco-checks` passes: `check-trunk`
(223,087.8 um, none of 161,633 other shapes closer than 0.42 um), `check-clock` (skew 0.549 ns, insertion 2.536 ns),
`check-scan` (24 chains, 11,452 flops), `check-reset` and the hand-off checks. The picture of r18's final database is runs/r18_final.png.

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

`signoff/pending` holds what r18 misses. The block's weaknesses:

- Setup rests on +0.0521 ns in r18 (sign-off, `out0_flit[3]` from port 0's `verdict_select[8]`), +0.0372 ns in r17 and
  +0.0066 ns in r16. The routed database missed by -0.347 ns, and the ECO stage repairs to a margin of 0.2 ns by
  estimate and routes every net but the trunk again, which gives most of that back; it does not repair setup again on
  the extracted result, so another route of the same flow can end below zero.
- The electrical touch-up (`flow/eco_electrical.tcl`) cleared r18's 5 nets over the slew limit, but only by placing its
  buffers far from their drivers (up to 170 um): the rows near the north pins have no gap for a `sg13g2_buf_4` within
  40 um, even with the cells within 25 um free to move. Its fallback that frees every cell moved cells up to 139 um in a
  trial and put other nets over their limits; it has not been needed in a run. The touch-up took two mends during r18
  (the net of an input port cannot be remade; cells that a failed placement step moved came back flipped), and a
  `make signoff` from an empty folder with it has not been run.
- The balancing delay buffers are taken off by placement estimates, which in r17 read 0.18 ns above the extracted
  arrivals on average with a spread of 0.04 ns, and 0.31 ns above them at port 1's verdict 4 sequence registers, the
  earliest of the extracted tree; the extracted skew is therefore not what the trim aimed at.
- `make signoff` from an empty build folder took 4 hours 33 minutes in r16, near the 5 hours that the flow is held
  to; on this machine the ECO alone took 60 minutes, with 13 router passes.
- The routed database does not meet setup by itself: r16 routed at -0.202 ns (r15: -0.312 ns, r14: -0.235 ns), and the
  ECO repaired it and routed every net but the trunk again from the guides. Legalization of the ECO's cells with the
  unchanged ones locked failed in r14, k10, r15 and r16 (DPL-0036); the cells it then moves get new guides from the
  incremental global route, which counts every routed wire as used, and in k10 and r15 such nets ended over the slew
  limit (r15's `electrical` miss: 6 pins at 1.12 ns). In r16 none did, and r18's ECO left 5 nets over the slew limit, which the
  electrical touch-up then buffered; the legalization's fallback itself is unchanged. Routing only the changed nets left open clock nets in runs r2, r3 and r8, and a new
  global route of every net in the ECO (trial e1) moved every route and ended at +0.005 ns with 14 pins over a limit.
- The ECO's route has twice left a Metal5 short between a net that repair created and the `VDD` stripe at the top
  edge of bank 3's SRAM (runs r8 and r9); r12 to r16 left none. New nets that the incremental global route leaves out
  get guides over their pins only (19 in r15, 17 in r16).
- The trunk stage's antenna repair has not been seen to cure a trunk miss: no trunk net of r14's or r15's tree broke
  the rule after the trunk route, nor of r16's. The ECO's route of a trunk net that its repair touches (by the trunk stage's rules,
  in a session of its own) has never run, since no ECO touched one, and neither has the rerouting round's stop on an
  open trunk net.
- Release 1.2 (the ECO) is not signed off. In r18 it ended at -0.527 ns of setup at `u_reg_port.answer_error` (the
  repair XOR on a long wire) and with one router violation against an SRAM after four rounds, which no round takes
  in. No ECO stage repairs setup after its route. Its goals were met with little room: 759 nets rerouted against 760,
  of which 278 were held nets that the rounds met.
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
