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

