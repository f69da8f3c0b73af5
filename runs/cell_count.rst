Cell count of the block
=======================

Run r5's final database holds 76,247 standard cells, against 52,048 in its synthesized netlist and about 33,000 in the
requirements' estimate. We counted where the cells come from in two steps: the synthesized cells by unit, and the cells
that the flow adds after synthesis. The unit table and the corrected size are in the specification (Levanzo-E2EC
specification, Size).

Synthesis by unit
-----------------

Runs h1 to h3 synthesized the RTL of 2441f48, which equals the frozen RTL of d2682b6, with scratch copies of
``flow/synth.tcl`` outside the repository and the flow's own settings (ABC script, don't-use list, 7.5 ns, driver and
load). h3 is the script unchanged and gives r7's count again. h1 reads the RTL with ``read_slang --keep-hierarchy``
and runs ``synth`` without ``-flatten``, so that every unit is optimized and mapped by itself. h2 is h1 with
``flatten`` just before ``abc``, so the logic is optimized unit by unit but mapped as one design. Cells are counted as
at the floorplan, which removes every buffer and delay cell that ABC inserts.

.. list-table::
   :header-rows: 1

   * - run
     - logic gates
     - flip-flops
     - clock gates
     - cells, ties aside
     - ABC buffers
     - ties
   * - h1, hierarchy kept
     - 45,248
     - 11,352
     - 188
     - 56,788
     - 4,894
     - 37
   * - h2, mapped as one design
     - 41,087
     - 11,316
     - 188
     - 52,591
     - 56,240
     - 2
   * - h3, flat (the flow's script)
     - 40,315
     - 11,291
     - 188
     - 51,794
     - 55,107
     - 2

h3 with its two tie cells is the 51,796 of run r7 at the floorplan. r5's netlist, from the flow that still recoded the
register port's state machine, had 52,048 cells and 11,292 flip-flops. The specification gives the counts of h1 for
each unit and explains the 4,994 cells between h1 and h3. Each run took about three minutes of Yosys.

Cells added by the flow
-----------------------

``scripts/count_cells.py`` reads a database and the floorplan database beside it, which holds the synthesized cells
after buffer removal, and sorts every instance by the name and master that the flow's commands give it. A synthesized
cell keeps its name, so a changed master shows scan replacement or resizing. Every other cell must match one command's
names and masters, or the script stops. It was run on r5's stage databases (copied from the build folder of r5, which
was only read):

.. list-table::
   :header-rows: 1

   * - class
     - made by
     - global placement
     - detailed placement
     - clock tree
     - global route
     - detailed route
     - final
   * - synthesized, master unchanged
     - synthesis
     - 40,564
     - 40,551
     - 40,519
     - 40,446
     - 40,446
     - 40,317
   * - flip-flops on their scan twins
     - ``scan_replace``
     - 11,209
     - 11,196
     - 11,194
     - 11,164
     - 11,164
     - 11,129
   * - synthesized, resized
     - repair
     - 275
     - 299
     - 333
     - 436
     - 436
     - 600
   * - tie cells
     - ``repair_tie_fanout``
     - 0
     - 6,798
     - 6,798
     - 6,798
     - 6,798
     - 6,798
   * - port buffers
     - ``buffer_ports``
     - 0
     - 709
     - 709
     - 709
     - 709
     - 709
   * - timing-driven placement buffers
     - ``global_placement``
     - 7,322
     - 7,322
     - 7,322
     - 7,321
     - 7,321
     - 7,321
   * - clock gate copies
     - ``flow/clock_gates.py``
     - 0
     - 0
     - 855
     - 855
     - 855
     - 855
   * - clock tree buffers
     - ``clock_tree_synthesis``, split sink groups
     - 0
     - 0
     - 4,379
     - 4,379
     - 4,379
     - 4,379
   * - electrical repair buffers
     - ``repair_design``
     - 2
     - 2,164
     - 2,597
     - 2,852
     - 2,852
     - 2,997
   * - setup repair buffers
     - ``repair_timing -setup``
     - 0
     - 0
     - 30
     - 147
     - 147
     - 169
   * - hold delay cells
     - ``repair_timing -hold``
     - 0
     - 0
     - 628
     - 637
     - 637
     - 648
   * - antenna diodes
     - ``repair_antennas``
     - 0
     - 0
     - 0
     - 109
     - 215
     - 325
   * - tap and end cells
     - none in the kit
     - none
     - none
     - none
     - none
     - none
     - none
   * - cells
     -
     - 59,372
     - 69,039
     - 75,364
     - 75,853
     - 75,959
     - 76,247
   * - fillers, not counted
     - ``filler_placement``
     - 0
     - 0
     - 0
     - 0
     - 129,399
     - 128,961

The final column is the same for ``13_eco.odb``. Two synthesized cells, the single tie high and tie low cell, are gone
from detailed placement on, so 52,046 of the 52,048 remain and 24,201 are added. In the final database::

    synthesized cells                                                      52048
      removed since                                                            2  1 sg13g2_tiehi, 1 sg13g2_tielo
      kept                                                                 52046
    added by the flow                                                      24201
    cells, fillers and SRAMs aside                                         76247
    fillers                                                               128961
    SRAM macros                                                                8
    every instance                                                        205216

The largest additions are these:

- Tie cells (6,798). ``repair_tie_fanout`` gives every tied pin a tie cell of its own. 5,898 of them hold the
  ``RESET_B`` pin of a flip-flop high, one for every register bit without a reset, because every flip-flop in the
  kit has a reset pin. The ports' buffer entries take 4,704 of them and their verdict queues 630, and the rest go to
  the ports' input registers, the CRC data stages, the header decoders' timestamps and the register port's crossing
  hold registers. 880 tie the SRAMs'
  BIST inputs, ``A_BM`` and ``A_DLY``, and 20 tie flip-flop data inputs.
- Timing-driven placement buffers (7,321). Global placement in timing-driven mode runs electrical repair inside and
  keeps its buffers. Its log reports ``Inserted 6490 buffers in 1873 nets`` and ``Inserted 281 buffers in 287 nets``
  (6,771), while the database holds 7,322 cells named ``place`` after it. We have not traced the difference.
- The clock network (5,234): 4,344 tree buffers, 35 buffers that take register groups off trunk nets, and 855 copies
  of the 188 synthesized clock gates, split by placement to at most eight registers each.
- Electrical repair (2,997), mostly at detailed placement, whose log shows ``Found 78 fanout violations`` and
  ``Inserted 2162 buffers in 138 nets``.

The port buffers are one for each input and output port (``Inserted 357 sg13g2_buf_1 input buffers``, ``Inserted 352
sg13g2_buf_1 output buffers``). Of the 648 hold cells, the script finds 257 before SRAM inputs, 227 on paths from input
ports, 106 before scan data inputs and 58 elsewhere.

Sign-off's counts
-----------------

``flow/figures.tcl`` counts every instance but fillers and macros, antenna diodes included, and the kit has no tap or
end cell, so its 76,247 is every standard cell of the final database less the fillers. Sign-off's report of run r6, on
the same database, agrees: its placement check reports ``placed_cells`` as 76,247 and the SRAMs apart, as ``macro_area_um2``. Its size
check judges the synthesized netlist, not the final database (``signoff help checks``: "The synthesised netlist is
mapped, and has at most 1.5 times the planned cells")::

    PASS  cells  52046 cells (at most 99000), buffers and ties aside; 66000 planned

The figure ``synth_cells`` 107,307 that ``runs/signoff.csv`` records is every standard cell of ``synth.v``, with the
55,259 buffers and delay cells that the floorplan removes (107,307 less 55,259 is 52,048, less the two ties 52,046).
``signoff help block`` does not describe either count, and ``placed_cells`` is not among the recorded figures.

Cells at the SRAM pins
----------------------

The script also follows each SRAM pin through the added cells in series with it, back from the inputs and forward
from the outputs, and counts them by bank (final database of r5):

.. list-table::
   :header-rows: 1

   * - bank
     - placement buffers
     - electrical repair buffers
     - hold delay cells
     - all
   * - 0
     - 40
     - 29
     - 36
     - 105
   * - 1
     - 42
     - 9
     - 31
     - 82
   * - 2
     - 28
     - 44
     - 29
     - 101
   * - 3
     - 29
     - 74
     - 43
     - 146
   * - 4
     - 50
     - 8
     - 33
     - 91
   * - 5
     - 42
     - 13
     - 32
     - 87
   * - 6
     - 22
     - 1
     - 23
     - 46
   * - 7
     - 25
     - 4
     - 30
     - 59

Banks 0, 2 and 3 are those whose entry registers r5 placed beyond the SRAM's far edge, away from its pins. Their
electrical repair buffers (29, 44 and 74) appear at global route (22, 42 and 71 there) and stand well above the other
banks' 1 to 13. We expect a bank placement that keeps each bank's entry logic at its SRAM pins to remove most of them,
about 125 cells. This is an expectation, not a measured result, and it is a small share of the 24,201 added cells.
The hold cells before SRAM inputs are not expected to go with a better placement: every bank has 23 to 43 of them,
well placed or not, and they come from the SRAM's input hold requirement against the flip-flops' clock-to-output
(Levanzo-E2EC specification, Timing budget), and shorter wires at the pins would, if anything, need more delay. The timing-driven
placement buffers at the pins (22 to 50 a bank) show no pattern by bank either.

Checks and what was not checked
-------------------------------

The script stopped as it must on each case in ``tests/cases/count_cells/`` (a cell that no rule names, a logic gate
under a hold cell's name, and a missing database and floorplan database), run with ``--case`` on r5's final database::

    case unknown_instance.py: caught: no rule matches spare_nand_0 (sg13g2_nand2_1)
    case hold_cell_not_delay.py: caught: hold999999 is named as one of the hold delay cells but is a sg13g2_nor2_1

A case that changes nothing is reported as not caught and fails. No make target runs the script or its cases yet.
Cells are sorted by the names that OpenROAD's commands give, so a change of those names stops the script rather than
miscounting. The bank table counts only cells in series with the SRAM pins, not repair buffers on the wires between a
bank's registers and its update logic. No final database of the current flow (synthesis without state machine
recoding) exists, since r7 stopped at global route, so the added cells are counted on r5 only. Runs h1 and h2 used
scratch scripts that are not kept; their two changes are given above.
