The bench at 24 and 40 initiators
=================================

The sign-off command runs the bench at the built size of 32 initiators only. ``make ci-sizes`` builds the same bench
on a copy of the RTL whose top has ``NUM_INITIATORS`` set to 24 or 40, and the bench reads the size back from the ID
register. This record covers the question that decided the runs at 40: whether the sweep events of banks 8 and 9
reach the log correctly.

Sweep events at ten banks
-------------------------

Bank ``b`` reads for its sweeper in slot ``2b mod 16``, and its sweep event leaves the bank three cycles after that
read. With ten banks, banks 8 and 9 read in the slots of banks 0 and 1, and the block ORs the events of all banks into
one bus to the log. The specification therefore holds the events of banks 8 and 9 one cycle more (Levanzo-E2EC
specification, Sequence tracker, Sweeper), which is ``g_sweep_late`` in ``e2ec_seq_bank``. The question was whether
that late cycle is a defect, that is, whether a record of banks 8 and 9 is ever lost, merged or wrong.

.. list-table:: Slot of each sweep event at 40 initiators
   :header-rows: 1

   * - banks
     - read slot
     - event slot
   * - 0 to 7
     - 0, 2, ... 14
     - 3, 5, ... 15, 1
   * - 8 and 9
     - 0 and 2
     - 4 and 6

The bench cannot see the event bus, but it can see the log. Its ``sweeper`` run (``sweep_every_bank``) opens gaps on
the same rows in every bank, so banks 0, 8, 1, 9 and 2 report in consecutive cycles, and every record must match the
model. Two events in one cycle merge into one record, and the run then fails on the record count.

Runs at 40 initiators
---------------------

All runs below were at 40 initiators unless stated, with the bench of 9237736 or later and the RTL of 8ed2333,
which this work leaves unchanged.

.. list-table::
   :header-rows: 1

   * - runs
     - bench
     - result
   * - the twelve runs of ``design.json`` at 40, and again at 24
     - 9237736
     - all pass; the sweeper run at 40 applies 123 sweeps
   * - ``sweeper`` with seeds 1 to 16
     - 9237736
     - all pass, 123 sweeps each
   * - ``random`` with seeds 1 to 12 and 60,000 cycles
     - 9237736
     - 9 pass with 76 to 88 sweeps; seeds 1, 3 and 8 stop on a stimulus fault
   * - ``random`` with seeds 1 to 24 and 60,000 cycles
     - 75f6b91
     - all pass, 62 to 96 sweeps each
   * - the same 24 random runs at 32 and at 24 initiators
     - 75f6b91
     - all pass, with 70 to 93 and 66 to 105 sweeps
   * - ``make sizes-cases``
     - 21dbcca
     - both cases fail the ``sweeper`` run, as they must

No run at 40 failed on the design. We found no defect in the late events, and the RTL is left as it is. The only
failures were the bench's own. The model refuses a header that reaches its stream within 64 cycles of a possible
sweep, because the order of header and sweep is then free. The traffic generator checked that margin at the cycle
when it picked the stream, and a bubble could still hold the header back. Each of the three stops was a header one
cycle late (seed 8: picked at cycle 21,471, arrived at 21,472, sweep possible from 21,536). The same fault stopped seed
14 of 24 seeds at 32 initiators, so it did not depend on the size::

    BENCH FAIL random: stimulus fault: header 9 of stream 24/36 meets a possible sweep at cycle 21472
    BENCH FAIL random: stimulus fault: header 44 of stream 23/55 meets a possible sweep at cycle 68144

Since 75f6b91 the generator asks for the margin one tick (16 cycles) beyond its pick. The twelve runs at 32 still pass,
and so do the sign-off command's lock, design, bench, coverage and mutation checks on 75f6b91 (coverage and bench in
265 s, mutants in 667 s on two jobs, the surviving mutant being the known one on port 1's ENTRY_PARITY counter).

The timing check and its cases
------------------------------

``tests/cases/sizes/`` holds two edits of ``e2ec_seq_bank``, each applied to a copy of the RTL at 40 initiators. One
removes the extra cycle, so that banks 8 and 9 report in the cycles of banks 0 and 1. The other adds a second one, so
that they report in the cycles of banks 1 and 2. Both fail the same way::

    FAIL 40 initiators, test=sweeper: BENCH FAIL sweeper: STATUS gives 14 records, model 16 (cycle 31054, 232903000)
    case sweep_events_together: caught, BENCH FAIL sweeper:
    case sweep_events_two_late: caught, BENCH FAIL sweeper:

Not checked
-----------

A delay of three or more cycles moves the events of banks 8 and 9 into even slots that no other bank uses, and the
bench would not see it, because a record gives only the time base tick of its write. The sizes of 24 and 40 are
simulated only. They were not synthesized, placed or timed, and the sign-off command's gate-level, coverage and
mutation checks run at 32 alone.

Time
----

From an empty ``build/sizes`` on two threads, ``make ci-sizes`` took 4 min 4 s (21dbcca), of which the two Verilator
builds took 95 s and 115 s, and ``make sizes-cases`` took 4 min 30 s. On 47c1280 they took 4 min 22 s and 4 min
15 s, on a machine shared with other jobs. The C++ build is most of it, and it runs on ``THREADS`` jobs.
