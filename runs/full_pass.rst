First full pass
===============

Three runs took the block past placement in this pass. Run c2 repeated the tree and global route of run c1 on the RTL
of run p3; run r1 did the same on the RTL of d2682b6, which is the frozen RTL, and began detailed routing; run r2 took
the frozen RTL with the flow of 872e2c1 through every stage and the sign-off command. Figures after the tree and at
global route come from the stages' own reports (``cts.json``, ``groute.json`` and ``groute_paths.rpt`` in the flow's
report folder): slow corner for setup, both corners for hold, ``func`` with the scan controls free, wires estimated
from placement after the tree and from the global route after it.

.. list-table::
   :header-rows: 1

   * - figure
     - c2 (RTL 1018699, flow 5425b45)
     - r1 (RTL d2682b6, flow d0e391e)
     - r2 (RTL d2682b6, flow 872e2c1)
   * - setup WNS / TNS after the tree
     - -1.16 / -81.6 ns
     - -1.96 / -30.1 ns
     - -1.11 / -2.93 ns
   * - hold after the tree, slow / fast
     - +0.051 / +0.009 ns
     - +0.060 / +0.005 ns
     - +0.074 / +0.017 ns
   * - setup WNS / TNS at global route
     - -0.66 / -2.66 ns
     - -0.57 / -12.3 ns
     - -0.54 / -14.3 ns
   * - hold at global route, slow / fast
     - +0.105 / +0.050 ns
     - +0.057 / +0.051 ns
     - +0.045 / +0.051 ns
   * - global route overflow
     - 0
     - 0
     - 0
   * - cells, utilization at global route
     - 76,181, 65.0%
     - 76,054, 65.3%
     - 75,852, 65.1%
   * - trunk nets that lost the trunk rule
     - 0
     - 0
     - 0

What each run found
-------------------

**c2.** After the tree the worst paths (-1.16 ns in the stage's session with both corners loaded, -0.85 ns with the
slow corner alone, 2.8 ns of it in fanout buffers) ended at the egress register of port 1: one departure decision reached all 144 register bits through a chain of fanout buffers and a gate driving
0.11 pF. Commit d2682b6 gives each quarter of the egress register its own copy of the decision, formed with that
quarter's copy of the read pointer (function unchanged; design and bench checks pass).

**r1.** The egress paths left the list at global route. The worst path (-0.57 ns, port 1's CRC) ran through 27
``rebuffer`` cells in series, each driving the next alone, which the repair had strung and then failed on. The repair
log also showed that the flow's worst endpoints after the tree were clock gates' SCE pins at -5.9 ns: the flow leaves
``scan_en`` free so that shift paths get hold repair, and setup from it was being timed at the functional period. The
next endpoints were the entry updates and bank results of banks 0 and 2 (-0.2 to -0.47 ns), where the read register at
the SRAM's pins, the update logic and the result register lie apart and two long wires cost about 1.6 ns. The clock
check on this global route (wires estimated from placement) gave::

    clk at the slow corner (estimated from placement): 11219 registers, insertion 2.705 ns (limit 2.7), skew 0.417 ns (limit 0.6), mean 2.460 ns

Detailed routing first stopped at once on a deprecated router option (fixed in 094a17c). Restarted, its first pass took
25 minutes on 8 threads and left 40,618 markers (shorts and spacing, mostly on Metal2 and Metal3); the run was stopped
in its second pass so that r2 could have the cores.

**r2.** The flow of 872e2c1 holds setup from ``scan_en`` and ``scan_mode`` false in the flow only (sign-off times it in
the shift mode), repairs setup once more after hold, and removes chains of four or more ``rebuffer`` cells after each
setup repair and buffers their nets again. Without that last step (1b1954d) the removed chain left its first gate
driving 0.23 pF at a 2.9 ns slew and global route read -1.27 ns; with it, -0.54 ns. The worst endpoints at global route
are the entry update of bank 2 and the bank results (-0.43 to -0.54 ns); hold is met at both corners with the 0.05 ns
margin. Detailed routing, the ECO, the final views and sign-off of this run are recorded below.

Detailed route of run r2
------------------------

The first detailed route of r2 ended without a database: it reached no markers, and then its antenna repair could not
place 76 diodes (DPL-0036) because the fillers, placed before routing, left no free site. From 1bd88a7 the fillers are
taken out around each antenna round, and the routed database is written before the repair
(``12_route_first_pass.odb``). The second attempt gave the same route, since the stage repeats exactly on 14 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before antenna repair
   * - router markers after each pass
     - 39,516, 12,600, 10,775, 178, 0
   * - run time
     - about 20 minutes of set-up and 53 minutes of routing on 14 threads
   * - antenna violations
     - 76 nets, 86 pins (check_antennas)
   * - wire
     - 5,687,256 um (Metal2 1,695,292, Metal3 2,648,478, Metal4 575,975, Metal5 767,508), 590,917 vias; no signal
       wire on Metal1, TopMetal1 or TopMetal2
   * - setup, slow corner, "extracted" (withdrawn, see below)
     - WNS +0.46 ns, TNS 0 (worst: the SRAM read into bank 3's read register)
   * - hold, "extracted" (withdrawn)
     - -0.44 ns slow, -0.19 ns fast, at SRAM data and address inputs
   * - clock, "extracted" (withdrawn)
     - insertion 1.849 ns, skew 0.241 ns over 11,219 registers
   * - clock trunk on Metal4 and Metal5
     - 199,572 of 217,709 um; 894.8 um on Metal2 and 2,671.2 um on Metal3 beyond pin access fail the check

Setup, hold and the clock figures here came from sessions that ran ``extract_parasitics`` and then timed the design
in the same session. Such a session leaves every driver without parasitics (``report_parasitic_annotation``: 76,376
unannotated drivers on ``12_route.odb``), so these are figures without any wire load, and they are withdrawn. The
figures of the same database with its extraction written as SPEF and read back, and sign-off's own, are in the section
on the ECO below. The clock check's figures, from ``make check-clock`` on the same database, were::

    clk at the slow corner (extracted): 11219 registers, insertion 1.849 ns (limit 2.7), skew 0.241 ns (limit 0.6), mean 1.694 ns

and the trunk check's::

    clock trunk of clk: 2712 trunk nets (2712 judged by routed wire, 0 by global route guides), 2665 leaf nets; trunk wire 217709.0 um, 199571.6 um on Metal4 and Metal5 (Metal2 6823.2, Metal3 11314.2, Metal4 108304.1, Metal5 91267.4)
    FAIL: 894.8 um of trunk wire on Metal2, in nets such as ['clk', 'clknet_0_g_port\\[0\\].u_port.g_entry\\[0\\].entry_clock_1', ...]
    FAIL: 2671.2 um of trunk wire on Metal3, in nets such as ['clk', 'clknet_0_g_port\\[0\\].u_port.g_entry\\[0\\].entry_clock_1', ...]

Two antenna rounds (fillers out, diodes, fillers back, detailed route) left no antenna violation and no router
marker, about 35 minutes in all. The stage's own figures at its end (``route.json``): 76,022 cells, 65.17%
utilization, 0 router markers, 0 antenna nets; its setup and hold figures (+0.460 ns, TNS 0, hold -0.442 ns slow and
-0.191 ns fast) come from the same unannotated session and are withdrawn.

The ECO stage of bf2c973 then found hold misses at both corners on those wire-free figures, added 128 hold cells and
marked 255 nets for routing again. It stopped first at the incremental global route with GRT-0116 (congestion), and,
once that route allowed congestion, in the detailed router with DRT-1010 (unsupported non-orthogonal wire) on 35 nets
that end at SRAM pins near the bank rows' pin edges (y 126.21 and 366.79 um). That stage had extracted the routed
database in its own session before repair, and extraction rewrites the wires it reads. The ECO stage that followed is
described in the next section.

The trunk wire off Metal4 and Metal5 lies on the port net ``clk`` and on the short nets from each clock gate to the
first buffer of its branch, which the router takes down to Metal2 and Metal3. After the antenna rounds the check gives
894.8 um on Metal2 and 2,641.4 um on Metal3 of 217,723.8 um (``12_route.odb``). The picture ``routed.png`` shows this
database without its fillers.

Sign-off's layout checks on the routed database
-----------------------------------------------

``signoff run`` with ``--only placement,macros,grid,routing,antenna`` on a copy of the configuration whose
``files.odb`` names ``12_route.odb`` of run r2 (before the ECO stage) passed all five checks::

    PASS  placement    3 of 3 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  grid         7 of 7 items passed, 325 s
    PASS  macros       7 of 7 items passed, 850 s
    PASS  routing      6 of 6 items passed, 1024 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: die_area_um2=2.961e+06 core_area_um2=2.9025e+06 cell_area_um2=1.4957e+06 wire_length_um=5.6876e+06

This is a partial run on a database that is not the final one: the ECO stage changes it, and the kit's DRC and LVS
decks, timing, power, IR drop and the function checks on the final netlist have not run on the frozen RTL's layout.


Sign-off's figures on the routed database, and the ECO
------------------------------------------------------

A whole ``signoff run`` was started on the routed database of r2 before any ECO (a scratch configuration whose
``files.odb`` and ``files.gds`` came from ``flow/final.tcl`` and ``flow/stream.py`` on ``12_route.odb``), to see what
the ECO had to mend. It was stopped after 90 minutes, inside the kit's DRC deck, to give the cores to the run of
record. By then these checks had ended::

    PASS  lock, design, size, structure, placement, bench, coverage, crossings, antenna, equiv, grid, parasitics,
          corners, macros, lvs, exceptions, constrained, clocks, sdc, routing, power
    FAIL  electrical   11 of 19 items passed, 832 s
            fail slew/func/slow_1p08V_125C: 231 pins over; worst wire32112/A 1.669 ns (at most 1), place15555/X 1.654 ns (at most 1)
            fail capacitance/func/slow_1p08V_125C: 12 pins over; worst g_bank[3].u_seq_bank.u_sram.u_macro/A_DOUT[30] 150.5 fF (at most 64), ...
    OPEN  slack        41 of 42 items passed, 850 s
            fail setup/func/slow_1p08V_125C: -1.0694 ns (at least 0), g_bank[2].u_seq_bank.read_entry[29]_reg/Q to g_bank[2].u_seq_bank.write_entry[17]_reg/D; 144 of 23951 endpoints miss, by 56.1 ns in all
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Hold was met in every mode and at every corner. The worst path starts at a read register below bank 2's SRAM, whose
output net also feeds a gate above the SRAM: the net runs 1,144 um around the macro (889 um on Metal3) for 200 um of
distance, and its ``sdfrbpq_1`` drives 244 fF at a 1.53 ns slew. Global route had the same detour (1,015 um of Metal3
guides), so it is a placement matter: logic of one bank on both sides of its SRAM row.

The flow's own figures on this database had been far off (setup +0.46 ns, hold -0.44 ns at SRAM inputs) because the
sessions that extracted and then timed in place had no parasitics at all. Written as SPEF and read back, with the
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, the same extraction gives -1.0694 ns and
TNS -56.10 ns, sign-off's figures to the picosecond. The nominal SPEF equals sign-off's typical one byte for byte.
From e4a2d18 the ECO stage, the final stage and the clock check read their extraction back this way.

The ECO stage of e4a2d18 extracts in a session of its own (extraction rewrites the wires of the session it runs in),
runs a fresh global route so that every net has guides reaching its pins, and repairs with estimates from that route
for the nets it changes and the extracted parasitics for all others. An incremental route started ahead of repair had
stopped it on RSZ-0074 (found route to 1 pins) on a net around bank 0's SRAM. The nets routed again are those of new,
removed, moved, resized or reconnected cells. Its run on ``12_route.odb`` in ``make signoff`` (12 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - before (extracted)
     - after repair (estimated)
     - after the ECO's route (extracted)
   * - setup WNS / TNS, slow
     - -1.069 / -56.1 ns
     - -0.106 ns
     - -0.186 / -2.51 ns
   * - hold, slow / fast
     - +0.112 / +0.020 ns
     - +0.112 / +0.050 ns
     - -0.181 / -0.112 ns
   * - pins over a slew or capacitance limit
     - 243
     - 31
     - 96
   * - cells
     - 76,022
     -
     - 76,179 (65.25%)

Repair design resized 87 cells and put 67 buffers on 133 nets, setup repair added 44 buffers, upsized 86 cells and
swapped pins on 38, and hold repair added 9 delay cells. Of 2,104 nets routed again, the router left 8,399 markers
after its first pass and none after the eighth; 20 nets then broke the antenna rule and one round mended them (720
markers, none after four passes). The whole stage took about 50 minutes.

The hold misses at bank 6's SRAM inputs are not a repair effect. Timed on ``12_route.odb`` and on ``13_eco.odb``,
the path from ``g_bank[6].u_seq_bank.write_entry[8]_reg`` to the SRAM's ``A_DIN[8]`` has the same data cells, but
its launch clock arrives 0.24 ns earlier after the ECO (1.035 against 0.794 ns at the fast corner), because trunk
nets such as ``clknet_3_4_0_clk_regs`` lost their wire load (0.134 pF against 0.019 pF). ``report_parasitic_annotation``
gives 192 partly annotated drivers, all on clock nets, and a connectivity walk over the wire shapes of
``clknet_3_4_0_clk_regs`` finds three pieces, its driver and its load on different ones, where ``12_route.odb`` has
one. The ECO's detailed route left those trunk nets open. Sign-off's routing and LVS checks find the same 192 opens
(below).

A scratch run of the next form of the stage (repair on placement estimates, the incremental route started after
repair from the routed database's own guides, guides of their own for the 34 nets that repair created) repaired to
-0.133 ns setup and 16 pins over a limit by its estimates, routed its 1,528 nets to no marker, and then found 188
partly annotated clock nets of its own: the opens do not come from the fresh guides. That form of the stage, committed
after this record, stops with an error when any net is partly annotated after its route, so that no open database
passes on to the final views.

A second trial took that run's database as it stood, destroyed the wires of its 188 open nets, and ran the detailed
route once more (fillers out and back, 8 threads): 653 markers after the first pass, none after the fourth, no
antenna violation, and 15 nets still partly annotated on extraction in a fresh session. Rerouting the open nets
in rounds, each judged in a session of its own, is the step to build into the ECO stage next.

Sign-off of run r2
------------------

``make signoff`` on d25811b (the ECO on 12 threads, the later stages and the command on 11) ran its stages from the ECO
on, then
``signoff run`` for 2 hours 5 minutes, most of it in one part of the kit's DRC deck. The verdict::

    SIGNOFF FAIL levanzo_e2ec (not signed off): 22 passed; failed: rtl, routing, drc, lvs, parasitics, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The whole output is in ``r2_signoff.txt``; the figures of the run are in ``signoff.csv`` (written by ``--record``).
In short:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, bench, coverage, mutants, crossings, equiv, gatesim, antenna, grid,
       macros, corners, clocks, constrained, exceptions, sdc, power, ir, goals
     - pass (power 96.9 mW; static drop 0.25%, 3.0 mV; clock latency 2.07 ns, skew 0.35 ns at the slow corner)
   * - parasitics, routing, lvs
     - fail: the 192 clock nets that the ECO left open, and 155 Metal4 and 197 Metal5 minimum-area markers and one
       Metal4 spacing marker on their stubs
   * - drc
     - fail: the same stubs (M4.d 155, M5.d 197, M4.b 1); no other rule of the kit's deck fails, and density was not
       checked
   * - electrical
     - fail: 85 pins over the 1.0 ns slew limit at the slow corner (worst 1.33 ns at clock gates of port 1's entries),
       11 SRAM data outputs over their 64 fF limit (worst 86.5 fF)
   * - slack
     - open (on the pending list): setup -0.186 ns in ``func`` at the slow corner, 27 endpoints; hold -0.181 ns slow,
       -0.143 ns typical, -0.112 ns fast at bank 6's SRAM inputs in both modes
   * - rtl
     - fail: 139 registers' next states differ from the RTL, and one SRAM input is undecided

The ``rtl`` check's differences lie between the RTL and synthesis, since ``equiv`` (final netlist against the
synthesised one) and ``gatesim`` pass. Per-module proofs in a scratch folder (Yosys ``equiv_induct`` between each
module's RTL and its synthesis by the flow's script) found no functional difference. Synthesis recodes the register
port's state machine one-hot and merges its answer bit into ``reg_ack``, merges each port's ``ue_packet`` with the
header stage's uncorrectable bit, and merges the bank number bits of a sweep event that are always equal to its valid
bit. Every register in the list reads one of those. The check pairs registers by name and so cannot follow these
changes. ``synth -nofsm`` and a ``keep`` on RTL registers through the generic passes (13 more flip-flops) made the
proofs match by name in that folder. Those proofs cover the register port, one port and each bank alone; a proof of
the whole block was stopped unfinished, and one point of it (``u_reg_port.answer_read_data[13]``) failed alike on the
flow's netlist and the cured one and was not followed up. The cure needs a new synthesis and layout, and is not in the
flow yet.

The project's own checks, run after the command on the same ``final.odb``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - 51.99% at the floorplan, start 52%: pass
   * - clock trunk
     - fail: 2,060.5 um on Metal2 and 6,240.5 um on Metal3 beyond pin access, of 208,266 um (894.8 and 2,641.4 um
       before the ECO)
   * - clock skew and insertion
     - 0.365 ns and 2.390 ns at the slow corner, over clock nets of which 192 are open and partly annotated, so not
       the figures of a closed tree (0.387 and 2.490 ns on the routed database before the ECO). The check passed them
       then; from the commit after this record it also fails on any partly annotated net, which it did on this
       ``final.odb`` (192 nets), while its bad-input case is still caught on ``12_route.odb``
   * - scan shift
     - 24 chains, 11,292 flip-flops, 552 shift cycles, no chain failed
   * - reset
     - 8 control outputs over 400 core cycles after both resets, none unknown
   * - bad-input cases
     - the utilization, trunk, scan and reset cases caught on this database; the clock-tree case broke off
       (STA-0341) because the check's script was being edited while it ran, and was caught with the edited check on
       ``12_route.odb`` (skew 1.309 ns)

The make run did not reach its own checks by itself. The loop that calls them starts a make for each, and the ECO
stage's script had been edited in the working tree meanwhile, so the first of them began the ECO again. That run was
stopped before it wrote anything but its logs, and the checks were run with the ECO's and the route's databases held
as they were (``make -o``). The ECO's own log of this run was overwritten by the restarted one; its figures above come
from its reports (``eco.json``, ``eco_paths.rpt``), which were not.

Run r4: the ECO stage that routes every net again
-------------------------------------------------

Run r3 and the trial after it showed that a detailed route over the routed wires leaves clock nets with a non-default
rule open (192, 188 and then 15 nets). From 0879185 the ECO stage destroys the wires of every net after its
incremental global route and routes the whole block again from the guides, with up to three rounds of rerouting for
nets that its extraction, read back in a session of its own, still finds open. Repair holds slew and capacitance 25%
inside their limits, since run r3 went from 16 pins over a limit by repair's estimates to 58 after its route. From
5ebf975, when legalization fails with the unchanged cells locked, all but the clock tree's cells are freed and
legalized again.

``make signoff`` of 5ebf975 (14 threads) reran the stages from the ECO on, on the routed database of r2:

.. list-table::
   :header-rows: 1

   * - figure
     - before (extracted)
     - after repair (estimated)
     - after the ECO's route (extracted)
   * - setup WNS / TNS, slow
     - -1.069 / -56.1 ns
     - -0.133 ns
     - -0.318 / -7.76 ns
   * - setup WNS, fast
     -
     -
     - +2.625 ns
   * - hold, slow / fast
     - +0.112 / +0.020 ns
     - +0.112 / +0.050 ns
     - +0.109 / +0.043 ns
   * - pins over a slew or capacitance limit
     - 243
     - 9
     - 25
   * - nets partly annotated after extraction
     -
     -
     - 0 (18 unannotated: the unused inputs ``reg_wdata[31:14]``)
   * - cells, utilization
     - 76,022
     -
     - 76,330, 65.32%

Repair design resized 298 cells and put 159 buffers on 243 nets; setup repair added 50 buffers, upsized 70 cells and
swapped pins on 29; hold repair added 8 delay cells. Legalization with the unchanged cells locked failed (DPL-0036 at
a register of port 1's entry 5); the retry with only the tree's cells locked placed all 70,790 cells, the largest move
108.4 um. The detailed route from the guides left 40,072 markers after its first pass, about 117 from the fifth to the
29th, then nine Metal5 shorts, and none after the 53rd (about 67 minutes). Antenna rounds put 114 and then 4 diodes,
and left no violation. No rerouting round was needed: every net was whole on extraction. The stage ran from 12:01 to
13:37 on 14 threads.

The worst setup paths after the route run from port 1's flit register through a chain of ``xnor2_1`` cells into the
bank scheduler's queue entries (``u_bank_sched.g_queue[1].entries``), and into the entry update of banks 2 and 3 and
the sweep event. The final views, the GDS and the hand-off views followed. The machine stopped during the sign-off
command, so run r4 has no verdict; its build folder was lost with the machine.

Run r5: ``make signoff`` from an empty build folder
---------------------------------------------------

The build folder of run r4 was lost with its machine, so run r5 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record``
of ee60baf (the flow of 5ebf975, and the own checks started beside the sign-off command) in a clean clone with an empty
build folder: every stage from synthesis. Times are those of the run (UTC, 2026-12-21).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (slow corner unless named)
   * - synthesis to detailed placement
     - 14:11 to 14:21
     - 57% placed
   * - clock tree and repair
     - 14:21 to 14:24
     - tree built: setup -3.607 ns, hold -0.449 ns slow and -0.223 ns fast before repair; after repair -1.111 ns (TNS
       -2.90 ns), hold +0.074 ns slow and +0.017 ns fast, 75,364 cells, 64.88%
   * - global route and repair
     - 14:24 to 14:36
     - no overflow (Metal2 50.0%, Metal3 56.2%, Metal4 15.5%, Metal5 17.1% of the adjusted capacity); setup -0.314 ns,
       TNS -6.56 ns (bank 2's entry update, the bank results, bank 3's read register, the sweep events); hold +0.110 ns
       slow, +0.049 ns fast; 75,853 cells, 65.14%
   * - fill, detailed route and antennas
     - 14:36 to 16:01
     - 39,047 markers after the first pass, 255, 162, then none; one antenna net left for the ECO; 75,959 cells, 65.16%
   * - ECO
     - 16:01 to 18:25
     - see below
   * - final views, GDS and hand-off views
     - 18:25 to 18:29
     - setup -0.293 ns, TNS -0.61 ns; hold +0.115 ns slow, +0.040 ns fast; 76,247 cells, 65.31%
   * - sign-off command, with the own checks beside it
     - from 18:29
     - below

The ECO stage, on the extracted routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - before (extracted)
     - after repair (estimated)
     - after the ECO's route (extracted)
   * - setup WNS / TNS, slow
     - -1.310 ns
     - -0.311 ns
     - -0.293 / -0.61 ns
   * - setup WNS, fast
     - +2.592 ns
     - +2.592 ns
     - +2.588 ns
   * - hold, slow / fast
     - +0.121 / +0.004 ns
     - +0.121 / +0.050 ns
     - +0.115 / +0.040 ns
   * - pins over a slew or capacitance limit (the flow's count, 25% margin)
     - 247
     - 21
     - 39
   * - nets partly annotated after extraction
     -
     -
     - 0 (18 unannotated: the unused inputs ``reg_wdata[31:14]``)

Repair design resized 287 cells and put 146 buffers on 235 nets; setup repair added 47 buffers, upsized 65 cells and
swapped pins on 28; hold repair added 11 delay cells. Legalization passed with the unchanged cells locked. 180 cells
were added and 2 removed, 2,891 nets changed, 62 new nets were given guides over their pins, and the wires of 73,646
nets were taken off. The detailed route from the guides left 40,259 markers after its first pass and about 186
(Metal4 shorts, mostly) up to its 30th pass; one pass then ran 25.5 minutes on a single thread and left 12 Metal5
shorts, and the 58th pass left none. Antenna rounds put 108 and then 2 diodes, and left no violation. No rerouting round was
needed. The detailed route of this stage is its slowest part (about 110 of its 144 minutes).

Sign-off of run r5
------------------

``signoff run`` started at 18:29 with the project's own checks beside it. This record was made while the kit's DRC
deck was still running, so run r5 has no verdict here; ``r5_signoff.txt`` holds the command's output up to
that point, and ``signoff.csv`` is still that of run r2 (``--record`` writes it only at the end of a run). The checks that
had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, placement, bench, structure, grid, antenna, macros, crossings, equiv, corners, coverage, mutants,
       gatesim, exceptions, clocks, constrained, sdc, power, ir
     - pass (static drop 0.19%, 2.3 mV, on VDD and 0.13%, 1.6 mV, on VSS, from the ir check's logs)
   * - parasitics, routing, lvs
     - fail only on their pending rows, which run r2 needed and r5 does not: every other item passed, so no net is
       open and the layout matches the final netlist (the SRAMs as black boxes); the rows are removed after ee60baf
   * - slack
     - open: setup -0.293 ns in ``func`` at the slow corner, 7 of 23,951 endpoints, TNS -0.61 ns (bank 3's SRAM output
       ``A_DOUT[6]`` through six buffers of long wire to ``read_entry[6]``); every other item met. From the command's
       reports: ``reg_clk`` setup +6.81 ns slow; hold on ``clk`` +0.115 ns slow and +0.040 ns fast, on ``reg_clk``
       +0.330 and +0.086 ns; shift mode setup +25.80 ns slow on ``clk``
   * - electrical
     - open: at the slow corner 33 pins over their slew limit (six SRAM inputs over 0.595 ns, worst 0.825 ns at bank 2's
       ``A_DIN[14]``, and 27 standard-cell pins over 1.0 ns, worst 1.165 ns) and 6 SRAM data outputs over 64 fF (worst
       161.8 fF at bank 3's ``A_DOUT[30]``)
   * - rtl
     - open: the same 139 registers and one undecided SRAM input as in run r2
   * - drc, goals, levels, faults, record
     - not ended when this record was made

The project's own checks, on the same ``final.odb``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - 51.99% at the floorplan, start 52%: pass
   * - clock trunk
     - fail: 1,057.3 um on Metal2 and 2,822.4 um on Metal3 beyond pin access, of 217,812 um (199,333.6 um on Metal4 and
       Metal5)
   * - clock skew and insertion
     - 0.384 ns and 2.486 ns at the slow corner with maximum RC over 11,219 registers, no net partly annotated: pass;
       the SRAM clocks arrive at 2.054 to 2.139 ns
   * - scan shift
     - 24 chains, 11,292 flip-flops, 552 shift cycles, no chain failed: pass
   * - reset
     - 8 control outputs over 400 core cycles after both resets, none unknown: pass
   * - bad-input cases
     - every case caught: utilization (core shrunk, 57.77%), trunk (rule removed, single width, trunk on Metal3), scan (a
       test enable tied low: chain 21 failed, 31 wrong bits of 64), reset (a credit counter without reset: ``in0_credit`` unknown in 400 of 400 cycles) and clock tree (leaf delay,
       skew 1.310 ns)

The setup and SRAM-pin misses share one cause. The upper bank row (banks 0 to 3, orientation R0) has its pins on
its south edge, facing the channel, yet a count over r5's ``final.odb`` (an OpenDB script run in a scratch folder, not
committed) puts 10, 0, 36 and 35 of the 62 read and write entry registers of banks 0 to 3 north of the row, beyond the
SRAM's far edge; the lower row's banks have none there. The worst path (bank 3's ``A_DOUT[6]`` to ``read_entry[6]``,
six buffers of long wire), the largest SRAM output load (bank 3's ``A_DOUT[30]``, 161.8 fF, to a register at y 512 um
over a pin at y 367 um) and the SRAM input slews at bank 2 all lie at these two banks. Holding each bank's entry
registers in the channel at placement was tried in two scratch runs (scripts in a scratch folder, not committed):

- a ``dbRegion`` over the channel below each upper SRAM, holding that bank's entry registers, before global placement
  (8 threads): global placement ignored it, and the counts north of the row stayed 10, 0, 36 and 35;
- the 81 registers moved after global placement to the channel below the SRAM pin they connect to, then the flow's
  stages from scan chains to global route (run t1, 8 threads): none north of the row after detailed placement;
  -1.003 ns after the tree's repair (r5: -1.111 ns), but at global route -0.555 ns, TNS -8.35 ns (r5: -0.314 ns,
  -6.56 ns), hold +0.086 ns slow and +0.034 ns fast, no overflow, 65.40%. The worst endpoints moved to the bank result
  registers (``bank_result[197]`` -0.53 ns): the long wire from the channel to the logic north of the row is not
  removed, only moved from the SRAM's output to the register's.

So moving the registers alone is not the cure; the logic that the entry registers feed and are fed by has to come to
the channel with them, or the path has to give the wire a cycle. Neither has been tried.

The hand-off views of run r5 hold the timing models of ee60baf, written with the SDC's driving cell on every input.
From 50052ee the models are written without it and a typical model is added; written that way from r5's final database
in a scratch folder, the slow model's clock-to-output of ``out0_valid`` is 0.37 ns shorter (2.286 against 2.657 ns
at the smallest load), the delay of the ``sg13g2_buf_2`` that the SDC puts on the clock port.

Run r6: the verdict on r5's final database
------------------------------------------

Run r6 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of f083587 in a clean clone whose build folder was r5's.
Every stage's content stamp from synthesis to the GDS equalled r5's, so make reran only the hand-off views (changed
in 50052ee; 20:00 to 20:04, UTC, 2026-12-21) and then the sign-off command with the own checks beside it (20:24 to
22:25). The final database, GDS and netlist are r5's. A first attempt at 20:00 found another sign-off run on the same
output folder and stopped: ``make -n signoff``, run to list the stages, had started the command, because GNU make
runs a recipe line that names ``$(MAKE)`` even under ``-n``. That run was stopped, f083587 calls the own checks
through a variable of its own so that a dry run starts nothing, and r6 was started afresh.

The verdict (``r6_signoff.txt``; figures in ``signoff.csv``, written by ``--record``):

    SIGNOFF FAIL levanzo_e2ec (not signed off): 24 passed; failed: drc; open: rtl, slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, placement, bench, structure, antenna, grid, macros, crossings, parasitics, equiv, corners,
       coverage, mutants, gatesim, exceptions, constrained, clocks, sdc, power, ir, routing, lvs, goals
     - pass; lvs 10 of 10 items (the SRAMs as black boxes), routing 6 of 6
   * - drc
     - fails only on its pending row, which no longer has a miss under it ("nothing fails under the pending row
       levanzo_e2ec:drc: remove the row"): the kit's deck found no violation in 7,262 s; density was not checked.
       The row is removed after f083587
   * - slack, electrical, rtl
     - open, with the figures of r5 (the same database): setup -0.293 ns, TNS -0.61 ns, 7 endpoints; 33 slew and 6
       capacitance pins at the slow corner; 139 registers and one undecided SRAM input
   * - lock
     - not applicable in the clone, which has no copy of the locked limits beside it; in the working checkout
       ``signoff run --only lock`` passes (2 of 2 items)
   * - levels, faults, frozen, rebuilt, record
     - not applicable: no hardened block, no listed fault, no frozen table, no rebuilt view; ``--record`` writes the
       figures instead of comparing them

The own checks gave r5's figures on the same database: utilization 51.99% (pass), clock skew 0.384 ns and insertion
2.486 ns (pass), scan shift through 24 chains (pass), reset with no unknown control output (pass), the trunk check
failing on 1,057.3 um of Metal2 and 2,822.4 um of Metal3, and every bad-input case caught.

Scratch trials after run r5
---------------------------

Each trial ran in a scratch clone of f083587 with one flow file changed (the change is described here; the scripts
were not committed). Trials t2 and t4 ran on a copy of r5's build folder, so that the stages before the changed one
kept r5's databases (their content stamps equal); trial t3 ran from an empty build folder. Figures are the flow's own,
slow corner in ``func`` unless named.

Trial t2, SRAM clocks early (design review R12). The read path from an SRAM's clock to its read register is the
longest in the block: in r5's final database bank 3's ``A_CLK`` to ``A_DOUT[6]`` takes 5.77 ns at the slow corner, and
the tree builder had put a chain of four delay buffers (0.48 ns) ahead of that clock pin to balance it with the
registers; banks 0, 1, 4 and 5 shared a chain of three, banks 2, 6 and 7 one of two. The trial took out, after the
tree was built, every delay buffer whose fanout reaches only SRAM clock pins (9 buffers), and ran the clock tree
stage and global route on r5's placement (8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - run r5
     - trial t2
   * - SRAM clocks against the registers' mean, slow corner, after the tree (placement estimates)
     - 2.054 to 2.139 ns against a mean of 2.229 ns (extracted, final database)
     - 0.225 to 0.337 ns before a mean of 2.420 ns
   * - after the tree's repair: setup / TNS; hold slow / fast
     - -1.111 / -2.90 ns; +0.074 / +0.017 ns
     - -1.111 / -2.90 ns; +0.056 / +0.017 ns
   * - global route: setup / TNS
     - -0.314 / -6.56 ns
     - -0.976 / -20.36 ns
   * - global route: hold slow / fast
     - +0.110 / +0.049 ns (9 hold buffers)
     - +0.149 / -0.183 ns (82 endpoints, 127 hold buffers)
   * - cells, utilization at global route; overflow
     - 75,853, 65.14%; 0
     - 75,851, 65.14%; 0

The worst setup path at global route (bank 0's ``read_entry[7]`` to ``write_entry[0]``, -0.98 ns) is not an SRAM path:
it runs through a ``nor2_2`` left driving 0.22 pF at a 1.40 ns slew. The hold miss is at bank 3's ``A_ADDR[2]``
from ``sweep_row[2]``: at the fast corner the SRAM's clock arrives at 1.13 ns and the register's at 0.93 ns, so the
SRAM is clocked after that register at the fast corner although it is clocked 0.33 ns before the mean at the slow
one. The SRAM branch carries long wire, whose share of the delay is larger at the fast corner. The trial is worse at
global route on both counts and was not taken; an early SRAM clock needs an offset that holds at both corners.

Trial t3, synthesis without state machine recoding. Sign-off's ``rtl`` check fails in runs r2 and r5 on 139
registers whose next states differ from the RTL and one undecided SRAM input. The synthesis script was run with
``synth -nofsm`` (t3b), and with ``-nofsm`` and a ``keep`` on every register (t3a); the ``rtl`` check was then run
alone (``signoff run --only rtl`` in a scratch configuration whose final database is the one after macro
placement, before scan), and the flow was carried on to detailed placement and its timing report (ideal clocks,
4 threads). The placement of r5's netlist was reported the same way for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - r5's synthesis
     - t3a (``-nofsm``, keep)
     - t3b (``-nofsm``)
   * - cells from synthesis (with buffers) / flip-flops
     - 107,315 / 11,292
     - 107,928 / 11,323
     - 106,911 / 11,291
   * - sign-off ``rtl`` check
     - open (139 registers, 1 undecided SRAM input; r5's final database)
     - pass, 6 of 6 items (database before scan)
     - pass, 7 of 7 items, 18 of 35,636 compare points over 20,000 random cycles (database before scan)
   * - detailed placement: setup / TNS, hold before repair
     - -0.18 / -0.78 ns, -0.38 ns
     - -0.54 / -18.69 ns, -0.34 ns
     - -0.69 / -9.65 ns, -0.34 ns

``-nofsm`` alone cures the ``rtl`` check on the netlist before scan; whether it holds on a final database is known
only from a full run. Both forms place worse: t3a's worst paths run from bank 0's ``loss_limit[1]`` to other banks'
entry registers, t3b's from bank 0's ``update_seq[2]`` to the bank results. Yosys extracts one state machine in this
design, the register port's front-end state (``u_reg_port.front_state``, in the ``reg_clk`` domain), so ``-nofsm``
changes only that machine's few cells, none of them on those paths. The 0.5 ns is therefore taken as placement's
variation from one netlist to the next (about 0.2 ns between versions of the update-cycle change, run p3), and not as
an effect of the option. ``-nofsm`` alone goes into the flow after this record, to be judged on the next full run.

Trial t4, bank slices fenced in the channel. The cause recorded for r5 (entry registers north of the upper SRAM row)
calls for the logic of each bank to sit in the channel with its registers. Only registers keep the bank's name after
flat synthesis (139 to 207 a bank, 278 to 346 a column of two banks), so the trial put each column's named cells into
a group with a fence over the channel between its two SRAMs (the SRAM's width, 200 um high between the pin-edge
halos), before global placement, on r5's power grid database (5 or 6 threads):

- exclusive or inclusive fence, timing-driven placement: global placement stopped at its 29th iteration with
  RSZ-2008 (no wire step options to buffer ``_139332_/Y``, the core reset's fanout net);
- exclusive fence, that net set don't-touch: global placement completed (timing-driven area +10%), then detailed
  placement failed on 191 cells, the port and repair buffers that join no group among them;
- exclusive fence without timing-driven placement: detailed placement failed on 410 cells. Without fences and
  without timing-driven placement, the same database placed at -4.16 ns (TNS -1,760 ns), against -0.18 ns timing
  driven, so timing-driven placement is not optional here;
- inclusive fence, timing driven, the reset net left untouched in global placement: detailed placement failed on
  the same 191 cells, every one named after a bank's SRAM (the tie cells and buffers at its pins);
- as the last, with the reset net given back to repair at detailed placement and the 880 cells that the steps
  before legalization add for a bank (named after its SRAM or registers) joined to its column's fence: detailed
  placement completed, at -1.64 ns, TNS -81.79 ns (r5's netlist without fences: -0.18 ns, -0.78 ns). The worst paths
  run inside bank 0, from ``read_entry[8]`` through the entry update logic (about 20 levels with weak drivers) to
  ``write_entry``.

Fenced this way, the bank logic places worse than without fences, so the fence was not taken further.

Run r7: the synthesis without state machine recoding, to global route
---------------------------------------------------------------------

Run r7 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of 0ab2a7d in a clean clone with an empty build folder
(UTC, 2026-12-21 and 22). A first start on b044698 was stopped after its floorplan: the netlist without recoding is
smaller, and the floorplan, which then still sized the core from the netlist, made it 2,083.20 um wide against the
frozen 2,086.56 um (the CI run of b044698 failed on it). 0ab2a7d sets the frozen outline instead.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (slow corner unless named)
   * - synthesis to detailed placement
     - 23:39 to 23:53
     - 51,796 cells and 11,291 flip-flops at the floorplan, 51.81% of the frozen core (52% would size it 2,083.20 um
       wide)
   * - clock tree and repair
     - 23:53 to 23:57
     - tree built: -3.999 ns, hold -0.574 ns slow and -0.300 ns fast before repair; after repair -0.307 ns (TNS
       -0.82 ns), hold +0.052 ns slow and +0.036 ns fast, 75,045 cells, 64.69% (r5: -1.111 ns, TNS -2.90 ns)
   * - global route and repair
     - 23:57 to 00:25
     - no overflow (Metal2 49.3%, Metal3 56.4%, Metal4 13.9%, Metal5 16.3%); setup -1.485 ns, TNS -42.33 ns; hold
       +0.130 ns slow, +0.051 ns fast; 75,512 cells, 64.93% (r5: -0.314 ns, TNS -6.56 ns)
   * - fill
     - 00:25
     - stopped by the stage's gate: "global route has 0 overflowing edges and setup WNS -1.485 ns (floor -1.0 ns), so
       it is not routed in detail"

The worst path at global route runs inside bank 0, from ``read_entry[5]`` through the entry update logic to
``write_entry[23]``, and loses 1.93 ns in one ``nand3_1`` driving 0.17 pF at a 2.34 ns slew. An OpenDB query of the
global route database (scratch, not committed) places that path's cells from x 67 to 833 um and y 290 to 514 um: the
bank's logic spreads across its upper SRAM (y 367 to 485 um) to its north side and into bank 1's column (from x 446
um). The same kind of path, bank 0's read to write entry, was the worst in trial t2, and bank 2's entry update was
among r5's worst at global route. With the netlist changed in one state machine of the register port, the tree's
repair came out 0.8 ns better and global route 1.2 ns worse than in r5: the margin of the bank logic depends on where
placement puts it, and is not held by the flow. Run r7 gives no verdict; its build folder holds the stages to global
route.

Run r8: the floorplan of trial t7a, to the ECO stage
----------------------------------------------------

Run r8 is ``make handoff`` of e6eff76 (every SRAM at MX, channel of 140 um of rows, and the ECO stage of f571cc1, which
routed only the nets that repair changed) in a clean clone with an empty build folder, on 10 threads with other runs
beside it. Times are the stages' own (``logs/stage_times.txt``, UTC, 2026-12-22).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (slow corner unless named)
   * - synthesis to detailed placement
     - 05:58 to 06:12
     - as trial t7a: -0.17 ns placed (ideal clocks)
   * - clock tree and repair
     - 06:12 to 06:17
     - -0.418 ns (TNS -0.68 ns), hold +0.034 ns slow and -0.008 ns fast, 75,052 cells, 64.68%
   * - global route and repair
     - 06:17 to 06:23
     - no overflow, no antenna net, no trunk net without its rule; setup -0.089 ns (TNS -0.72 ns), hold +0.142 ns
       slow and +0.050 ns fast; 75,398 cells, 64.81% (r7: -1.485 ns; the same figures as t7a on 4 threads)
   * - fill, detailed route and antennas
     - 06:23 to 08:09
     - first route 25,730, 11,852, 10,396, 190 and then no marker; two antenna rounds, each a new detailed route (1,359
       and 104 markers after their first passes, none at their ends); no antenna net left; 75,518 cells, 64.83%
   * - ECO
     - from 08:09
     - below; the stage stopped

The ECO stage on the extracted routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - r8 before (extracted)
     - r8 after repair (estimated)
     - r5 before (extracted)
   * - setup WNS, slow
     - -0.598 ns
     - +0.203 ns
     - -1.310 ns
   * - setup WNS, fast
     - +2.503 ns
     - +2.503 ns
     - +2.592 ns
   * - hold, slow / fast
     - +0.159 / +0.031 ns
     - +0.067 / +0.051 ns
     - +0.121 / +0.004 ns
   * - pins over a slew or capacitance limit (the flow's count, 25% margin)
     - 105
     - 1
     - 247

The worst extracted path before repair runs from port 0's ``verdict_select[6]`` to the egress register
``out0_flit[2]``: with the banks placed at their pins, the worst paths are now in the ports' datapath. Repair added
137 cells and removed 3, and changed 2,818 nets. Only those nets lost their wires and were routed again. Their route
left 7,178 markers after its first pass and between 4 and 11 from the fifth pass on, and after 64 passes six Metal5
shorts remained, all between one new net (``net32261``) and the ``VDD`` stripes over bank 3's SRAM::

    violation type: Short
        srcs: net:net32261 net:VDD
        bbox = (1969.0000, 324.9600) - (1969.2000, 326.9600) on Layer Metal5

Extraction then found 182 nets partly open (the route over kept wires had left them), and the rerouting rounds
left 23 and then 106 open, so the stage failed as it should. The route of every net from its guides had closed in runs r4 and
r5, so the ECO stage goes back to that form (8b3baa4), at the cost of its run time (110 of the 144 minutes of r5's
ECO). Run r8 gives no final database and no verdict. Not run: the final views, the hand-off views and their checks,
the sign-off command and the own checks after the ECO.
