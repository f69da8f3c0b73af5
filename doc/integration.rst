Levanzo-E2EC integration notes
==============================

Levanzo-E2EC is placed four times in the SoC, once where the safety fabric meets each target cluster. These notes give
what the chip needs to know to connect, constrain and program one instance. The ports and registers are in the
interface specification (Levanzo-E2EC interface), and the function in the specification.

Placement and pins
------------------

The block is a 3:2 rectangle with the switch along its long north edge. The north pins follow the switch's own order,
for bit ``i`` from 0 to 143: ``in0_flit[i]``, ``out0_flit[i]``, ``in1_flit[i]``, ``out1_flit[i]``, with the valid,
credit, clock and reset pins in the middle of the row. The order is written in ``flow/pin_order.txt``, which the pin
script reads, and the switch's pins must face it. The register port, time base and error outputs are on the west edge
and the scan pins on the east edge. Signal pins are on Metal2 and Metal3.

Signals use Metal1 to Metal5 inside the block. The block's supply pins (``VDD``, ``VSS``) are TopMetal1 straps, and
TopMetal2 is left to the chip, which joins the straps from above. The block's static IR drop is budgeted at 3% of the
supply on each rail. The chip's own drop down to TopMetal1 adds to it, so the chip must keep its share within what is
left of the SoC's total.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``clk``
     - 7.5 ns
     - shared with the switch's output port and the link drivers
   * - ``reg_clk``
     - 20 ns
     - safety manager's clock, asynchronous to ``clk``
   * - both, in scan shift
     - 40 ns
     -

The register port's handshake waits a fixed number of cycles after each reset, so the ``reg_clk`` period must be at most
four times the ``clk`` period and the ``clk`` period at most twice the ``reg_clk`` period.

``rst_n`` must reset the switch's output port and the link drivers together with the block, since all three lose their
credits. After ``rst_n`` rises the block initializes its banks for about 260 cycles and then returns 16 credits to the
switch. The link drivers may return their credits from the third rising edge of ``clk`` after ``rst_n`` rises.
``reg_rst_n`` may be asserted alone at any time.

Port timing
-----------

The block is timed with every input arriving and every output required as below, counted from the mean clock arrival
at its registers, with an ``sg13g2_buf_2`` driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - switch links (``in*``, ``out*``)
     - ``clk``
     - 3.0 ns
     - 3.0 ns
   * - ``timebase``
     - ``clk``
     - 3.8 ns
     -
   * - ``err_irq``, ``err_fatal``
     - ``clk``
     -
     - 4.1 ns
   * - register port (``reg_*``)
     - ``reg_clk``
     - 11 ns
     - 11 ns
   * - scan ports
     - its chain's clock
     - a quarter of the period
     - a quarter of the period

Programming
-----------

Before traffic, software writes the expected route of every initiator on each port (``ROUTE``), sets ``LOSS_LIMIT``
and ``STALE_LIMIT`` and the interrupt and fatal masks. The loss limit, in time base ticks, must be above the longest time
a packet can spend in the fabric plus one tick, and below 4064. The fabric must never let a packet of a stream be
overtaken by 128 or more later packets of the same stream, and the time base must count microseconds.

The first packet of every stream after a core reset is reported as a resynchronization (class RESYNC), which
``LOG_MASK`` leaves out of the log by default.

Hand-off views
--------------

The views to be handed over are the GDS, the LEF abstract, Liberty timing models for the slow, typical and fast
corners, the final netlist, SPEF, the SDC of each mode, the pin order and the grade set-up scripts (``flow/grade.py``),
so that the chip applies the same derates, transition limits and clock trunk rule.

``make handoff`` writes them to ``build/flow/levanzo_e2ec/handoff/``. The SPEF comes three times: as extracted with
the kit's rules, which are nominal only, and at maximum and minimum RC (capacitance times 1.12 and 0.88) for the slow
and the fast corner. Each timing model is written in a session that loads only its own corner and reads that corner's
SPEF, because with both corners loaded a fast model can take the slow corner's clock-to-output delays, which would
hide hold misses at the chip's level. The typical model is not built yet. The README's status gives the run that the
views come from and what is still open in it.
