First placements
================

Runs p1 and p2 took the full RTL through detailed placement on the designed floorplan. The outline came from the 52%
rule with every flip-flop at its scan twin's area: 2,050.1 x 1,368.4 um of core in run p2, which is wider than the bank
row (1,826.6 um), so the corridor between the upper pairs grew beyond its 120 um minimum. Utilization was 51.9% at the
floorplan, 55% after global placement and 57% after detailed placement, where 6,798 tie cells (flip-flops without a reset
still have a reset pin) and repair buffers were added.

Neither run meets the placement target of -0.375 ns. From the report of run p2::

    wns max -1.09
    tns max -22.81
    Startpoint: g_bank[7].u_seq_bank.update_bypass_reg
    Endpoint: g_bank[7].u_seq_bank.u_sram.write_data[30]_reg
                                     -1.09   slack (VIOLATED)

The failing paths are almost all the one-cycle entry update in ``e2ec_seq_bank``, from the bypass select and the read
register through the sequence compare, window slide and parity into the write register and the result register. The
path is 30 to 41 cells deep with about 7.3 ns of cell delay and under 0.3 ns of wire, so placement cannot recover it.
The SRAM read paths, the other known risk, have 1.1 to 1.2 ns of slack as the plan estimated. The next step is an RTL
change in the update cycle: parity computed in the write cycle on the way to the SRAM, and the compare, advance and lost
count computed side by side.

Hold shows -0.45 ns at the SRAM inputs with ideal clocks and no repair, which is the input hold that the plan expects to
fix after the clock tree (review R12).

Both runs pass the CI checks of the flow: no unconstrained endpoint and no unmatched constraint in either mode, legal
macros, every supply pin connected, and the floorplan check. Run p1 had 20 scan chains of 575 to 582 flip-flops, more
than the plan's "about 500", and the scan ports were raised to 24 for run p2, which gives chains of about 485.
``signoff run --early`` on the stitched database of run p2 passes lock, sdc, constrained and exceptions.

.. image:: placed.png
