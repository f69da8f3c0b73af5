Levanzo-E2EC specification
==========================

Levanzo-E2EC sits at one egress of the SoC's safety fabric, where the switch meets a target cluster. It has two egress
ports. Each port takes flits from the switch's output arbiter and passes them on to the link drivers, cut-through, at one
flit per cycle. On the way it checks every packet's end-to-end protection: the SEC-DED code of the header, the CRC-32 of
the packet, the route it took, and its place in its stream's sequence. The tail flit of each packet leaves with a verdict
code in its sideband, and errors go to a log, to counters and to two interrupt outputs.

The block is flat, on IHP SG13G2, with one core clock ``clk`` at 133 MHz (7.5 ns) and a register clock ``reg_clk`` at
50 MHz from the safety manager, asynchronous to ``clk``. The ports, registers and the outcome of every meeting of requests
are given in the interface specification (Levanzo-E2EC interface). This document gives the function, the pipeline and
the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - work
   * - ``e2ec_port``
     - 2
     - input register, framing, 16-flit ingress buffer, ingress and egress credits, verdict queue, verdict merge,
       egress register
   * - ``e2ec_hdr_decode``
     - 2
     - SEC-DED syndrome and correction, initiator range, freshness of the timestamp
   * - ``e2ec_crc32``
     - 2
     - CRC-32 over 128 bits a cycle, data term one stage ahead of the 32-bit state loop
   * - ``e2ec_route_check``
     - 1
     - expected route per initiator and port in flops with parity, one lookup per port a cycle
   * - ``e2ec_bank_sched``
     - 1
     - header queues, slot table of every bank, grants, no-access path
   * - ``e2ec_seq_bank``
     - ``NUM_BANKS``
     - one bank's SRAM, entry update with bypass, initialization, sweeper
   * - ``e2ec_err_log``
     - 1
     - 16-record log, saturating counters, interrupt and fatal status
   * - ``e2ec_reg_port``, ``e2ec_regs``
     - 1 each
     - register port front end on ``reg_clk``, handshake crossing, register file on ``clk``
   * - wrappers
     -
     - ``e2ec_sram_256x32``, ``e2ec_clock_gate``, ``e2ec_sync``, ``e2ec_reset_sync``

``NUM_INITIATORS`` sets the number of tracked initiators, and ``NUM_BANKS = NUM_INITIATORS / 4``. Only 24, 32 and 40 are
built, which keeps two banks for every eight initiators and 256 entries in every bank. The planned value is 32 (eight
banks). The value is fixed from the first synthesis, and the record of that synthesis gives the count it was chosen by.

Size
~~~~

The requirements estimate the block at about 33,000 standard cells, and the estimates per unit below add up to about
31,000. Synthesis of the frozen RTL gives about 52,000 (runs r5 and r7), so the planned size is corrected to that
count: about 52,000 standard cells with 11,300 flip-flops from synthesis, and about 76,000 in the routed block once the
flow has added its tie cells, buffers, clock tree and repair cells (76,247 in run r5's final database, Cell count of
the block, Cells added by the flow). No logic is added or left out to meet either figure.

``NUM_INITIATORS`` stays at 32. Of 24, 32 and 40, the sizing rule would take 24 as the nearest to 33,000, but that
drops two of the eight SRAMs that the requirements name, and the excess does not come from the initiator count.

The table compares the plan's estimate for each unit with a synthesis of the frozen RTL (d2682b6) by the flow's own
script with the hierarchy kept (run h1). Cells are counted as at the floorplan, without the buffers that ABC inserts
and the floorplan removes, and without tie cells.

.. list-table:: Cells by unit at 32 initiators
   :header-rows: 1

   * - unit
     - instances
     - estimate, each
     - run h1, each
     - flip-flops, each
     - estimate, all
     - run h1, all
   * - ``e2ec_port``
     - 2
     - 4,300
     - 7,448
     - 3,276
     - 8,600
     - 14,896
   * - ``e2ec_hdr_decode``
     - 2
     - 700
     - 622 and 603
     - 13
     - 1,400
     - 1,225
   * - ``e2ec_crc32``
     - 2
     - 1,300
     - 2,895
     - 133
     - 2,600
     - 5,790
   * - ``e2ec_route_check``
     - 1
     - 1,900
     - 4,311
     - 710
     - 1,900
     - 4,311
   * - ``e2ec_bank_sched``
     - 1
     - 600
     - 1,987
     - 446
     - 600
     - 1,987
   * - ``e2ec_seq_bank``
     - 8
     - 1,300
     - 2,313 to 2,368
     - 185
     - 10,400
     - 18,636
   * - ``e2ec_err_log``
     - 1
     - 3,500
     - 8,728
     - 1,602
     - 3,500
     - 8,728
   * - ``e2ec_reg_port``, ``e2ec_regs``
     - 1 each
     - 1,800 together
     - 582 together
     - 236 together
     - 1,800
     - 582
   * - wrappers and top level
     -
     -
     -
     - 34 in all
     -
     - 633
   * - sum
     -
     -
     -
     - 11,352 in all
     - 30,800
     - 56,788

The wrappers and top level hold the 188 clock gates, the synchronizers, the SRAM wrappers' inverters and the top
level's own registers and glue (421 cells).

Most of the difference is storage that the specification fixes, with the logic that reads and writes it. Each port's
ingress buffer alone is 2,352 flip-flops (16 entries of 144 flit bits and three marks), and with the input and egress
registers and the nine-entry verdict queue a port holds 3,276, against 4,300 cells estimated for the whole port. The
error log keeps 16 records of 60 bits and 28 counters of 16 bits, 1,408 of its 1,602 flip-flops, and takes up to three
events a cycle. The route table is 2 x 32 rows of 11 bits (704 flip-flops). The scheduler gained the two nine-deep
header queues and the delay line for headers without an entry, which the estimate did not include. The CRC step is
wider than estimated: its matrix from 128 data bits and 32 state bits onto the 32-bit state has 2,550 ones (worked
out from the polynomial), about 2,500 two-input XOR gates for each port before any sharing. Each bank computes every
case of the update side by side, and its 185 flip-flops include eight copies of the bypass choice and its own copy of
the time base. The header decoders and the register port came out below the estimate. The register file holds only
the configuration, since the route table, log and counters are read through their own units.

The flat synthesis of the flow gives 51,796 cells with 11,291 flip-flops for the same RTL (run r7, at the floorplan,
two tie cells included), and run r5's netlist, synthesized while the flow still recoded state machines, gave 52,048
with 11,292. The sum of the units is 4,994 cells above the flat count without its two ties (51,794), for two reasons.
When ABC maps each unit alone (run h1) it inserts 4,894 buffers and 45,248 logic gates, and when it maps the same
logic as one design (run h2) it inserts 56,240 buffers and 41,087 logic gates. Joining the units also lets 36
flip-flops go whose outputs no other unit reads. Together that is 4,197 cells (52,591 in run h2). Optimizing across
the unit boundaries before mapping, as the flat flow does, saves the other 797 (25 flip-flops among them). With the
one-hot recoding of the register port's state machine, r5's netlist had 252 cells and one flip-flop more than r7's.
The sum of the units is therefore about 10% above the flat count, and the flat count is the planned size.

Flits and packets
-----------------

A flit is 144 bits: data bits [127:0] and sideband bits [143:128].

.. list-table:: Sideband
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 128
     - head
     - the flit is a header
   * - 129
     - tail
     - the flit is the last of its packet
   * - 137:130
     - check
     - SEC-DED check bits of the header (header flit only)
   * - 141:138
     - verdict
     - written by the block on every tail that leaves; passed unchanged on other flits
   * - 143:142
     - reserved
     - passed unchanged

A packet is one header flit followed by one to sixteen data flits, the last of which carries the tail mark. The header
flit holds the 64-bit end-to-end header in data bits [63:0]. Its bits [127:64] are payload.

.. list-table:: Header, data bits [63:0] of the header flit
   :header-rows: 1

   * - bits
     - field
     - use
   * - 5:0
     - initiator
     - selects the stream's bank and row, and the expected route
   * - 11:6
     - transaction ID
     - stream within the initiator
   * - 19:12
     - sequence number
     - 8 bits, counts modulo 256 per stream
   * - 29:20
     - route code
     - compared with the expected route of (initiator, port)
   * - 41:30
     - injection timestamp
     - fabric time base at injection
   * - 45:42
     - flit count
     - number of data flits minus one
   * - 63:46
     - reserved
     - covered by the code and the CRC, not checked

A stream is one (initiator, transaction ID) pair. The sender numbers the packets of each stream consecutively.

SEC-DED code
~~~~~~~~~~~~

The header is a (72,64) Hsiao code with its eight check bits in the sideband. Each data bit ``j`` has an 8-bit column
``H[j]``. For ``j`` from 0 to 55, ``H[j]`` is the ``j``-th 8-bit value of weight 3 in increasing order (0x07, 0x0B,
0x0D, 0x0E, 0x13, ...). For ``j`` from 56 to 63 it is the ``(j-56)``-th value of weight 5 in increasing order (0x1F,
0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit ``k`` is the XOR of every data bit ``j`` whose column has bit ``k``
set. Check bit ``k`` itself has the column ``1 << k``.

The receiver forms the syndrome, which is the received check bits XOR the check bits computed from the received data.

.. list-table::
   :header-rows: 1

   * - syndrome
     - outcome
   * - zero
     - no error
   * - equal to ``H[j]``
     - data bit ``j`` is flipped back, class HEADER_CE
   * - a single bit set
     - a check bit was hit, the data is used as received, class HEADER_CE
   * - anything else
     - uncorrectable, class HEADER_UE

CRC-32
~~~~~~

The CRC is IEEE 802.3 CRC-32 in its reflected form, as in Ethernet and zlib: polynomial 0x04C11DB7 (0xEDB88320
reflected), register preset to 0xFFFFFFFF, data taken least significant bit first. The message is data bits [127:0] of
every flit of the packet in order, each flit as 16 bytes with byte ``k`` at bits ``[8k+7:8k]``. The header flit enters in
corrected form. The tail's bits [127:96] hold the CRC of every bit before them, final XOR included, with CRC bit 0 at bit
96. This is zlib's ``crc32`` of the bytes before it, stored little-endian.

The checker runs the same 128-bit step on every flit, the tail included, and passes the packet when the register then
holds the residue 0xDEBB20E3.

Flow control
------------

Both links use credits, one per flit. Each port has a 16-flit ingress buffer, and the switch holds one credit for each
free place. The block pulses ``inN_credit`` for one cycle for each flit that leaves the buffer, and sends on ``outN``
only while it holds an egress credit. Each ``outN_credit`` pulse returns one credit. The link drivers have 16 places, so
the egress counter holds at most 16.

The core reset ``rst_n`` also resets the switch's output port and the link drivers. Both counters start at zero. After
its reset is released, the block initializes every bank (256 cycles) and then returns its 16 initial ingress credits as
16 pulses on consecutive cycles. The reset synchronizer has two stages, so the partners may return their credits from
the third rising edge of ``clk`` after ``rst_n`` rises. Flits and credit pulses that arrive while the block is in reset
are ignored.

A flit that arrives while the buffer is full is dropped and counted as class CREDIT, and so is an egress credit pulse
that would take the counter above 16. Neither is logged.

Pipeline
--------

Every flit takes the same path through its port: input register, buffer, egress register. A header also enters the
header decoder and waits in its port's header queue for a grant from the bank scheduler. The grant reads the stream's
entry from its bank, the bank updates the entry, and the bank's sequence result returns on the port's result bus into the
port's verdict queue. The tail waits at the head of the buffer until its packet's verdict is complete.

The table counts cycles from the cycle in which a header is on ``inN_flit`` (cycle 0). A register loaded "at the end" of
cycle ``k`` holds its value in cycle ``k+1``.

.. list-table:: Header and verdict, granted at once
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - header on the pins, loaded into the input register
   * - 1
     - syndrome and correction, initiator range, framing, CRC data term; header into the header queue and into the
       buffer
   * - 2
     - scheduler grants the oldest header of each port a free read slot; route table read and compare; freshness
   * - 3
     - grant register drives the bank's SRAM inputs; the SRAM takes the read at the end of the cycle
   * - 4
     - SRAM access; read data registered at the pins at the end of the cycle
   * - 5
     - entry update from the read data or the bypass; new entry and sequence result registered
   * - 6
     - parity added and the new entry written to the SRAM; result on the port's result bus into the verdict queue
   * - 7
     - verdict complete; tail leaves the buffer into the egress register
   * - 8
     - tail on ``outN_flit``

A flit that does not wait leaves in cycle ``t+3`` for arrival in cycle ``t``. A tail also waits for its CRC result, which
is ready for the egress register in cycle ``t+3``, so it leaves in ``t+4`` at the earliest. The tail of a two-flit packet
arrives in cycle 1 and leaves in cycle 8, seven cycles later, which is within the 8 cycles that the switch's credit loop
budgets. The tail of a five-flit packet arrives in cycle 4 and leaves in cycle 8 as well. Read cycles are even, so a
header whose bank is free may still wait one cycle for the phase. The tail of a two-flit packet then leaves in cycle 9,
eight cycles after it arrives, which is the whole budget.

A header that finds no free slot waits in the header queue. This is a bank conflict. Its tail then leaves later by the
same number of cycles. Flits behind the tail wait in the buffer, and the switch is throttled by its credits. Because the
header is decoded when it arrives, its slot is taken while the earlier flits are still leaving. The longest wait for a
slot is five cycles (a contest with the other port, the odd cycle and the sweeper's slot), and once the buffer holds that
many flits a wait no longer stops the output. A port's flits leave back to back in steady state for packets of
five flits or more, so one flit per cycle per port is sustained. The latency of later flits then includes the wait.

Framing
-------

The head and tail marks are not covered by the code or the CRC, so each port frames packets by the header's flit count
and checks the marks against it. A port is either between packets or inside one, with a count of the data flits still
due.

Between packets:

- A flit with the head mark is a header. The port decodes it and is then inside a packet, with the flit count of the
  header plus one data flits due. A header that also has the tail mark starts a packet with a framing error.
- A flit with the tail mark and no head mark is a stray tail. It leaves at once with verdict FAIL_FRAMING and is logged
  as class FRAMING with zero stream fields.
- A flit with neither mark is a stray data flit. It leaves unchanged and is logged the same way.

Inside a packet:

- The flit at which the count runs out is the packet's tail, whatever its marks. If it lacks the tail mark or has the
  head mark, the packet has a framing error. It leaves with the head mark cleared and the tail mark set.
- A tail mark before the count runs out ends the packet there, with a framing error.
- A head mark inside a packet is a framing error of that packet, and the flit is treated as data.

When the header is uncorrectable its flit count cannot be trusted. The packet then ends at the first tail mark, or at
the sixteenth data flit, which is taken as the tail with a framing error.

Every packet that starts therefore has exactly one tail, and verdicts are matched to tails in order. A damaged mark only
affects the packet it belongs to.

Header checks
-------------

The decoder corrects the header (see SEC-DED code) and checks:

- initiator: an initiator at or above ``NUM_INITIATORS`` is class INITIATOR.
- freshness: with ``CTRL.stale_enable`` set, a header whose age, the sampled time base minus the timestamp modulo 4096, is
  above ``STALE_LIMIT`` is class STALE.
- route: the expected route of (initiator, port) is read from the route table. A stored parity error is class
  ROUTE_PARITY, otherwise a route code that differs from the table is class ROUTE. No lookup is made for an uncorrectable
  header or an initiator out of range.

An uncorrectable header or an initiator out of range has no stream to check. Its header still takes its place in the
port's header queue, as a no-access request. The scheduler grants it without a slot, and its result returns through a
delay line of the same length as a bank's pipeline, so it leaves the verdict queue in order and touches no entry. An
uncorrectable header also gets no INITIATOR or STALE class, because the decoder checks no field that it cannot trust.

Sequence tracker
----------------

Every stream has one 32-bit entry.

.. list-table:: Sequence entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - expected
     - the next sequence number in order
   * - 15:8
     - window
     - bit ``k`` set: packet ``expected+1+k`` has arrived
   * - 16
     - gap open
     - a packet is missing in front of the window
   * - 28:17
     - gap start
     - time base when the current gap opened or last moved
   * - 29
     - valid
     - the stream has been seen since initialization
   * - 30
     - parity low
     - even parity of bits [15:0]
   * - 31
     - parity high
     - even parity of bits [29:16]

An all-zero word is a valid encoding of a stream not yet seen. Initialization writes zero to every entry.

Initiator ``i`` is held in bank ``i mod NUM_BANKS`` at row ``(i div NUM_BANKS) * 64 + ID``.

Update rules
~~~~~~~~~~~~

The rules are easiest to state on a 9-bit arrival vector ``a``. Bit 0 stands for the expected number, which has not
arrived, and bits 1 to 8 are the window, so ``a[k]`` is set when packet ``expected+k`` has arrived. Two steps recur:

- advance: while ``a[0]`` is set, shift ``a`` right by one and add one to the expected number.
- settle: the window becomes ``a[8:1]``. If it is not zero the gap is open and its start is set to the current time base.
  If it is zero the gap is closed.

For a header with sequence number ``s`` on an entry with expected number ``e``, let ``d = (s - e) mod 256``.

.. list-table::
   :header-rows: 1

   * - case
     - new entry
     - class
   * - parity error in the entry
     - valid, expected ``s+1``, window zero, gap closed
     - ENTRY_PARITY
   * - entry not valid
     - valid, expected ``s+1``, window zero, gap closed
     - RESYNC
   * - ``d = 0``
     - set ``a[0]``, advance, settle
     - none
   * - ``1 <= d <= 8``, ``a[d]`` clear
     - set ``a[d]``; a closed gap opens with its start at the current time base, an open one keeps its start
     - none
   * - ``1 <= d <= 8``, ``a[d]`` set
     - unchanged
     - DUPLICATE
   * - ``9 <= d <= 127``
     - see below
     - LOSS_AHEAD
   * - ``d >= 128``
     - unchanged
     - DUPLICATE

A header ahead of the window (``9 <= d <= 127``) shows that the packets it skips can no longer arrive in the window, so the
window moves just far enough to hold ``s``. With ``shift = d - 8``, the numbers ``e`` to ``e+shift-1`` are passed over,
and those whose bit among ``a[shift-1:0]`` is clear are lost. Their count goes with the header's result. Then ``a`` is
shifted right by ``shift``, the expected number grows by ``shift``, ``a[8]`` is set for ``s``, and the entry advances and
settles. The packet itself is accepted, and its verdict is PASS_LOSS unless a failing class applies.

For example, a stream expects 10 and packet 10 is lost. Packets 11 to 18 set the whole window and open a gap. Packet 19
has ``d = 9``, so ``shift = 1``, and number 10 is lost (count 1). After the shift ``a`` holds 11 to 19, the advance
consumes all of them, and the entry expects 20 with the gap closed. Packet 20 then passes.

Distances are taken modulo 256, so the fabric must never let a packet be overtaken by 128 or more later packets of its
stream. Such a packet would be taken for a newer one. For the same reason, after 128 or more consecutive losses the next
packets are called duplicates until the numbers come round. Packets sent before a resynchronization that arrive after it
are duplicates, and packets missing before it are never reported.

The result of the sequence tracker never depends on the CRC, route or freshness of the packet. A packet that fails those
checks still moves its stream.

Banks and slots
~~~~~~~~~~~~~~~

Each bank is a single-port SRAM that does one access a cycle, and every header needs a read and a later write. A free
running slot counter of 16 states is shared by all banks. A read cycle is a cycle in which an SRAM takes a read, and it
has an even slot number. The write of that request takes place three cycles later, in an odd slot, so reads and writes
never compete. The read slot ``2b mod 16`` of bank ``b`` belongs to its sweeper, and the other seven even slots of every
16 belong to headers. A bank therefore takes at most one header every two cycles, and seven in every 16 cycles.

In each cycle, the scheduler looks at the oldest header of each port. A header is granted when the next cycle is a
header read slot of its bank. If both ports' oldest headers need the same bank in the same cycle, the port that lost that
bank's last contest is granted, and the other waits for the next slot. At most one header per port is granted a cycle,
and the results of a port return in the order of its grants, on the port's result bus four cycles after the grant cycle.
The first contest after reset goes to port 0. Each port's header queue holds nine headers. A header flit can leave before
its grant, but nothing leaves behind a waiting tail, so at most nine packets can wait for a grant within 16 credits (the
oldest waiting tail, seven 2-flit packets and one header).

A read takes place before the write of the read two cycles earlier, and after every older write. The bank therefore
compares the row of each read with the row of the update still held in its write register. If they match it uses that
update in place of the read data. The write register must keep its row and data after the write has taken place,
because the comparison is made in the cycle after that write. Headers and the sweeper share the pipeline and the
bypass, and the sweeper writes its row back in every one of its slots, changed or not. Back-to-back headers of one stream
thus see each other's result.

The write register holds the new entry without its parity bits, which are formed in the write cycle on the way to
the SRAM. This keeps the parity trees out of the update cycle, and the bypass never needs them. The update computes the
cases of the table below side by side and selects one at the end.

The write distance of three is the only one that works with one write register. At four a read and a write would meet in
one cycle, and at five two updates would be pending at a read.

Sweeper
~~~~~~~

Each bank's sweeper reads one row in each of its reserved slots, rows 0 to 255 in turn, starting at its first slot
after initialization, so every entry is visited once
every 4,096 cycles (31 us). With ``CTRL.sweep_enable`` set, an entry that is valid, has no parity error and has an open
gap whose age (time base minus gap start, modulo 4096) is above ``LOSS_LIMIT`` has lost the packets at the front of its
window. The sweeper counts the clear bits of ``a`` below its lowest set bit, shifts ``a`` right by that count and adds it to
the expected number, then advances and settles the entry as a header would. It logs one record of class LOSS_AGED with
the first missing number and the count. An entry with a parity error is rewritten as zero and logged as class
ENTRY_PARITY, whatever ``CTRL.sweep_enable`` holds. A sweep event leaves the bank three cycles after its read. With ten
banks (40 initiators) banks 8 and 9 share the sweeper slots of banks 0 and 1, and their events leave one cycle later so
that the log never gets two sweep events in one cycle.

The time base ``timebase`` advances by one every microsecond in the SoC, which is every 133 cycles of ``clk``. It wraps
at 4096, so an age is only meaningful below that. One sweep takes 4,096 cycles, which is 31 ticks, so ``LOSS_LIMIT`` must
stay below 4096 - 32 = 4064. It must also be above the longest time that a packet can spend in the fabric, plus one
tick for the lag of the sampled time base, or a late packet is reported lost. The block samples the time base into a register at the west edge and uses copies that lag
the pins by at most four cycles.

Initialization
~~~~~~~~~~~~~~

After the core reset is released, every bank writes zero to its 256 rows, one a cycle, and ``STATUS.init_done`` is set.
Only then are the initial ingress credits returned.

Verdicts and error classes
--------------------------

The verdict code on a tail is the first failing class in the order below. With no failing class it is PASS_LOSS,
PASS_RESYNC, PASS_CORRECTED or PASS, in that order.

.. list-table::
   :header-rows: 1

   * - class
     - number
     - cause
     - verdict
   * - FRAMING
     - 0
     - marks against the flit count, stray flits
     - 8 FAIL_FRAMING
   * - HEADER_UE
     - 1
     - uncorrectable header
     - 9 FAIL_HEADER
   * - INITIATOR
     - 2
     - initiator at or above ``NUM_INITIATORS``
     - 10 FAIL_INITIATOR
   * - ENTRY_PARITY
     - 3
     - parity error in a sequence entry
     - 11 FAIL_ENTRY
   * - CRC
     - 4
     - residue other than 0xDEBB20E3
     - 12 FAIL_CRC
   * - ROUTE
     - 5
     - route code differs from the table
     - 13 FAIL_ROUTE
   * - ROUTE_PARITY
     - 6
     - parity error in the route table
     - 13 FAIL_ROUTE
   * - STALE
     - 7
     - timestamp older than ``STALE_LIMIT``
     - 14 FAIL_STALE
   * - DUPLICATE
     - 8
     - duplicate, or behind the window
     - 15 FAIL_DUPLICATE
   * - LOSS_AHEAD
     - 9
     - header ahead of the window
     - 3 PASS_LOSS
   * - LOSS_AGED
     - 10
     - gap aged past ``LOSS_LIMIT`` (sweeper)
     -
   * - RESYNC
     - 11
     - first header on an entry not valid
     - 2 PASS_RESYNC
   * - HEADER_CE
     - 12
     - corrected header
     - 1 PASS_CORRECTED
   * - CREDIT
     - 13
     - ingress overrun or egress credit overflow
     -

The classes of a packet are known when its tail leaves. That cycle the port sends one event with all of them to the
error log, which counts each class, sets the interrupt status and writes one record if any class is enabled in
``LOG_MASK``. The record names the first enabled class. The event of a stray flit is sent in the cycle in which the flit
leaves the buffer. The sweeper sends its own events.

Register port and crossing
--------------------------

The register port is a request and acknowledge interface on ``reg_clk``. The front end captures the request into hold
registers, raises a request level and waits. The request level crosses into ``clk`` through a two-stage synchronizer. The
register file performs the access once on its rising edge, loads the read data and error into hold registers, and raises
an acknowledge level, which crosses back the same way. The front end then gives ``reg_ack`` for one cycle with the held
read data, lowers its request, and waits for the acknowledge level to fall before it takes the next request. The hold
registers have no reset, and only the two levels are reset. A word that one domain samples therefore never changes
under a reset of the other.

A synchronized copy of the core's readiness reaches the ``reg_clk`` side. While it shows the core not ready, the front end
answers every request, including one already waiting, at once with ``reg_err``. The core stays not ready during its reset,
for 16 cycles after it, and then until it sees the request level low. Without that wait, a request raised just as the
core leaves a short reset could be answered with an error by the register side and still be performed by the core.
After ``reg_rst_n`` the front end ignores the synchronized levels for eight cycles, for the same reason in the other
direction. Both waits are counted in cycles, so they bound the ratio of the two clock periods (Levanzo-E2EC interface,
Register port).

Resets
------

``rst_n`` resets the core domain: the ports, buffers, credits, header decoders, scheduler, banks' pipelines and
sweepers, route table, register file, log and counters. The banks are initialized again afterwards. Flits in flight are
lost, which is safe because the switch's output port and the link drivers are reset together with the block. The
register side is not reset, and answers requests with ``reg_err`` until the core is out of reset.

``reg_rst_n`` resets only the register front end. A request in progress is abandoned on the register side. If the core
had already taken it, the access is done exactly once with the held address and data, and its answer is discarded. After
the reset, the front end takes no new request until the acknowledge level of that access has fallen.

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain. While
``scan_mode`` is high, both internal resets are held off.

Scan and clock gating
---------------------

Every flip-flop is on a scan chain, and the chains are stitched by placement after synthesis. The core and the register
domain have chains of their own of about 500 flip-flops, and no chain ends on the first stage of a synchronizer. The RTL
has the ports ``scan_en``, ``scan_mode``, ``scan_in[23:0]`` and ``scan_out[23:0]`` from the start, with the outputs tied
low until stitching.

Wide registers that load rarely (buffer entries, log records, route table rows) are clocked through ``e2ec_clock_gate``,
an integrated clock gate (sg13g2_slgcp_1) whose test enable is ``scan_en``.

Floorplan and clocking
----------------------

The data flow runs north to south. The switch's pins sit along the long north edge in the switch's order, for
``i`` = 0 to 143: ``in0_flit[i]``, ``out0_flit[i]``, ``in1_flit[i]``, ``out1_flit[i]``, with the valid, credit, clock and
reset pins in the middle. Under the pins lie the bit slices of the two ports' buffers and egress registers. Below them are
the header decoders, CRC units, route table, scheduler and result buses. The register port, log and counters sit at the
west, next to the register port, time base and error pins. Scan pins are on the east edge.

The eight SRAMs (416.64 x 118.78 um each) stand in two rows of four, and every SRAM's pins face north. The upper row is
split into two pairs by a corridor of at least 120 um, through which the grant and result buses run, and its banks'
pipelines sit directly above it, beside the scheduler and the result buses. The lower row is flush with the south edge.
Between the rows a channel of about 180 um (140 um of rows and a 20 um halo at each row) holds the lower banks' pipelines
at their pins. A row of four SRAMs with the corridor and halos is about 4 x 416.64 + 120 + 2 x 20 = 1,827 um wide, which
sets the least core width.

The upper row first faced south into a 240 um channel shared by all eight banks. Placement then split each upper bank's
entry update logic across its SRAM, since its registers are also drawn toward the datapath in the north, and every wire
from the north side to the pins went round the macro through the corridor, which the placer's wirelength model does not
see. Run r7 missed setup by 1.485 ns at global route on such a path in bank 0. With the upper pins facing north and the
channel cut to 140 um of rows, the same netlist reached global route at -0.089 ns (trial t7a), and the synthesis of run
r5 at -0.171 ns (trial t7b), as recorded in the floorplan trials.

The outline is a 3:2 rectangle sized from the first synthesis at 52% starting utilization, counting every flip-flop at the
area of its scan twin (sg13g2_sdfrbpq_1, 63.5 um2, against 49.0 um2 for sg13g2_dfrbpq_1) and the SRAMs at their full
area. At the planned size this gives about 1,950 x 1,300 um of core. The run record of the first floorplan gives the
figures.

The outline is frozen with the RTL (RTL of d2682b6, 52,048 cells and 11,292 flip-flops from synthesis, 51.99% at the
floorplan): the core is 2,086.56 x 1,391.04 um, and the die 2,105.76 x 1,406.16 um, with 9.60 um (20 sites) on the
west and east sides and 7.56 um (two rows) on the north and south. The floorplan check holds every later database to
these figures.

``clk`` enters at the middle of the north edge, and ``reg_clk`` clocks only the register front end at the west edge.
The trunk of each clock, from the root to the last buffer level, runs on Metal4 and Metal5 at twice the minimum width
and spacing, and the leaves use the stock rule. The targets are 0.6 ns of skew and 2.7 ns of insertion delay over the
core registers. Each clock port drives a ``sg13g2_buf_16`` at its pin, which drives the wire to the tree's roots in the
middle of the core, since the port's own driver took about 0.24 ns on that wire and left the roots a slow edge. The
tree builder balances the branches behind clock gates against the rest with delay buffers by its own delay model; a
delay buffer whose latest register comes out more than 0.15 ns after the mean at the slow corner (by placement
estimate), and whose removal leaves none of its registers before the clock's earliest one, is taken out again, the
latest branch first.

The core grid is the Metal1 rails under TopMetal1 straps, and the block's supply pins are on TopMetal1. Over each SRAM,
Metal5 stripes cross its supply pins on Metal4 and join the straps above. Signals use Metal1 to Metal5, and TopMetal2 stays empty. Static IR drop is at
most 3% on each rail.

Timing budget
-------------

The slow corner is 1.08 V and 125 C. Cell delays carry 5% OCV and a 6% late derate for aging, 11% late in all, and nets
5%. A late clock cell is the launch side of a setup check and the capture side of a hold check, so the clock cells
age at the slow and typical corners and stay fresh at the fast corner, where hold binds. Setup at the slow corner
thus sees every late cell aged, and hold at the fast corner sees fresh cells. Hold at the slow corner carries the
aged capture clock, and setup at the fast corner a fresh launch clock, which leaves it more than 2 ns of slack. The setup uncertainty is 225 ps on ``clk`` and 600 ps on ``reg_clk``, and the hold
uncertainty 50 ps.

The tightest path is the SRAM read. The slow-corner clock-to-output of the SRAM is 5.1 to 5.4 ns, which becomes about
6.0 ns with the late derate, and leaves about 1.2 ns of the 7.5 ns period for the wire to the read register at the pins.
No logic may stand between ``A_DOUT`` and that register. The SRAM inputs need 0.85 to 0.94 ns of hold at the slow
corner, against about 0.35 ns of flip-flop clock-to-output, so each bank's inputs get delay cells or an early SRAM clock,
decided from the first placed run.

Port budgets are 3.0 ns on the switch links in both directions, 3.8 ns on the time base, 4.1 ns on the error outputs and
11 ns on the register port. Every input is registered at the pins before any logic, and every output leaves a register
directly.

Release 1.2: entry parity injection
-----------------------------------

Release 1.2 adds the register ``ENTRY_INJECT`` (Levanzo-E2EC interface, Entry parity injection), so that the safety
manager can see the sequence entries' parity check work. It is made as a functional ECO on release 1.1's final
database. The RTL of release 1.1 and its flow stay as they are, so that ``make`` still builds release 1.1, and the change
is a patch (``eco/entry_inject.patch``) that ``make`` applies to a copy of the RTL, the reference model and the
testbench.

In the register file the register holds one request bit per bank and the select bit 13. A write loads both, and
otherwise each request bit clears in the cycle after its bank reports the faulty write. Its read data and the decode
of 0x00C join the existing read multiplexer, so that an access to 0x00C no longer answers with ``reg_err``.

In each bank two flops stand beside the write register, ``write_fault_low`` and ``write_fault_high``. They are set in
the cycle in which the write register loads a header's update (``update_valid`` without ``update_sweep``) while the
bank's request is set, one or the other by bit 13, and they are clear in every other cycle. They therefore mark exactly
the write cycle of that header's entry, and each drives an XOR on its parity bit between the parity tree and the SRAM's
``A_DIN`` pin. The entry update and the bypass do not change. The OR of the two flops is the bank's report to the
register file, so the request is clear in the register from the cycle after the faulty write, and the bank's next
header update, two cycles after the last one at the earliest, already sees it clear.

A third flop, ``write_faulty``, marks that the write register's entry took the fault, from that update to the bank's
next one. A sweeper visit of the same row in between cannot see the fault in the SRAM word. It takes the entry through
the bypass, which never checks parity, and if its access cycle is the faulty write's own cycle it has read the word
from before that write, which may hold an earlier fault of its own. Either way it would write the entry back with good
parity and the fault would be lost. For that visit (``sweep_of_fault``, formed in the access cycle from
``access_sweep``, ``write_faulty`` and the row compare) a fourth flop, ``update_fault``, is set beside
``update_sweep``, and it is ORed into the update's parity error. The sweep then rewrites the entry as zero and reports
the row, whatever word it read. The read register still takes ``A_DOUT`` unchanged, and a header that follows through
the bypass is unchanged, since the flag is only set for a sweeper visit.

Timing
~~~~~~

The request runs from the register file at the west edge to the fault flops' data inputs in every bank, and the report
back from the fault flops to the request bits. Both are flop-to-flop paths within one ``clk`` cycle. The far east banks
are about 2.4 mm from the register file in Manhattan distance, which with buffers every 0.2 to 0.3 mm takes about
1.5 ns at the slow corner. With about 0.6 ns of clock to output, two gates of about 0.3 ns each, 0.2 ns of setup and
0.225 ns of uncertainty, the longest path needs about 3 ns of the 7.5 ns, so no pipeline stage is added and repair may
buffer the new nets freely.

The XOR adds one gate between the parity tree and ``A_DIN``, which the SRAM's negative setup time leaves far from
critical. The fault flops, however, reach ``A_DIN`` through that one gate, about 0.6 ns after the clock at the slow
corner, against the SRAMs' 0.85 to 0.94 ns of hold. Delay cells therefore go on the new nets to the parity pins, with
0.2 ns of hold margin before routing, since routing changes the estimate.

The flag adds one gate to the parity error in the update cycle, on the path from the read register through the
parity tree to the write register, the results and the sweep events, a path with little slack in release 1.1. The
entry update keeps its one cycle (Known risks), so that gate has to stand close to the parity tree's last gate and to
its own loads. In run r20 the ECO left bank 0's gate (``eco_shared_78``) about 110 um from them; it took 0.40 ns, and
two of the results missed setup by up to 0.056 ns.

The read data of 0x00C enters the read path as one more term in front of the answer registers
(``u_reg_port.answer_read_data``), which adds two gate delays, about 0.3 ns, to paths that had about 0.35 ns of slack
in release 1.1. This is the thinnest new path, and it is reported at placement and after routing.

Setup of the new paths is therefore repaired on the ECO's routed and extracted database (The ECO, below), not by
another form of the flag. Any form of it joins the parity error in the update cycle, so it adds at least one gate to
that path; what put the path over the period was where the gate stood, and the same cause put the answer bits' repair
gates over (run r20: the error bit's XOR ``eco_repair_102`` stood 160 um from both the gate before it and the buffer
after it, and the error bit missed by 0.636 ns). A repair after the route mends both kinds, on whatever route the run
gives, and leaves the patched RTL, its bench and its proofs as they are. In run r21 the ECO's route left the error bit
at -0.524 ns and six more endpoints under zero; the touch-up moved seven gates on the paths under 0.05 ns, bank 0's
shared gate among them, sized up three, and sign-off then read +0.0367 ns at the slow corner.

The ECO
~~~~~~~

The patched copy is synthesized by the frozen script. Both netlists are simulated on the same random values at every
register, macro output and input port (in a quarter of the patterns every bus holds a number from 0 to 31, so that
decoders see their values), and compared at every register input, macro input and output port. Each endpoint that
differs is repaired on the final database with the fewest cells: one gate with a signal that the new or old netlist
already has (XOR with the difference, OR where the new function only adds ones, AND where it only removes them, an
OR with the AND of two or three signals, or an AND with the NAND of two), or else a copy of the new cone down to nets
that the database already has.
A change that reaches many endpoints through one net, such as the sweeper flag ORed into a bank's parity error, is
made once on that net instead: a gate of the net and the new register's output takes over every load of the net. Such
a gate is kept when the database, simulated with the net's new value, matches the patched netlist at two or more
further endpoints and at every endpoint that matched before. Every repaired endpoint, and every existing net that
stands in for a new one, is proved equal to the patched netlist by Z3 before it is kept. New registers are scan flops, and logic that reaches
no endpoint any more is removed.

The fillers come out. Each new cell settles at the middle of the other ends of its nets, the existing cells' pins held
and the new cells' taken as they settle (of a net of many pins only the driver counts), and a new register beside the
logic of its data input, so that its long wires start at its output. The new cells are then made legal with every other cell fixed. Inputs on buffer trees
take the nearest net of their tree. Each new register takes the clock net of the nearest register of ``clk`` that no
clock gate drives and whose leaf is below the fanout limit of 8, and is spliced into that register's scan chain after
it. Repair buffers the new nets to a margin of 10% on their slew and capacitance limits and resizes
only new cells, to 0.3 ns of setup margin by estimate. For hold at the SRAMs' parity pins, delay cells go in front of
the XOR's input from the fault flop, until the worst path from a new register has 0.2 ns, since the parity tree's own
paths already meet hold.

The changed nets get guides from an incremental global route and are routed in detail while every other net, the
clock trunk with its own spacing, is held as it was. Where a new pin can only be reached through a held net, the router
leaves a violation, so the route goes in rounds of a few passes each, and each round also routes the held nets that
the last one met. The fillers go back after routing. The routed result is then extracted, and a net still over a slew,
capacitance or fanout limit gets a buffer beside its driver, placed with every other cell fixed and routed the same
way (the timing ECO of the release's own flow ends with the same step).

Setup is then judged on the extracted result at the slow corner. If an endpoint misses, each of the ECO's own
combinational cells on the worst path of an endpoint under 0.05 ns takes the next drive of its function where the kit
has one, and moves to the median of the path's cell before it and its own loads where that saves more than 20 um of
wire. The changed cells are made legal with every other cell fixed, their nets are routed as above, and the result is
extracted and judged again, once more at most. Only the ECO's own cells are sized or moved. The electrical limits are
checked again after this.

Estimate
~~~~~~~~

The count below is derived from the patch and the floorplan alone, not taken from a run of the ECO.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - reason
   * - registers
     - 41
     - 8 request bits and bit 13 in the register file, 2 fault flops, ``write_faulty`` and ``update_fault`` in each of
       the 8 banks
   * - parity inversion
     - 16
     - one XOR on each parity pin
   * - register next state
     - 35
     - about 4 gates for each request bit and 3 for bit 13
   * - fault flop inputs
     - 20
     - one gate for each fault flop and a few shared inverters
   * - sweeper visit of a faulty write
     - 32
     - in each bank, ``write_faulty``'s next state (2), ``sweep_of_fault`` (1) and the OR into the parity error (1)
   * - read data and error
     - 20
     - 2 gates for each of the 9 readable bits, 1 for the error, 1 for the decode
   * - repeaters
     - 100
     - 17 nets of up to 2.4 mm (8 requests, 8 reports, bit 13 to 8 banks), one repeater every 0.3 mm
   * - hold delay cells
     - 32
     - up to 2 on each parity pin's new net
   * - total
     - about 300
     -

Every net on a pin of a new cell is routed again, about 2 nets for each new cell, and so is every existing net whose
pins change: the clock and scan nets of the registers where new flops join, the nets that moved endpoints leave, and
the inputs that the new logic taps. That gives about 650 nets. The ECO's own targets are set with room over these
figures: at most 360 cells added and 760 nets rerouted.

Model checking
--------------

The tracker's rules and its bank pipeline were checked in Murphi before their RTL was written. ``make model`` runs both
models and a set of variants with a rule deliberately broken, each of which must fail on the check it targets. The
figures below are from the run of that target on the current models.

The stream model holds one stream, a sender, a fabric that drops, duplicates (one copy at a time) and reorders packets
(a packet overtaken by up to five later ones), and the entry update rules as written above, with parity faults on a
header's read or a sweeper visit. Sequence numbers are taken modulo 16 with a window of 4 (and of 2, which reaches the
lost count of numbers passed over beyond the window), and the time base modulo 4 with a loss limit of 2. It checks that
no packet is accepted twice, that every packet is accepted or reported lost exactly once with the right count, that no
loss or duplicate is reported falsely, that the gap is open exactly when the window holds a packet, that a gap is
reported or moved within the loss limit plus one sweep, and the worked example above. It leaves out several streams
(entries do not interact), the CRC, route and freshness checks, the log, the lag of the time base, and core resets. It
explores 2,334,527 states in about 90 s.

The pipeline model holds one bank with two rows, both ports' header queues, the 16-slot table, grants with their round
robin, the SRAM, read data, update and write registers, the bypass from the write register, the no-access delay line and
the sweeper. The entry is reduced to a counter that every update changes. It checks that the SRAM takes at most one
access a cycle, that every update and result equal a reference that applies updates atomically in grant order, that each
port's results come back in its header order a fixed four cycles after the grant, and that a port's oldest header waits
at most five cycles. It also carries a general list of pending writes and shows that at most one is older than any read,
so the bypass from the write register alone is enough. It explores 6,029,132 states in about 115 s and leaves out other
banks, the real update function (checked by the stream model), initialization, resets, flits and credits.

Neither model found a fault in the rules as specified. The models made these rules explicit, and they are stated above:
the write register keeps its contents after the write, the write distance is exactly three, the longest wait for a slot
is five cycles, the loss limit has a lower bound as well as an upper one, and the fabric must not reorder a stream by 128
packets or more. The counterexamples of the broken variants (the bypass removed, a fixed priority between the ports, a
gap start that is not restarted, a header ahead of the window taken as an error) are cases of the testbench.
