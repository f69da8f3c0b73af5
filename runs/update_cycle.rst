Closing the entry update at placement
=====================================

Run p2 missed the placement target by 0.7 ns, and its failing paths were the one-cycle entry update of
``e2ec_seq_bank``: 30 to 41 cells from the bypass select or the read register to the write register and the result
register. The logic was deep, and the flow's fanout limit of 8 split every wide select into chains of small buffers.

The update now keeps its single cycle with four changes. The write register holds the new entry without parity, and
the two parity bits are formed in the write cycle on the way to the SRAM, whose data inputs have a negative setup time.
Everything that depends on the distance between the header's number and the expected one is computed from the read
register and from the write register side by side, and the bypass select picks a result at the end. Each distance
compare is made bit by bit against the carry it needs, with no carry chain. The advance of every case is prepared from
the window alone, and the distance only selects it. The bypass select is kept as eight registers of about ten loads each,
and each bank keeps its own copy of the time base, which synthesis had merged into one register in bank 0.

Function is unchanged. The tracker's unit bench passed at 6, 8 and 10 banks, a formal comparison with the previous RTL
proved results, sweep events and every SRAM input equal, and the top-level bench passed all twelve runs. From the report
of run p3::

    wns max 0.00
    tns max 0.00
    worst slack max 0.07
    Startpoint: g_port[0].flit_q[2]_reg
    Endpoint: g_port[0].u_port.lookup_valid_reg

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p3
   * - worst setup slack
     - -1.09 ns
     - +0.07 ns
   * - total negative slack
     - -22.8 ns
     - 0.00 ns
   * - worst hold slack, before repair
     - -0.45 ns
     - -0.38 ns
   * - cells after buffer removal
     - 47,575
     - 52,416
   * - flip-flops
     - 11,168
     - 11,292
   * - core
     - 2050.1 x 1368.4 um
     - 2087.0 x 1394.8 um

The banks are no longer the limit. The worst paths now run from the ports' input registers through the SEC-DED decoder
into the route lookup and the scheduler's header queue. The cost is about 10% more cells. Intermediate versions of the
change placed at -0.17 to -0.41 ns, so placement moves this figure by about 0.2 ns from run to run, and the margin of
run p3 is small. The hold misses at the SRAM inputs remain for the clock tree stage (review R12).

.. image:: placed.png
