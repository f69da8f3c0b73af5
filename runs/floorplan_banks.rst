Bank placement trials after run r7
==================================

Run r7 missed setup at global route by 1.485 ns inside bank 0, from ``read_entry[5]`` through the entry update logic to
``write_entry[23]``, with one ``nand3_1`` driving 0.17 pF at a 2.34 ns slew. Runs r5 and r7 and trials t1, t2 and t4
pointed at one cause: the upper SRAM row faced south into the channel, while its banks' registers were drawn north
toward the datapath, so placement split each upper bank's logic across its SRAM. Metal1 to Metal4 are blocked over
the SRAMs and Metal5 runs east to west, so every wire from the north side to the pins went round through the
corridor, a detour that the placer's wirelength model does not see. The trials below changed the bank structure and
the floorplan instead of the placement of one netlist. Each ran in a scratch clone of 8ed2333 from an empty build
folder (4 threads) with the change described; slack is the flow's own, slow corner in ``func``.

Trial t5, a fence for each bank. Each bank needs all of its cells named for a fence to hold them, and flat synthesis
names only registers. Synthesis with ``read_slang --keep-hierarchy``, ``keep_hierarchy`` on ``e2ec_seq_bank``, the
bank's cells renamed after their instance (``rename -enumerate``) and then ``flatten`` gave 52,742 cells and 11,296
flip-flops, with every bank cell named ``g_bank[N].u_seq_bank.*`` (about 2,300 cells and 32,000 um2 a bank with the
scan flip-flops). Global placement with a region for each bank over its half of the channel stopped at once::

    [ERROR GPL-0301] Utilization 153 % exceeds 100 % in region

Each region was charged the same 33,009 um2 of fixed area (23 dummy instances) whatever its size, so a region sized
for one bank could not hold it. The fence form was dropped. The naming works and is kept as a known recipe, but is
not in the flow.

Trial t6, the upper row turned to MX. With every SRAM's pins facing north, the upper banks' logic can sit above its
row, next to the datapath, and only the lower banks use the channel. The synthesis of run r7 was placed in the
unchanged 240 um channel. The registers of banks 2 and 3 placed entirely north of their row, but about 100 of banks 0
and 1 (``write_entry``, ``update_*``, ``timebase_local``) stayed in the channel, whose cells covered 42% of its rows
against 55% north of the row (an OpenDB count in a scratch folder). The half-empty channel still drew the west upper
banks south across their SRAMs. The trial was stopped at the clock tree by the machine's restart.

Trial t7, the upper row turned to MX and the channel cut. Trial t6's floorplan with the channel cut from 200 um of
rows to 140 um (t7a and t7b) and to 110 um (t7c), carried through the clock tree and global route. t7a and t7c place
the synthesis of run r7 (``synth -nofsm``), and t7b the synthesis of run r5 (with the state machine recoded), so that
t7a and t7b show the floorplan on two netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (channel 200 um, upper row R0)
     - t7a (140 um, MX)
     - t7b (140 um, MX, r5's synthesis)
     - t7c (110 um, MX)
   * - detailed placement: setup / TNS, hold before repair
     - not reported
     - -0.17 / -1.52 ns, -0.34 ns
     - -0.29 / -2.22 ns, -0.36 ns
     - -0.27 / -7.95 ns, -0.44 ns
   * - after the tree's repair: setup / TNS; hold slow / fast
     - -0.307 / -0.82 ns; +0.052 / +0.036 ns
     - -0.418 / -0.68 ns; +0.034 / -0.008 ns
     - -2.494 / -3.55 ns; +0.014 / +0.009 ns
     - +0.039 / 0.00 ns; +0.025 / +0.013 ns
   * - global route: setup / TNS
     - -1.485 / -42.33 ns
     - **-0.089 / -0.72 ns**
     - **-0.171 / -0.57 ns**
     - -0.563 / -5.11 ns
   * - global route: hold slow / fast
     - +0.130 / +0.051 ns
     - +0.142 / +0.050 ns
     - +0.113 / +0.050 ns
     - +0.142 / -0.030 ns
   * - global route: pins over a slew / capacitance limit
     - 25 / 2
     - 7 / 0
     - 1 / 0
     -
   * - global route: overflow; cells, utilization
     - 0; 75,512, 64.93%
     - 0; 75,398, 64.81%
     - 0; 75,589, 64.94%
     - 0; 75,264, 64.74%

Named bank registers by where placement put them (detailed placement, OpenDB count in a scratch folder; ``north``
is above the upper row, ``row`` the band of the upper row outside the SRAMs, such as the corridor):

.. list-table::
   :header-rows: 1

   * - banks
     - t7a
     - t7b
     - t7c
   * - 0 and 1 (upper, west)
     - 466 north, 62 row, 38 channel
     - 477 north, 33 row, 56 channel
     - 566 north
   * - 2 and 3 (upper, east)
     - 498 north
     - 498 north
     - 498 north
   * - 4 to 7 (lower)
     - 933 channel, 36 row, 24 south, 3 north
     - 882 channel, 74 row, 25 south, 15 north
     - 760 channel, 94 row, 117 north, 25 south

At 140 um the bank paths leave the worst list. The worst path of t7a at global route runs from bank 0's
``read_entry[17]`` to the sweep event register ``bank_sweep_event[212]`` and loses most of its 0.09 ns in one
``buf_1`` from timing-driven placement left driving 0.20 pF at 1.28 ns; that of t7b is the register read from
``access_address[4]`` to ``u_reg_port.answer_read_data[16]``. The two netlists end 0.082 ns apart. At 110 um the lower
banks' logic spills north through the corridor: t7c's worst path runs inside bank 7, whose ``update_seq[3]`` register
drives 0.22 pF at a 1.39 ns slew, and it misses hold at the fast corner.

One more electrical repair at the end of global route, with legalization and an incremental route, was tried on the
global route databases of t7a and t7b (a scratch script): its incremental route stopped with ``GRT-0183`` (heap
underflow) on clock nets behind the entry clock gates of ports 0 and 1, and the idea was not taken further, since the
ECO stage repairs the 7 and 1 pins left on extracted wires.

The floorplan with every row at MX and a channel of 140 um of rows goes into the flow (commit e6eff76). The floorplan
check expects it, with two bad-input cases (an upper bank turned back to R0, and the upper row moved up by 60 um).
Not checked here: detailed routing and extracted timing, which the next full run gives.
