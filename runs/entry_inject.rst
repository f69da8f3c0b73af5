Entry parity injection, the ECO's trials
========================================

Release 1.2 adds ``ENTRY_INJECT`` as a functional ECO on release 1.1's final database (Levanzo-E2EC specification,
Release 1.2: entry parity injection). These trials ran the ECO's steps on the final database of release run r16, in
scratch build folders with r16's flow folder copied in, before the flow's ECO stages were settled. Each trial is named
i1 to i4, and each figure below names its trial. None of them is a release run.

Logic
-----

The first form of ``flow/eco_logic.py`` copied the whole new cone of every endpoint that differs, down to nets that
the database already had. On r16's database it found the 26 endpoints that the patch changes (the 16 parity pins of
the SRAMs, ``u_reg_port.answer_error`` and the answer register's bits 0 to 7 and 13) and 25 new registers, and it added
1,183 cells and removed 543, since synthesis of the patched copy had folded the new terms deep into the read
multiplexer and the parity trees. With one-gate repairs tried first (XOR with the difference, OR or AND where the new
function only adds or removes ones, and an OR with the AND of two or three signals found by a greedy search), the
same step added 115 cells and removed none, with 141 nets to route (trial i1):

.. list-table::
   :header-rows: 1

   * - endpoints
     - repair
     - cells
   * - 16 SRAM parity pins
     - XOR with the bank's fault flop
     - 1 each
   * - ``answer_error``
     - XOR with the new netlist's decode of 0x00C
     - 1
   * - answer bits 0 to 7 and 13
     - OR with the AND of the request bit, the decode and the read (``nand3b`` and ``nand2b``)
     - 2 each (4 for bit 5)
   * - 25 registers
     - their data inputs copied
     - 25 flops and about 50 gates

Simulation alone did not choose safely. The first copy failed its Z3 proof on ``answer_read_data[0]``, because a
net of the patched netlist had been taken for an existing net of the same values over 16,384 patterns, and the
candidates for the OR forms matched by chance where the address of the new register came up in about one pattern in
a thousand. Since then every reused net and every repaired endpoint is proved by Z3 before it is kept (trial i1: 79
nets proved equal, none found different), and in a quarter of 32,768 patterns every bus holds a number from 0 to 31.

Placement and hold
------------------

The new cells first settled at the middle of all their neighbours, and every new register landed in one place near
``g_port[1]``: the reset tree's root, a net of thousands of pins, pulled them there. Nets of more than 16 pins now
count only by their driver. The fault flops then stand at their banks, and with the registers placed beside the logic
of their data inputs the request bits stand by the register file.

At the SRAMs' parity pins the new path from a fault flop through its XOR missed hold by 0.68 ns at the slow corner and
0.29 ns at the fast one by placement estimates (trial i1). Repair's own hold pass at a margin of 0.2 ns found 9,485
endpoints under the margin, nearly all on held nets, and left the parity pins short (trial i2). Delay cells now go in
front of the XOR's input from the fault flop alone, pass by pass, until the worst path from a new register to each
pin has 0.2 ns; in trial i2 that took 31 cells and four passes.

Route
-----

With every other net held as special wire, the router left 611 violations after two passes in trial i1, shorts and
spacing against held nets at new cells' pins (such as ``eco_repair_79_Y`` against ``net18003`` on Metal2 at a pin in
the register file). The route therefore goes in rounds, each a session of its own, and each routes the held nets that
the last one met:

.. list-table::
   :header-rows: 1

   * - round (trial i1)
     - nets routed
     - violations at its end
     - held nets met
   * - 0
     - 404
     - 344
     - 163
   * - 1
     - 567
     - 36
     - 32
   * - 2
     - 599
     - 6
     - 5
   * - 3
     - 604
     - 1
     - 1
   * - 4
     - 605
     - 0, after antenna repair too
     -

A detailed route pass goes over the whole die even for one violation, about 3 minutes in round 3, so each round stops
after a few passes. The routed database had no open net. On its final database (``flow/final.tcl`` run on trial i1's folder) the
sign-off command's ``frozen`` check passed with 260 cells added, none removed, resized or moved, 587 nets rerouted, and
the clock tree changed only by the 25 new registers' leaf connections; ``equiv`` (against the patched copy's
synthesis), ``rtl`` (18 of 36,095 compare points on random cycles, as for release 1.1), ``structure`` and
``crossings`` passed too (``signoff run signoff/levanzo_e2ec_inject.toml --only frozen,equiv,rtl,structure,crossings``).

Its extracted timing missed setup at the new registers: ``entry_inject_high_reg/D`` by 0.87 ns, behind 2.6 ns of
gates and then six repeaters to a register placed toward its loads, and ``answer_read_data[5]`` by 0.50 ns; 7 pins
were over a limit. Since then the new registers sit beside their input logic, and setup repair on the new cells
(resizing and buffering, every existing cell untouched) runs before routing: in trial i3 it took ``answer_read_data[5]``
from -0.406 ns to no worse than the design's own +0.007 ns by estimate.

Trial i3: the ECO stages by make
--------------------------------

Trial i3 ran ``make eco-route eco-final eco-gds eco-handoff THREADS=8`` in a scratch clone at 156b764
(new registers beside their input logic, setup repair of the new cells; the placement and depth changes of 5feb99a not
yet in), with r16's flow folder as its start, and then the frozen final, GDS and hand-off rules by make
(533c35b, after the inner make had first called itself). Stage minutes: synthesis of the patched copy 3.1, logic
1.0, connection 0.3, placement and repair 10.7, route 47.9 (five rounds), final views 3.0.

The logic step added 116 cells and removed none, with 142 nets to route and 21 existing nets proved to stand in for
new ones. Repair of the new nets added 92 buffers and resized 42 new cells, setup repair 3 buffers and 12 resizes, and
34 delay cells brought every path from a new register to a parity pin to 0.2 ns of hold: 245 cells added in all.
Setup repair stopped at the design's own worst path (``g_port[1].u_port.route_result_mismatch``, +0.007 ns), which
no change to the new cells can reach.

.. list-table::
   :header-rows: 1

   * - round (trial i3)
     - nets routed
     - violations at its end
     - held nets met
   * - 0
     - 353
     - 317
     - 148
   * - 1
     - 501
     - 25
     - 25
   * - 2
     - 526
     - 4
     - 3
   * - 3
     - 529
     - 3
     - 3
   * - 4
     - 532
     - 0
     -

Extracted, at the end of the route stage::

    setup_wns_ns       0.023
    setup_tns_ns       0.00
    hold_slow_ns       0.133
    hold_fast_ns       0.050
    nets_rerouted      532
    cells_added        245
    router_violations  0
    partly_annotated_nets 0
    pins_over_limits   6

The worst setup paths were ``route_result_mismatch`` (+0.02 ns) and ``answer_read_data[3]`` (+0.03 ns). The six pins
over a limit were six leaf buffers of ``clk`` (``clkbuf_leaf_387_clk_regs`` and five more), each at ten loads against
the constraints' fanout limit of 8, since new registers had joined leaves that already drove eight or nine. From
d59c607 a new register joins only a leaf below that limit. Its connection step, run on i3's logic database, put
every one of the 25 new registers on a leaf of at most 8 loads; placement, route and sign-off have not run with it.

On i3's database, ``make eco-checks`` passed every own check: ``check-trunk`` (all 221,255.6 um of trunk wire on
Metal4 and Metal5 as in r16, 140,790 shapes of other nets measured, none closer than 0.42 um), ``check-clock`` (skew
0.496 ns, insertion 2.547 ns over 11,372 registers), ``check-scan`` (24 chains, 11,444 flops, 566 shift cycles, none
failed), ``check-reset`` and the hand-off checks of the views that ``make eco-handoff`` built (abstract, pin order,
both SDC files, the slow and fast timing models against the database). The bad-input cases of those checks were not
run again on it.

``signoff run signoff/levanzo_e2ec_inject.toml --release -j 8`` on the same folder (runs/i3_eco_release.txt, 28
minutes) gave::

    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

Every other check passed, The release pass also fails ``drc`` on the same spot (M2.b, Metal2 space 0.21 um, at (908.64, 201.81) um), and its
record check passes on the figures just written. ``equiv`` against the patched copy, ``rtl``, ``frozen``, ``slack``, ``routing``, ``drc``
(the kit's main deck) and ``lvs`` among them, and the goals (245 cells added, 522 nets rerouted by the command's
count). ``electrical`` failed on the six clock leaves above, and ``record`` because runs/signoff.csv has no row of the
ECO's configuration yet, which a run with ``--record`` writes. Its figures: setup +0.0229 ns in ``func`` at the slow
corner (release 1.1: +0.0066 ns), hold +0.050 ns at the fast corner and +0.133 ns at the slow one, ``shift`` setup
+6.41 ns, IR drop 0.17% (2.07 mV), 99.16 mW. The picture of i3's final database is runs/eco_i3.png.

Trial i4: placement by neighbours, taken back
---------------------------------------------

Trial i4 (5feb99a, on the logic of i3's patched copy) placed every new cell at the middle of its existing pins and its
new neighbours together, and let an existing net stand in for a new one only if at most one logic level deeper. By
estimate after repair every new path had +0.13 ns or more, but routed it was worse than i3 in every respect: 215 held
nets met in round 0 against 148, 642 nets rerouted, 2 router violations left after five rounds, 27 pins over a limit,
and setup -0.391 ns at ``u_reg_port.answer_error`` and -0.08 ns at ``answer_read_data[1]``. Both changes were taken
back, and the flow places and repairs as in i3.

Run r17: the ECO with the sweeper's mend, on the aged-clock layout
------------------------------------------------------------------

In run r17 (runs/full_pass.rst) the ECO stages ran by make (``make eco-handoff THREADS=8``, c5ccf22) on r17's own
final database, with the patch of 0e115c4: ENTRY_INJECT as before, and in each bank the flop ``write_faulty`` with
``sweep_of_fault`` and ``sweep_before_fault``, so that a sweeper visit which takes the bypass from a faulty write
reports the fault. The bench's new start-up case, the header read just before the sweeper's visit of its own row in
every bank with both parity bits, failed on the patch without the mend (``bank 0, parity low: header of stream 24/2
read 2 cycles before the sweeper's visit of row 194 ..., so the fault is lost``) and passes with it at 24, 32 and 40
initiators. A first form of the mend inverted the SRAM word's parity low on every such visit, which cancelled a
fault that had already reached the SRAM (bank 2, parity low, header read 4 cycles ahead); the bench caught it, and
the mend inverts it only when the sweeper read the word before the faulty write. Stage minutes: synthesis 1.3, logic
0.5, connection 0.2, placement and repair 5.6, route 32.2 (four rounds), final views and GDS 1.9.

The logic step found 42 changed endpoints and 33 new registers and added 249 cells (i3: 116). The bypass choice of
each bank was repaired by a copy of its whole cone, 10 cells, since no existing or new signal gave a one-gate form:
the new function is the old row compare ANDed with the inverse of ``access_sweep`` and ``write_faulty``, and the
repair forms have no AND with a NAND of two signals. The parity low of each bank's read register took 3 cells.
Repair of the new nets then added 176 buffers (64 slew and 31 fanout misses by estimate, against 92 buffers in i3),
and 33 delay cells brought the SRAM parity pins to 0.2 ns of hold: 460 cells added, against the estimate of about
300 and the goal of at most 360. Round 0 met 289 held nets and the later rounds 34 and 3, so the flow routed 1,078 nets
(goal: at most 760 rerouted).

.. list-table::
   :header-rows: 1

   * - figure
     - trial i3 (on r16)
     - r17
   * - cells added, nets rerouted
     - 245, 522
     - 460, 1,067 by the command's count (1,078 by the flow's)
   * - setup, ``func``, slow corner (flow's figure)
     - +0.023 ns
     - -0.002 ns (``u_reg_port.answer_read_data[3]``, the read data of 0x00C)
   * - hold, slow / fast (flow's figure)
     - +0.133 / +0.050 ns
     - +0.133 / +0.045 ns
   * - router violations after the last round
     - 0
     - 2 (Metal2 spacing, nets ``_009927_`` and ``net34328``)
   * - pins over a limit
     - 6 by sign-off (clock leaves at ten loads)
     - 2 by the flow's count

Both passes of the sign-off command ran on the same build folder, ``--record`` with every check but ``drc`` and then
``--release`` (``runs/r17_eco_signoff.txt``)::

    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 25 passed; failed: routing, slack, electrical, goals; not applicable: rebuilt, levels, faults, record; not run: drc
    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: routing, drc, slack, electrical, goals; not applicable: rebuilt, levels, faults

The release pass also fails ``drc`` on the same spot (M2.b, Metal2 space 0.21 um, at (908.64, 201.81) um), and its
record check passes on the figures just written. ``equiv`` against the patched copy, ``rtl``, ``frozen`` (pins, pin order, outline, placement, clock tree), the bench,
coverage and mutants, LVS and IR drop pass. The misses: ``routing``, one Metal2 spacing between ``_009927_`` and
``net34328`` at (908.64, 201.81) um, where the route's last round left two router violations; ``slack``, setup
-0.0018 ns in ``func`` at the slow corner from ``access_address[1]`` to ``u_reg_port.answer_read_data[3]``, the read
data of 0x00C, which the specification's Timing section named as the thinnest new path; ``electrical``, the two slew
pins that r17's release 1.1 database already carries; and ``goals``, 460 cells added and 1,067 nets rerouted by the
command's count. ``make eco-checks`` on its database: ``check-trunk`` passes (the trunk as in r17's release 1.1
database, 165,621 other shapes measured, none closer than 0.42 um), ``check-scan`` passes (24 chains, 11,452 flops),
and ``check-clock`` misses as on release 1.1's layout (skew 0.630 ns, insertion 2.786 ns over 11,380 registers).
``check-reset`` and the hand-off checks of the views that ``make eco-handoff`` rebuilt pass (models within 0.9 ps). The picture of its final database is ``runs/eco_r17.png``.

Run r18: the ECO with its new repair form, places and touch-up
--------------------------------------------------------------

In run r18 (runs/full_pass.rst) the ECO stages ran by make (``make eco-handoff THREADS=8``, clone at 572e7bd for these
stages) on r18's final database, with the patch of 0e115c4. The flow's changes since r17, each tried first on r17's
final database in a scratch folder:

- ``flow/eco_logic.py``: an AND with the NAND of two signals (a ``sg13g2_nand2_1`` or ``nand2b_1`` and a
  ``sg13g2_and2_1``). Each bank's ``update_bypass[0]`` now takes 2 cells where r17 copied a 10-cell cone; each repair
  is proved by Z3 as before. On r17's database: 185 logic cells, against 249.
- ``flow/eco_place.py``: each new cell settles at the middle of all its nets' other ends, the existing pins held and
  the new cells' taken as they settle. Held at its existing pins alone, ``eco_cell_31`` stood at (1797, 503) um with
  loads at (1132, 482) and (914, 586) um. On r17's database repair then put 133 buffers on 72 nets, against 178 on 79.
- ``flow/eco_place.tcl``: repair of the new nets at the 10% margins of the stages before routing, in place of the
  timing ECO's 30% and 25%, since only the changed nets are routed and the touch-up follows: 98 buffers on 62 nets
  on r17's database.
- ``flow/eco_route.tcl``: antennas repaired before the search for held nets that a round met, so that a diode that
  can only be reached past a held net brings it into the next round (r17 and a trial on its database each ended on a
  Metal2 short between a new diode's net and a held net); then the electrical touch-up of the timing ECO.

Stage minutes: synthesis 1.2, logic 0.5, connection 0.2, placement and repair 4.8, route with touch-up 33.9, final
views and GDS 1.7. (A first pass of these stages on the final database that r18's first touch-up left was dropped
with that database.)

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - cells added (command's count)
     - 460 (goal: at most 360)
     - 323: 185 by the logic step, 98 repair buffers, 30 hold delay cells, 3 more by setup repair, 7 by the touch-up
   * - nets rerouted (command's count; goal: at most 760)
     - 1,067
     - 759 (the flow routed 496 nets in round 0, then 236, 37 and 5 held nets that the rounds met, and 15 in the touch-up)
   * - setup, ``func``, slow corner, sign-off
     - -0.0018 ns (``u_reg_port.answer_read_data[3]``)
     - -0.527 ns (``access_address[2]`` to ``u_reg_port.answer_error``), 4 endpoints
   * - hold, sign-off
     - +0.0735 ns fast
     - +0.0719 ns fast, +0.0969 ns slow
   * - pins over a limit after the route
     - 2 (from the frozen database)
     - 18 on 7 nets, buffered by the touch-up (7 ``sg13g2_buf_4``, all within 40 um of their drivers), then none
   * - router violations after the last round
     - 2 (Metal2 spacing between two nets)
     - 1 (Metal2 spacing between ``net33997`` and bank 5's SRAM at (848.755, 126.330) um)

The setup miss is at the register of the answer's error bit, which the ECO repairs by one XOR with the decode of
0x00C (``eco_repair_134``). That gate stands on the wire from the existing decode (``_143031_``, a ``sg13g2_nand3_1``)
to the buffer before the register, and took 0.70 ns at a 0.53 ns slew; the placement stage saw the design at +0.052 ns
by estimate, and no stage repairs setup after the route. The router's last violation is against an SRAM, not a held
net, so no later round takes it in.

Sign-off on the ECO's final database (runs/r18_eco_signoff.txt)::

    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 25 passed; failed: electrical, goals; open: routing, slack; not applicable: rebuilt, levels, faults, record; not run: drc
    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: routing, drc, slack, electrical, goals; not applicable: rebuilt, levels, faults

In both runs ``electrical`` and ``goals`` (and ``drc`` in the release run, whose main deck found no violation) failed
only on pending rows of r17 under which nothing failed any more; those rows are gone, and ``signoff/pending`` now holds
the routing and slack misses. ``equiv``, ``frozen``, ``lvs`` and the rest pass.

``make eco-checks`` on the ECO's final database passes: ``check-trunk`` (223,087.8 um on Metal4 and Metal5, none of
161,633 other shapes closer than 0.42 um), ``check-clock`` (11,380 registers, insertion 2.536 ns, skew 0.549 ns),
``check-scan`` (24 chains, 11,452 flops, 573 shift cycles), ``check-reset`` and the hand-off checks. The picture of the
ECO's final database is ``runs/eco_r18.png``.

A second fault at the sweeper's visit: the mend and its ECO
----------------------------------------------------------

The sweeper's check of a faulty write (0e115c4) inverted the word's parity low as it was registered when the visit's
access cycle was the faulty write's own cycle, so that the update saw a parity error. A word that already held a
parity-low fault then looked clean: the visit reported nothing and wrote the entry back with good parity, and the
second fault was lost. The bench's new case (``sweep_meets_second_fault``: a parity-low fault stored in a row, a second
injection on parity low or high, and the stream's next header read 2 cycles before the sweeper's visit, on every bank)
fails on that patch at 32 initiators in all 16 cases. The first failure::

    arrived at cycle 17657, verdict expected 2 got 0
    BENCH FAIL inject: out0 flit differs from the model (cycle 17665, 132480000)

and, with the bench told to go on after failures, the case's own check::

    BENCH FAIL inject: bank 0, stream 0/60: second fault, on parity low, taken 2 cycles before the sweeper's visit of its row in cycle 17624: ENTRY_PARITY counted 0 times from the sweeper and 1 from port 0, not twice in all with the first from the port (cycle 17748, 133103000)

The mend (a99f304) registers ``sweep_of_fault`` as ``update_fault`` beside ``update_sweep`` and ORs it into the
update's parity error; the read register takes ``A_DOUT`` unchanged and the bypass choice is release 1.1's again.
With it ``test=inject`` passes at 24, 32 and 40 initiators (44,931, 55,147 and 63,451 cycles, against 34,531, 41,283
and 46,163 without the new case).

The OR reaches about 74 endpoints of each bank through the parity error (the banks' write registers, results and
sweep events). On r18's final database the logic step, repairing each endpoint alone, found 615 endpoints that differ
and added 2,588 cells (removing 1,198). Its shared repairs put one gate of an existing net and ``update_fault`` on that
net, which takes every load of the net; simulation chose the net in each bank, and Z3 proved each of the endpoints it
mends. Eight gates (six ``sg13g2_nor2b_1``, two ``sg13g2_or2_1``) mend 591 endpoints, and the step adds 161 cells with
195 nets to route (185 cells before the mend, in run r18), in 3 minutes 50 seconds.

The ECO's later stages ran on r18's final database with this flow as a trial beside run r19 (``make eco-handoff
THREADS=3``). The routed rounds took 473, 674, 699 and 703 nets with no router violation at the end, the touch-up
buffered 5 nets (17 pins over the slew limit), and the flow's own figures after the route were setup -0.524 ns at
``u_reg_port.answer_error`` (as in run r18, the repair XOR on a long wire), with the answer register's bits 13, 6, 1
and 0 and two bank result bits between -0.10 and -0.02 ns, and hold +0.047 ns at the fast corner (``reports/eco_paths.rpt``
of the route, before the touch-up). Sign-off was not run on this trial.

Run r19: the ECO by make signoff from an empty folder
-----------------------------------------------------

In run r19 (runs/full_pass.rst) ``make signoff`` of a99f304 built the ECO with the mended patch on r19's final
database of release 1.1, which is r18's again, in the same make as the rest. Its stages gave what the trial on r18's
database gave: 615 endpoints that differ, 591 of them mended by the 8 shared gates, 161 cells from the logic step;
281 cells after placement, repair and 29 hold delay cells; routed rounds of 473, 674, 699 and 703 nets ending with no
router violation; 17 pins over the slew limit, which the touch-up buffered with 5 ``sg13g2_buf_4`` on 12 nets.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r18
     - r19
   * - cells added (goal: at most 360)
     - 323
     - 286
   * - nets rerouted (goal: at most 760)
     - 759
     - 697
   * - setup, ``func``, slow corner
     - -0.527 ns, 4 endpoints
     - -0.524 ns (``access_address[2]`` to ``u_reg_port.answer_error``), 7 endpoints, 0.872 ns in all
   * - hold, fast and slow corners
     - +0.0719, +0.0969 ns
     - +0.0719, +0.1029 ns
   * - router violations
     - 1 (Metal2 spacing to bank 5's SRAM)
     - none
   * - pins over a limit
     - none
     - none

The seven setup misses are ``answer_error`` (-0.524 ns), ``answer_read_data`` bits 13 (-0.101 ns) and 6 (-0.075 ns),
``bank_result[195]`` (-0.056 ns) and ``bank_result[91]`` (-0.054 ns), and ``answer_read_data`` bits 1 and 0 (the last
two from the flow's own report, about -0.04 and -0.02 ns). Both bank result paths start at bank 0's
``read_entry[22]``, run through its parity tree and ``eco_shared_78`` (the ``sg13g2_nor2b`` that ORs ``update_fault``
into the parity error, resized by repair to ``nor2b_2``, 0.40 ns), and end at the result registers at the top. The
answer bits' misses are the register port's repair gates on long wires, as in r18.

Sign-off on the ECO's final database at a99f304 (the record run, then the release bars) printed::

    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 26 passed; failed: frozen, routing; open: slack; not applicable: rebuilt, levels, faults, record; not run: drc
    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 28 passed; failed: frozen, routing, slack; not applicable: rebuilt, levels, faults

``frozen`` failed on the clock tree: the 8 ``update_fault`` registers are new sinks of its leaf nets, which the
configuration's except list did not name. ``routing`` failed only on r18's pending row, since nothing failed under it;
routing itself passed. 6a0ee62 adds the registers to the except list, removes the routing row from
``signoff/pending`` and gives the slack row r19's figures. Sign-off of r19's build folder at 6a0ee62 was started and
did not finish, and that build folder and its logs are not kept; run r20 repeats the whole ``make signoff`` at
6a0ee62.

``make eco-checks`` passed on the ECO's final database: ``check-trunk`` (223,087.8 um, none of 160,973 other shapes
closer than 0.42 um), ``check-clock`` (11,388 registers, insertion 2.533 ns, skew 0.546 ns), ``check-scan`` (24 chains,
11,460 flops, 574 shift cycles), ``check-reset`` and the hand-off checks (models within 1.0 ps). The picture of the
ECO's final database is ``runs/eco_r19.png``.

Run r20: the ECO by make signoff at 6a0ee62
-------------------------------------------

In run r20 (runs/full_pass.rst) ``make signoff`` of 6a0ee62, in a clean clone with an empty build folder, built the
ECO with the mended patch on r20's final database of release 1.1, which is r18's and r19's again. The logic step gave
what it gave in r19: 615 endpoints that differ, 591 of them mended by the 8 shared gates, 161 cells and 195 nets, 29
existing nets proved equal to new ones. Placement gave r19's figures too: 281 cells after repair with 29 hold delay
cells, setup +0.052 ns and hold +0.083 ns at the slow corner by estimate. The route did not: its rounds took 473, 670,
692 and 696 nets (r19: 473, 674, 699 and 703), with no router violation at the end, and setup after it was -0.636 ns
(r19: -0.524 ns). The touch-up buffered 5 nets, and no pin is over a limit.

Sign-off (``runs/r20_signoff.txt``), the record run and then the release bars::

    SIGNOFF PARTIAL levanzo_e2ec_inject (not signed off): 28 passed; open: slack; not applicable: rebuilt, levels, faults, record; not run: drc
    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

``frozen`` passes (the clock tree's except list allows the 41 new registers' changes), and so do routing, DRC (the
kit's main deck, 17.6 minutes), LVS, equivalence, ``rtl``, the bench, coverage and mutants. Goals: 286 cells added and
689 nets rerouted (at most 360 and 760). Hold +0.0719 ns fast and +0.1029 ns slow.

The setup misses, all in ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - start
   * - ``u_reg_port.answer_error``
     - -0.636
     - ``access_address[2]``
   * - ``u_reg_port.answer_read_data[13]``
     - -0.093
     - ``access_address[3]``
   * - ``u_reg_port.answer_read_data[6]``
     - -0.087
     - ``access_address[4]``
   * - ``u_reg_port.answer_read_data[1]``
     - -0.058
     - ``access_address[5]``
   * - ``bank_result[195]``
     - -0.056
     - ``g_bank[0].u_seq_bank.read_entry[22]``
   * - ``bank_result[91]``
     - -0.054
     - ``g_bank[0].u_seq_bank.read_entry[22]``
   * - ``u_reg_port.answer_read_data[0]``
     - -0.016
     - ``access_address[4]``

On the error bit's path the repair XOR ``eco_repair_102`` takes 0.79 ns and the buffer after it, ``place14805``, 0.63
ns into the answer register, the wire that r18 and r19 also missed on. The bank result paths run through bank 0's
parity tree and ``eco_shared_78`` (0.40 ns), as in r19.

``make eco-checks`` passed on the ECO's final database: ``check-trunk`` (223,087.8 um, none of 160,952 other shapes
closer than 0.42 um), ``check-clock`` (11,388 registers, insertion 2.533 ns, skew 0.546 ns), ``check-scan`` (24 chains,
11,460 flops, 574 shift cycles), ``check-reset`` and the hand-off checks (models within 0.9 ps slow, 0.7 ps fast). The
picture of the ECO's final database is the same file as r19's (``runs/eco_r19.png``).

Trials i5 and i6: the setup touch-up on run r20's ECO
-----------------------------------------------------

fbb5fb4 adds the setup touch-up after the ECO's route (``flow/eco_setup.tcl``; specification, Release 1.2, The ECO).
Both trials ran it from the working tree of fbb5fb4 in scratch folders holding copies of run r20's ECO folder, with
r20's folder of release 1.1 beside it.

- i5 started from r20's routed ECO database (``13_eco.odb``, after r20's electrical touch-up), 4 threads: the setup
  touch-up, then the electrical check again, ``flow/final.tcl``, GDS, hand-off views and ``make eco-checks`` by the
  inner make of the ECO's folder, and then ``signoff run signoff/levanzo_e2ec_inject.toml`` with every check but
  ``drc`` and ``record``.
- i6 started from r20's placed ECO database (``eco_3_place.odb``) and ran the whole route recipe of fbb5fb4's
  ``mk/eco.mk`` (route rounds, electrical touch-up, setup touch-up, electrical check) on 8 threads. It went no further.

i6's route rounds took r20's 473, 670, 692 and 696 nets and ended at -0.636 ns, as r20 did on 12 threads; the
electrical touch-up buffered the same 5 nets. From there both trials did the same thing. The setup touch-up found 9
endpoints under 0.05 ns (r20's 7 misses, and ``answer_read_data[5]`` and ``[7]`` at +0.033 and +0.037 ns), and
changed the ECO cells on their paths as below (the places are the touch-up's targets, before legalization):

.. list-table::
   :header-rows: 1

   * - cell
     - change
   * - ``eco_repair_102`` (error bit's XOR)
     - moved from (441.6, 756.0) to (595.4, 793.8) um, 383 um less wire
   * - ``eco_repair_106`` (read data 13)
     - nand2b_1 to nand2b_2; moved 107 um, 215 um less wire
   * - ``eco_repair_118`` (read data 6)
     - nand2b_1 to nand2b_2; moved 47 um, 94 um less wire
   * - ``eco_repair_108`` (read data 1)
     - moved 97 um, 194 um less wire
   * - ``eco_shared_78`` (bank 0's flag OR)
     - moved from (582.2, 472.5) to (472.6, 483.8) um, 351 um less wire
   * - ``eco_repair_104`` (read data 0)
     - nand2b_1 to nand2b_2; moved 80 um, 159 um less wire
   * - ``eco_repair_116`` (read data 5)
     - nand2b_1 to nand2b_2; moved 90 um, 180 um less wire
   * - ``eco_repair_120`` (read data 7)
     - moved 63 um, 126 um less wire

Every changed cell was legal at the first step (every other cell locked, within 40 um). 24 nets were routed, and 5 held
nets that the first round met, in a second; no router violation, no open net. Extracted, setup was +0.049 ns at the
slow corner, hold +0.047 ns fast and +0.103 ns slow by the flow's figures, and no pin over a limit, so the touch-up's
second pass and the electrical check found nothing to do. No cell was added.

i5's own checks on the final database passed: ``check-trunk``, ``check-clock`` (11,388 registers, insertion 2.533 ns,
skew 0.546 ns), ``check-scan`` (24 chains, 11,460 flops), ``check-reset`` and the hand-off checks. Its sign-off::

    SIGNOFF FAIL levanzo_e2ec_inject (not signed off): 28 passed; failed: slack; not applicable: rebuilt, levels, faults; not run: drc, record

Every item of the slack check passed (setup +0.0495 ns in ``func`` at the slow corner, ``access_address[4]`` to
``u_reg_port.answer_read_data[6]``; hold +0.0719 ns); the check failed only on the pending row for release 1.2's
setup, under which nothing failed any more, and which b4ac562 removes. Goals: 286 cells added and 693 nets rerouted
(at most 360 and 760). ``frozen``, ``equiv``, ``rtl``, routing, LVS, electrical, the bench, coverage and mutants
passed.

Run r21: the ECO by make signoff at b4ac562
-------------------------------------------

In run r21 (runs/full_pass.rst) ``make signoff`` of b4ac562, in a clean clone with an empty build folder, built the
ECO on r21's final database of release 1.1, which is r20's again. Logic and placement gave r20's figures (281 cells
after repair, setup +0.052 ns and hold +0.083 ns at the slow corner by estimate). The route took r19's rounds this
time, 473, 674, 699 and 703 nets, and ended at -0.524 ns, r19's figure; the electrical touch-up buffered the same 5
nets as in r20.

The setup touch-up found 8 endpoints under 0.05 ns (``answer_error`` -0.524, ``answer_read_data[13]`` -0.101,
``[6]`` -0.075, ``bank_result[195]`` -0.056, ``[91]`` -0.054, ``answer_read_data[1]`` -0.042, ``[0]`` -0.021 and
``[7]`` +0.040 ns). It sized up 3 cells (``eco_repair_106``, ``_118``, ``_104``, nand2b_1 to nand2b_2) and moved 7
(``eco_repair_102``, ``_106``, ``_118``, ``_108``, ``_104``, ``_120`` and ``eco_shared_78``, to the same targets as in
trial i5); all were legal at the first step. 21 nets were routed, and 4 held nets in a second round; no router
violation, no open net, no pin over a limit. Extracted, setup was +0.037 ns, and the second pass found nothing to do.

Sign-off (``runs/r21_signoff.txt``), the record run and then the release bars::

    SIGNOFF PARTIAL levanzo_e2ec_inject (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
    SIGNOFF PASS levanzo_e2ec_inject: 31 passed; not applicable: rebuilt, levels, faults

``func`` setup +0.0367 ns at the slow corner (``access_address[4]`` to ``u_reg_port.answer_read_data[6]``); hold
+0.0719 ns fast and +0.1029 ns slow; ``shift`` setup +6.408 ns. Goals: 286 cells added and 701 nets rerouted (at most
360 and 760). ``frozen`` (the clock tree's except list allows the 41 new registers' changes), routing, LVS,
equivalence, ``rtl``, electrical, the bench, coverage and mutants pass. The release run's DRC (the kit's main deck) passed in 15.7 minutes, and its record check against the
figures that the record run wrote.

``make eco-checks`` passed on the ECO's final database: ``check-trunk``, ``check-clock`` (11,388 registers, insertion
2.533 ns, skew 0.546 ns), ``check-scan`` (24 chains, 11,460 flops, 574 shift cycles), ``check-reset`` and the hand-off
checks. The picture of the ECO's final database is ``runs/eco_r21.png``.
