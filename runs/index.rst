Runs
====

Every run of the flow that decided something, newest last. Slacks are at the slow corner in ``func`` with the grade
set-up in force (11% late cell derate, 5% on nets, 225 ps setup uncertainty), ideal clocks until the clock tree exists.
Hold before the clock tree is reported but not repaired. Utilization counts cells and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - s1
     - working tree before 3dc1ceb
     - synthesis
     -
     -
     -
     -
     -
     - 47,464 cells, 11,124 flops
     - first_synthesis.rst
   * - p1
     - working tree before 3dc1ceb
     - detailed placement
     - -0.89
     - -26.4
     - -0.47
     - not routed
     - not routed
     - 2047.2 x 1368.4 um core, 57% placed
     - first_placement.rst
   * - p2
     - d9e8235
     - detailed placement
     - -1.09
     - -22.8
     - -0.45
     - not routed
     - not routed
     - 2050.1 x 1368.4 um core, 51.9% at floorplan, 57% placed
     - first_placement.rst
   * - p3
     - 70f2525
     - detailed placement
     - +0.07
     - 0.00
     - -0.38
     - not routed
     - not routed
     - 2087.0 x 1394.8 um core, 51.9% at floorplan, 56% placed
     - update_cycle.rst
   * - c1
     - d9e8235 with the back-end stages
     - global route
     - -1.57
     - -28.4
     - +0.06 (fast), +0.16 (slow)
     - 0
     - not routed
     - 66% after the tree and repair
     - clock_tree_first.rst
   * - c2
     - 1018699 (RTL of p3) with the flow of 5425b45
     - global route
     - -0.66
     - -2.66
     - +0.050 (fast), +0.105 (slow)
     - 0
     - not routed
     - 65.0% at global route
     - full_pass.rst
   * - r1
     - RTL d2682b6 with the flow of d0e391e
     - detailed route, stopped in its second pass
     - -0.57 at global route
     - -12.3 at global route
     - +0.051 (fast), +0.057 (slow)
     - 0
     - 40,618 markers after the first pass
     - 65.3% at global route
     - full_pass.rst
   * - r2
     - RTL d2682b6 with the flow of 872e2c1 (detailed route of 1bd88a7, ECO and final views of d25811b)
     - ``make signoff`` to its end; SIGNOFF FAIL
     - -0.186 sign-off after the ECO (-1.069 before it, -0.54 at global route)
     - -2.51 sign-off after the ECO (-56.1 before it, -14.3 at global route)
     - -0.112 (fast), -0.181 (slow) sign-off after the ECO, from 192 open clock nets; met before it
     - 0
     - 0 router markers before the ECO; after it 192 open clock nets and 353 markers on their stubs (sign-off routing)
     - 76,179 cells, 65.25% final
     - full_pass.rst
   * - r3
     - ECO stage of the commit after the r2 record, on the routed database of r2 (scratch)
     - ECO stopped by its own check: 188 clock nets open after its route
     - -0.289 after the ECO's route (-0.133 estimated after repair)
     - -4.88 after the ECO's route
     - -0.111 (fast), -0.181 (slow) after the ECO's route, with the open clock nets
     - 0
     - 0 router markers, 0 antenna nets; 188 nets partly annotated
     - 76,149 cells, 65.25%
     - full_pass.rst
   * - r4
     - 5ebf975 (ECO of 5ebf975 on the routed database of r2)
     - ``make signoff``: stages to the hand-off views; the machine stopped in the sign-off command, no verdict
     - -0.318 after the ECO's route (-0.133 estimated after repair)
     - -7.76 after the ECO's route
     - +0.043 (fast), +0.109 (slow) after the ECO's route
     - 0
     - 0 router markers, 0 antenna nets, no net open on extraction (flow's figures)
     - 76,330 cells, 65.32%
     - full_pass.rst
   * - r5
     - ee60baf (flow of 5ebf975), from an empty build folder
     - ``make signoff``: every stage, the own checks, and the sign-off command up to its DRC deck and LVS (no verdict
       when recorded)
     - -0.293 sign-off (-1.310 before the ECO, -0.314 at global route)
     - -0.61 sign-off (-6.56 at global route)
     - +0.040 (fast), +0.115 (slow) sign-off, both modes
     - 0
     - 0 router markers, 0 antenna nets, no open net (sign-off's routing check); kit's DRC deck not ended
     - 76,247 cells, 65.31% final
     - full_pass.rst
   * - t1
     - scratch trial on r5's global placement: 81 entry registers of banks 0, 2 and 3 moved into the channel
     - global route
     - -0.555
     - -8.35
     - +0.034 (fast), +0.086 (slow)
     - 0
     - not routed
     - 76,230 cells, 65.40% at global route
     - full_pass.rst
   * - r6
     - f083587 on the stages of run r5 (their content stamps equal); hand-off views and sign-off command rerun
     - ``make signoff`` to its end; SIGNOFF FAIL (drc fails only on its stale pending row; rtl, slack and
       electrical open)
     - -0.293 sign-off
     - -0.61 sign-off
     - +0.040 (fast), +0.115 (slow) sign-off, both modes
     - 0
     - the kit's DRC deck: no violation (density not checked); 0 router markers, no open net
     - 76,247 cells, 65.31% final
     - full_pass.rst
   * - t2
     - scratch trial on r5's stages to the clock gates: delay buffers on SRAM-only clock branches taken out
     - global route
     - -0.976
     - -20.36
     - -0.183 (fast), +0.149 (slow)
     - 0
     - not routed
     - 75,851 cells, 65.14% at global route
     - full_pass.rst
   * - t3a
     - scratch trial: synthesis with ``-nofsm`` and a keep on every register
     - detailed placement
     - -0.54
     - -18.69
     - -0.34
     - not routed
     - not routed
     - 107,928 cells, 11,323 flops from synthesis
     - full_pass.rst
   * - t3b
     - scratch trial: synthesis with ``-nofsm``
     - detailed placement
     - -0.69
     - -9.65
     - -0.34
     - not routed
     - not routed
     - 106,911 cells, 11,291 flops from synthesis
     - full_pass.rst
   * - t4
     - scratch trials on r5's power grid database: each column's bank registers fenced into the channel
     - detailed placement (the last of five forms; the others stopped in placement)
     - -1.64
     - -81.79
     - -0.27
     - not routed
     - not routed
     -
     - full_pass.rst
   * - r7
     - 0ab2a7d (synthesis without state machine recoding, frozen outline set), from an empty build folder
     - global route; the route stage's own gate stopped it (setup below its -1.0 ns floor)
     - -1.485 at global route (-0.307 after the tree's repair)
     - -42.33 at global route
     - +0.051 (fast), +0.130 (slow) at global route
     - 0
     - not routed
     - 75,512 cells, 64.93% at global route; 51.81% at the floorplan
     - full_pass.rst
   * - t5
     - scratch trial of 8ed2333: synthesis with each bank's hierarchy kept and its cells named, a fence for each bank
     - global placement stopped at once (GPL-0301, 153% in each bank's region)
     -
     -
     -
     - not routed
     - not routed
     - 52,742 cells, 11,296 flops from synthesis
     - floorplan_banks.rst
   * - t6
     - scratch trial of 8ed2333: upper SRAM row turned to MX, channel unchanged
     - detailed placement (stopped in the clock tree by the machine's restart)
     -
     -
     -
     - not routed
     - not routed
     -
     - floorplan_banks.rst
   * - t7a
     - scratch trial of 8ed2333: upper row MX, channel of 140 um of rows
     - global route
     - -0.089 at global route (-0.17 placed)
     - -0.72
     - +0.050 (fast), +0.142 (slow)
     - 0
     - not routed
     - 75,398 cells, 64.81% at global route
     - floorplan_banks.rst
   * - t7b
     - as t7a, with the synthesis of run r5 (state machine recoded)
     - global route
     - -0.171 at global route (-0.29 placed)
     - -0.57
     - +0.050 (fast), +0.113 (slow)
     - 0
     - not routed
     - 75,589 cells, 64.94% at global route
     - floorplan_banks.rst
   * - t7c
     - scratch trial of 8ed2333: upper row MX, channel of 110 um of rows
     - global route
     - -0.563 at global route (-0.27 placed)
     - -5.11
     - -0.030 (fast), +0.142 (slow)
     - 0
     - not routed
     - 75,264 cells, 64.74% at global route
     - floorplan_banks.rst
   * - r8
     - e6eff76 (every SRAM at MX, 140 um channel, ECO routing only changed nets), from an empty build folder
     - ECO; it stopped with six Metal5 shorts and open nets after its rerouting rounds
     - -0.089 at global route; -0.598 extracted before the ECO
     - -0.72 at global route
     - +0.050 (fast), +0.142 (slow) at global route
     - 0
     - route stage: no marker; ECO: 6 shorts
     - 75,518 cells, 64.83% routed
     - full_pass.rst
   * - r9
     - d954b19 (global route on estimates scaled to the sign-off corners, margins 0.25 ns and 20%), from an empty build
       folder
     - sign-off: SIGNOFF FAIL (rtl on its stale pending row, routing and LVS on one short; slack and electrical open)
     - -0.160 at global route (scaled estimates); +0.075 extracted before the ECO; -0.125 after it (sign-off)
     - -1.37 at global route; -0.13 after the ECO
     - -0.056 (fast) at global route; -0.031 (fast) before the ECO; +0.048 (fast), +0.161 (slow) after it
     - 0
     - route stage: no marker; ECO: 3 Metal5 shorts of one net with VDD (sign-off's routing and LVS: 1)
     - 75,975 cells, 65.10% final
     - full_pass.rst
   * - t8
     - scratch trial on r9's clock tree database: global route with a hold margin of 0.15 ns
     - stopped inside global route's repair after 100 minutes on 2 threads, with no figure
     -
     -
     -
     -
     -
     -
     - full_pass.rst
   * - t9
     - c52b6f6 with eight read pointer copies per port (committed as fb1f549), from an empty build folder
     - global route; detailed route stopped after two passes
     - +0.062 at global route (scaled estimates; -0.287 after the tree)
     - 0.00
     - -0.045 (fast), +0.043 (slow) at global route
     - 0
     - not routed
     - 77,458 cells, 65.79% at global route
     - full_pass.rst
   * - t10
     - aeb47d2's global route stage on t9's clock tree database (scratch, 4 threads)
     - global route; hold repair stopped on EST-0104 after antenna repair
     - +0.016 after antenna repair
     -
     - -0.078 (fast) before hold repair
     -
     - not routed
     - 8 pins over a limit after antenna repair
     - full_pass.rst
   * - r10
     - b9fb1dd (hold repaired last, in a session of its own), from an empty build folder
     - detailed route, stopped to start r11
     - -0.060 at global route (scaled estimates; -0.287 after the tree)
     - -0.06 at global route
     - +0.050 (fast), +0.199 (slow) at global route
     - 0
     - not routed to the end
     - 8 pins over their slew limit on one net at global route
     - full_pass.rst
   * - t10c
     - be72f75's hold session on r10's database after antenna repair (scratch)
     - global route
     - -0.060
     -
     - +0.050 (fast)
     - 0
     - not routed
     - no pin over a limit
     - full_pass.rst
   * - r11
     - be72f75 (drivers over a limit sized up after hold repair), from an empty build folder
     - ECO, stopped in its detailed route of every net
     - -0.060 at global route; -0.235 extracted before the ECO; +0.183 by the ECO's estimates
     - -0.06 at global route; -0.27 extracted
     - +0.050 (fast), +0.199 (slow) at global route; +0.017 (fast), +0.154 (slow) extracted
     - 0
     - route stage: no marker
     - 77,844 cells, 65.94% routed
     - full_pass.rst
   * - r12
     - be72f75 (r11's commit), from an empty build folder, on the replacement machine
     - sign-off: SIGNOFF FAIL (electrical: one net over its slew limit); slack met
     - -0.060 at global route; -0.235 extracted before the ECO; +0.145 after it (sign-off)
     - 0.00 after the ECO
     - +0.044 (fast), +0.154 (slow) after the ECO
     - 0
     - no marker; sign-off's routing, LVS and the kit's DRC deck pass
     - 78,003 cells, 65.99% final
     - full_pass.rst
   * - e1
     - ECO of a working copy on r12's routed database: a new global route of every net after repair (scratch)
     - ECO
     - +0.005 extracted
     - 0.00
     - -0.022 (fast), +0.160 (slow)
     - 0
     - no marker
     - 14 pins over the slew limit
     - full_pass.rst
   * - r13
     - fe0ce05 (the ECO's repair inserts no buf_1), from an empty build folder
     - sign-off: SIGNOFF PASS (28 passed); own checks: only ``check-trunk`` misses (pending row)
     - -0.060 at global route; -0.235 extracted before the ECO; +0.150 after it (sign-off +0.14998)
     - 0.00 after the ECO
     - +0.041 (fast), +0.153 (slow) after the ECO (sign-off +0.051 fast, +0.153 slow)
     - 0
     - no marker; sign-off's routing, LVS and the kit's DRC deck pass
     - 77,980 cells, 65.99% final
     - full_pass.rst
   * - r14
     - c348552 (release 1.0), from an empty build folder in a clean clone; then ``signoff run --release``
     - sign-off: SIGNOFF PASS (30 passed); release: SIGNOFF PASS (30 passed); own checks: only ``check-trunk`` misses (pending row)
     - -0.060 at global route; -0.235 extracted before the ECO; +0.150 after it (sign-off +0.14998)
     - 0.00 after the ECO
     - +0.041 (fast), +0.153 (slow) after the ECO (sign-off +0.051 fast, +0.153 slow)
     - 0
     - no marker; sign-off's routing, LVS and the kit's DRC deck pass
     - 77,980 cells, 65.99% final
     - full_pass.rst
   * - h1
     - working tree after 881fabc (``rst_n`` removal timed in the flow), on a copy of r14's global route
     - global route, hold session
     - -0.060
     - -0.06
     - +0.050 (fast); ``rst_n`` removal in ``shift`` at the fast corner by estimate +0.28, from -0.01 on r14's database
     - 0
     - not routed
     - 77,665 cells, 65.91%
     - clock_trunk.rst
   * - k8
     - working tree after 881fabc (trunk stage), on a copy of r14's ``11_fill.odb``
     - trunk route
     -
     -
     -
     - 0
     - no marker, no antenna miss on the trunk; 221,252.2 um of trunk wire, all on Metal4 and Metal5
     -
     - clock_trunk.rst
   * - k9
     - working tree after 881fabc (route stage with the trunk held), on k8's ``11_trunk.odb``
     - detailed route
     - -0.097 extracted (r14: -0.235)
     - -0.20
     - -0.013 (fast), +0.120 (slow)
     - 0
     - no marker, no antenna miss; trunk check passes, spacing included
     - 77,793 cells, 65.93%
     - clock_trunk.rst
   * - k10
     - c5a8932 (ECO with the trunk held), on k9's ``12_route.odb``
     - ECO
     - +0.066 extracted
     - 0.00
     - +0.044 (fast), +0.134 (slow)
     - 0
     - no marker, no antenna miss; trunk check passes; 8 pins over the slew limit (1.02 to 1.13 ns)
     - 77,955 cells, 65.98%
     - clock_trunk.rst
   * - k11
     - f5fac8f (ECO's local legalization fallback, slew margin 30%), on k9's ``12_route.odb``
     - ECO, stopped in its route's second pass
     - +0.185 after repair, by estimate
     -
     - +0.050 (fast) after repair
     -
     - not known (stopped)
     - 77 cells added, 777 nets changed
     - clock_trunk.rst
   * - r15
     - f5fac8f (release 1.1), from an empty build folder in a clean clone; then ``signoff run --release``
     - sign-off: SIGNOFF FAIL (25 passed; failed: routing, drc, lvs, electrical); release: SIGNOFF FAIL (26 passed; the same four failed); own checks: all pass, ``check-trunk`` included
     - -0.060 at global route; -0.312 extracted before the ECO; +0.140 after it (sign-off +0.1398)
     - 0.00 after the ECO
     - +0.051 (fast), +0.132 (slow) after the ECO (sign-off +0.053 fast, +0.132 slow)
     - 0
     - no router marker; sign-off's routing: 718 violations against trunk nets, DRC: 714 spacing, LVS: 6 shorts; electrical: 6 pins over the slew limit
     - 77,950 cells, 66.00% final
     - full_pass.rst
   * - k12
     - e447c37 (hold with the router's patches), on r15's ``11_trunk.odb``
     - detailed route; sign-off ``--only routing`` on its database
     - -0.202 extracted
     - -0.20
     - +0.022 (fast), +0.145 (slow)
     - 0
     - no marker, no antenna miss; sign-off's routing check passes
     - 77,766 cells, 65.93%
     - full_pass.rst
   * - r16
     - 89e2119 (release 1.1), from an empty build folder in a clean clone; then ``signoff run --release``
     - sign-off: SIGNOFF PASS (29 passed); release: SIGNOFF PASS (30 passed); own checks: all pass, ``check-trunk`` included
     - -0.060 at global route; -0.202 extracted before the ECO; +0.007 after it (sign-off +0.0066)
     - 0.00 after the ECO
     - +0.050 (fast), +0.128 (slow) after the ECO (sign-off +0.053 fast, +0.128 slow)
     - 0
     - no router marker; sign-off's routing, DRC (862 rules) and LVS clean; no pin over a limit
     - 77,962 cells, 65.99% final
     - full_pass.rst
   * - i1
     - 7246896 to b79595f (ECO trial), on r16's ``final.odb``, in a scratch folder
     - ECO logic, place, five route rounds, ``flow/final.tcl``; sign-off ``--only frozen,equiv,rtl,structure,crossings``
     - -0.871 extracted (``entry_inject_high_reg/D``)
     - -2.74
     - +0.050 (fast), +0.130 (slow)
     - 0
     - no router marker after five rounds; 7 pins over a limit; sign-off's frozen (260 cells added, 587 nets rerouted), equiv, rtl, structure and crossings pass
     - 78,225 cells, 66.18%
     - entry_inject.rst
   * - i3
     - 156b764 (ECO stages by make, views by 533c35b), on r16's flow folder
     - ECO route, final, GDS, hand-off; own checks on its database; ``signoff run signoff/levanzo_e2ec_inject.toml --release``
     - +0.023 extracted (sign-off: slack passes in both modes at every corner)
     - 0.00
     - +0.050 (fast), +0.133 (slow)
     - 0
     - no router marker; sign-off's routing and LVS pass; electrical: 6 clock leaf buffers at 10 loads (limit 8)
     - 245 cells added, 532 nets rerouted
     - entry_inject.rst
   * - i4
     - 5feb99a (ECO placement by neighbours, depth rule; taken back in 2efef98)
     - ECO logic, place, five route rounds
     - -0.391 extracted (``u_reg_port.answer_error``)
     - -0.47
     - +0.050 (fast), +0.130 (slow)
     - 0
     - 2 router violations left; 27 pins over a limit
     - 239 cells added, 642 nets routed
     - entry_inject.rst
   * - r17
     - ded05ba to c5ccf22 (aged clock cells, reg_clk's trunk; ECO antenna rounds), from an empty build folder in a
       clean clone; then ``signoff run --record`` without DRC and ``signoff run --release``
     - sign-off: SIGNOFF FAIL (27 passed, electrical failed); release: SIGNOFF FAIL (29 passed, electrical failed)
     - -0.146 at global route; -0.610 extracted before the ECO; +0.037 after it (sign-off +0.0372)
     - 0.00 after the ECO
     - +0.044 (fast), +0.132 (slow) after the ECO (sign-off +0.0735 fast, +0.1325 slow)
     - 0
     - no router marker; routing, DRC (main deck) and LVS clean; electrical: 2 pins at 1.012 and 1.007 ns of slew
     - 78,865 cells, 66.53% final
     - full_pass.rst
   * - r17 ECO
     - 0e115c4 patch (mend of the sweeper's visit), flow of c5ccf22, on r17's ``final.odb``
     - ECO stages and views by make; sign-off: SIGNOFF FAIL (25 passed; routing, slack, electrical, goals failed); release: SIGNOFF FAIL (26 passed; routing, drc, slack, electrical, goals failed)
     - -0.002 (flow's figure, ``u_reg_port.answer_read_data[3]``)
     - -0.00
     - +0.045 (fast), +0.133 (slow)
     - 0
     - 2 router violations after four rounds
     - 460 cells added, 1,078 nets rerouted
     - entry_inject.rst
   * - r18
     - aa226ab to ``make route``, then 33d1bd4 to 9f20120 (clock port buffers and trimmed balancing buffers; the ECO
       stage's electrical touch-up, run again by hand on the stage's database after two mends), from an empty build
       folder in a clean clone; then ``signoff run --record`` without DRC and ``signoff run --release``
     - sign-off: SIGNOFF PARTIAL (28 passed, DRC not run); release: SIGNOFF PASS (30 passed)
     - -0.012 at global route; -0.347 extracted before the ECO; +0.052 after it (sign-off +0.0521)
     - 0.00 after the ECO
     - +0.047 (fast), +0.082 (slow) after the touch-up (sign-off +0.0719 fast, +0.0826 slow)
     - 0
     - no router marker; routing, DRC (main deck) and LVS clean; no pin over a limit
     - 78,663 cells, 66.41% final
     - full_pass.rst
   * - r18 ECO
     - 0e115c4 patch, flow of 572e7bd for the ECO stages (AND-with-NAND form, settled places, 10% repair margins,
       antennas ahead of the conflict search, electrical touch-up), on r18's ``final.odb``
     - ECO stages and views by make; sign-off: SIGNOFF FAIL (25 passed; electrical and goals failed on stale pending rows; routing and slack open); release: SIGNOFF FAIL (26 passed; routing, drc, slack, electrical, goals failed, drc, electrical and goals on stale pending rows only)
     - -0.527 (sign-off, ``u_reg_port.answer_error``)
     - -0.82 (4 endpoints)
     - +0.0719 (fast), +0.0969 (slow), sign-off
     - 0
     - 1 router violation (Metal2 spacing to bank 5's SRAM) after four rounds; no pin over a limit
     - 323 cells added, 759 nets rerouted (command's count)
     - entry_inject.rst
   * - r18 ECO, mended patch (trial)
     - a99f304's patch and flow (``update_fault`` ORed into the parity error; shared repairs in the logic step), ECO
       stages by make on r18's ``final.odb``, 3 threads
     - ECO stages and views; sign-off not run
     - -0.524 (flow's figure, ``u_reg_port.answer_error``)
     - -0.87
     - +0.047 (fast), +0.087 (slow), flow's figures
     - 0
     - no router violation after four rounds; 17 pins over the slew limit, buffered by the touch-up
     - 161 cells from the logic step (2,588 without shared repairs), 703 nets routed by the flow
     - entry_inject.rst
   * - r19
     - a99f304, ``make signoff`` from an empty build folder in a clean clone (12 threads, every check but DRC with
       ``--record``); then ``signoff run --release``
     - sign-off: SIGNOFF PARTIAL (28 passed, DRC not run); release: SIGNOFF PASS (30 passed)
     - -0.347 extracted before the ECO; +0.052 after it (sign-off +0.0521)
     - 0.00 after the ECO
     - +0.047 (fast), +0.083 (slow) (sign-off +0.0719 fast, +0.0826 slow)
     - 0
     - no router marker; routing, DRC (main deck) and LVS clean; no pin over a limit; the same layout as r18
     - 78,663 cells, 66.41% final
     - full_pass.rst
   * - r19 ECO
     - a99f304's patch and flow, in the same ``make signoff``; sign-off again at 6a0ee62 on the same build folder
     - a99f304: SIGNOFF FAIL (26 passed; frozen, routing failed, slack open); release: SIGNOFF FAIL (28 passed; frozen,
       routing, slack failed). 6a0ee62: started on the same folder, not finished (see r20)
     - -0.524 (sign-off, ``u_reg_port.answer_error``)
     - -0.87 (7 endpoints)
     - +0.0719 (fast), +0.1029 (slow), sign-off
     - 0
     - no router violation; no pin over a limit
     - 286 cells added, 697 nets rerouted (command's count)
     - entry_inject.rst
   * - r20
     - 6a0ee62, ``make signoff`` from an empty build folder in a clean clone (12 threads, every check but DRC with
       ``--record``); then ``signoff run --release``
     - sign-off: SIGNOFF PARTIAL (28 passed, DRC not run); release: SIGNOFF PASS (30 passed)
     - +0.0521 (sign-off)
     - 0.00
     - +0.0719 (fast), +0.0826 (slow), sign-off
     - 0
     - no router marker; routing, DRC (main deck) and LVS clean; no pin over a limit; the same layout as r18 and r19
     - 78,663 cells, 66.41% final
     - full_pass.rst
   * - r20 ECO
     - 6a0ee62's patch and flow, in the same ``make signoff``
     - SIGNOFF PARTIAL (28 passed; slack open, DRC not run); release: SIGNOFF FAIL (30 passed; slack failed)
     - -0.636 (sign-off, ``u_reg_port.answer_error``)
     - -1.00 (7 endpoints)
     - +0.0719 (fast), +0.1029 (slow), sign-off
     - 0
     - no router violation; no pin over a limit; the route differs from r19's
     - 286 cells added, 689 nets rerouted (command's count)
     - entry_inject.rst
   * - i5
     - fbb5fb4 (setup touch-up), on a copy of r20's routed ECO database
     - setup touch-up, final, GDS, hand-off views, ``make eco-checks``; ``signoff run`` without ``drc`` and ``record``:
       SIGNOFF FAIL (28 passed; slack failed on the pending row alone, every timing item passing)
     - +0.0495 (sign-off, ``u_reg_port.answer_read_data[6]``)
     - 0.00
     - +0.0719 (fast), +0.1029 (slow), sign-off
     - 0
     - no router violation; routing and LVS pass; no pin over a limit
     - 286 cells added (4 resized, 8 moved by the touch-up), 693 nets rerouted (command's count)
     - entry_inject.rst
   * - i6
     - fbb5fb4's route recipe, on a copy of r20's placed ECO database, 8 threads
     - ECO route rounds, electrical and setup touch-ups
     - -0.636 after the route (r20's); +0.049 after the setup touch-up (flow's figure)
     - 0.00
     - +0.047 (fast), +0.103 (slow), flow's figures
     - 0
     - no router violation; no pin over a limit
     - the same cells and moves as i5
     - entry_inject.rst
   * - r21
     - b4ac562, ``make signoff`` from an empty build folder in a clean clone (12 threads, every check but DRC with
       ``--record``); then ``signoff run --release``
     - sign-off: SIGNOFF PARTIAL (28 passed, DRC not run); release: SIGNOFF PASS (30 passed)
     - +0.0521 (sign-off)
     - 0.00
     - +0.0719 (fast), +0.0826 (slow), sign-off
     - 0
     - no router marker; routing and LVS clean; no pin over a limit; the same final DEF as r20's
     - 78,663 cells, 66.41% final
     - full_pass.rst
   * - r21 ECO
     - b4ac562's patch and flow (setup touch-up), in the same ``make signoff``
     - SIGNOFF PARTIAL (29 passed, DRC not run); release: SIGNOFF PASS (31 passed)
     - +0.0367 (sign-off, ``u_reg_port.answer_read_data[6]``); -0.524 after the route, before the setup touch-up
     - 0.00
     - +0.0719 (fast), +0.1029 (slow), sign-off
     - 0
     - no router violation; no pin over a limit; the route took r19's rounds
     - 286 cells added (3 resized, 7 moved by the setup touch-up), 701 nets rerouted (command's count)
     - entry_inject.rst
