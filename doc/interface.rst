Levanzo-E2EC interface
======================

This document gives what is seen at the ports and registers of ``levanzo_e2ec``, enough to verify the block from
outside. The function behind it is in the Levanzo-E2EC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``in0_valid``, ``in1_valid``
     - in
     - 1
     - ``clk``
     - north
     - a flit is on ``inN_flit``
   * - ``in0_flit``, ``in1_flit``
     - in
     - 144
     - ``clk``
     - north
     - flit from the switch
   * - ``in0_credit``, ``in1_credit``
     - out
     - 1
     - ``clk``
     - north
     - one ingress credit returned
   * - ``out0_valid``, ``out1_valid``
     - out
     - 1
     - ``clk``
     - north
     - a flit is on ``outN_flit``
   * - ``out0_flit``, ``out1_flit``
     - out
     - 144
     - ``clk``
     - north
     - flit to the link drivers
   * - ``out0_credit``, ``out1_credit``
     - in
     - 1
     - ``clk``
     - north
     - one egress credit returned
   * - ``timebase``
     - in
     - 12
     - ``clk``
     - west
     - fabric time base, one tick a microsecond
   * - ``err_irq``
     - out
     - 1
     - ``clk``
     - west
     - ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``err_fatal``
     - out
     - 1
     - ``clk``
     - west
     - ``FATAL_STATUS`` is not zero
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register clock, 20 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - west
     - request, write
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``, ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - west
     - acknowledge, error with it
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, zero except with ``reg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - east
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 24
     -
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - east
     - scan chain outputs, low until the chains are stitched

Every input is sampled on the rising edge of its clock, and every output changes only after a rising edge. In
functional mode ``scan_en`` and ``scan_mode`` must be low.

Switch links
------------

A flit is transferred in every cycle in which ``inN_valid`` (or ``outN_valid``) is high. ``inN_flit`` is ignored when
``inN_valid`` is low. ``outN_flit`` is zero when ``outN_valid`` is low.

The switch may send a flit only while it holds a credit. It starts with none after a core reset and gets 16 pulses on
``inN_credit``, one a cycle, once the banks are initialized (about 260 cycles after ``rst_n`` rises). Afterwards
``inN_credit`` pulses once for every flit that leaves the port. The block starts with no egress credit and may send one
flit for each pulse on ``outN_credit``. The link drivers may return their first credit on the third rising edge of
``clk`` after ``rst_n`` rises or later.

Every flit that enters leaves on the same port, in the same order, with its data and sideband unchanged, except:

- a tail leaves with the verdict code in bits [141:138];
- a flit that the framing rules make a tail leaves with bit 128 clear and bit 129 set;
- a flit that arrives with the buffer full is dropped (class CREDIT).

The verdict codes and the framing rules are in the specification (Verdicts and error classes, Framing). With a header
granted at once and credits available, the tail of a packet leaves at most 8 cycles after it arrives, and a flit that is
not a tail leaves 3 cycles after it arrives when nothing waits ahead of it.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it samples
``reg_ack`` high. ``reg_ack`` is high for exactly one ``reg_clk`` cycle, and ``reg_err`` and ``reg_rdata`` are valid in that
cycle. Both are low in every other cycle. In the next cycle the master either lowers ``reg_req`` or presents its next request. At 20 ns and 7.5 ns a request
takes 7 to 9 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, counting the first cycle with ``reg_req`` high and the
``reg_ack`` cycle. A write to a read-only register or an unmapped address has no effect and
answers with ``reg_err``. A read of an unmapped address returns zero with ``reg_err``.

While ``reg_rst_n`` is low, and for ten ``reg_clk`` cycles after it rises, ``reg_ack`` stays low and requests wait. If an
access was under way when the reset came, the front end also waits until the core has finished it. A request presented
in the first cycle after the reset ends is therefore served later, never lost.

While the core is in reset, a request is answered with ``reg_err`` and zero read data, and a write has no effect. This
takes at most four ``reg_clk`` cycles from the request, or from the start of the core reset for a request already
waiting. The core keeps answering with ``reg_err`` for 16 ``clk`` cycles after its own reset is released, and then until
it sees the request level low, so that an answer given as an error is never performed later.

These waits are sized in cycles, so the handshake holds while the ``reg_clk`` period is at most four times the ``clk``
period and the ``clk`` period at most twice the ``reg_clk`` period. The functional ratio is 20 / 7.5 = 2.67 and the scan
ratio is one.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted bits read as zero, and writes to them have no effect. No writable
field reaches above bit 13, so ``reg_wdata[31:14]`` is not read. All registers are in the core domain and are
reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0xE2EC_2001
     - [31:16] 0xE2EC, [15:8] ``NUM_INITIATORS``, [7:0] version 0x01
   * - 0x001
     - STATUS
     - RO
     - 0
     - [0] init_done, [1] log not empty, [2] log full, [12:8] records in the log
   * - 0x002
     - CTRL
     - RW
     - 0x3
     - [0] sweep_enable, [1] stale_enable
   * - 0x003
     - LOSS_LIMIT
     - RW
     - 0x800
     - [11:0] gap age above which the sweeper reports a loss, in ticks
   * - 0x004
     - STALE_LIMIT
     - RW
     - 0xFFF
     - [11:0] header age above which a header is stale, in ticks
   * - 0x005
     - LOG_MASK
     - RW
     - 0x07FF
     - [13:0] one bit per class; a set bit lets the class make a log record. Bit 13 (CREDIT) has no effect.
   * - 0x006
     - IRQ_ENABLE
     - RW
     - 0
     - [13:0] one bit per class
   * - 0x007
     - IRQ_STATUS
     - RW1C
     - 0
     - [13:0] set by any event of the class, cleared by writing one
   * - 0x008
     - FATAL_ENABLE
     - RW
     - 0x0048
     - [13:0] classes that set ``FATAL_STATUS`` (ENTRY_PARITY and ROUTE_PARITY after reset)
   * - 0x009
     - FATAL_STATUS
     - RW1C
     - 0
     - [13:0] set by an event of an enabled class, cleared by writing one
   * - 0x00A
     - ROUTE_INJECT
     - RW
     - 0
     - [0] route table writes store the wrong parity
   * - 0x00B
     - LOG_DROPPED
     - RO, write clears
     - 0
     - [15:0] records dropped because the log was full, saturating
   * - 0x00C
     - ENTRY_INJECT
     - RW, bank bits clear themselves
     - 0
     - release 1.2 only: [``NUM_BANKS``-1:0] one bit per bank, the next header write of the bank stores a wrong
       parity bit; [13] the wrong bit is parity high instead of parity low
   * - 0x010
     - LOG_HEAD0
     - RO
     - 0
     - first word of the oldest record
   * - 0x011
     - LOG_HEAD1
     - RO
     - 0
     - second word of the oldest record
   * - 0x012
     - LOG_POP
     - WO, reads as zero without ``reg_err``
     -
     - any write removes the oldest record, if there is one
   * - 0x040 + 16s + c
     - COUNT
     - RO, write clears
     - 0
     - [15:0] events of class ``c`` from source ``s``, saturating at 0xFFFF
   * - 0x100 + 64p + i
     - ROUTE
     - RW
     - 0
     - [9:0] expected route of initiator ``i`` on port ``p``, [10] stored parity (read only)

Counter sources are port 0 (``s`` = 0), port 1 (``s`` = 1) and the sweepers (``s`` = 2). The ports count every class but
LOSS_AGED, and the sweepers count LOSS_AGED and ENTRY_PARITY. Other counter addresses read as zero with ``reg_err``.
ROUTE addresses with ``i`` at or above ``NUM_INITIATORS`` are unmapped.

The route table stores even parity over the route, computed on every write, and inverted while ``ROUTE_INJECT`` is set.
A lookup of an entry with wrong parity gives class ROUTE_PARITY. The route table is reset to zero, which has correct
parity.

Entry parity injection
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``ENTRY_INJECT`` so that the sequence entries' parity check can be tested in the field. In release 1.1
the address 0x00C is unmapped, so a read of it answers with ``reg_err``, which is how software tells the releases
apart.

A write sets every field of the register to the written value. While bank bit ``b`` is set, the next header of bank
``b`` writes its entry with one parity bit inverted: parity low (entry bit 30) when bit 13 is zero, parity high (entry
bit 31) when it is one. The bank bit then clears itself, so exactly one entry takes the fault for each bit that was set.
The rest of the entry is written as usual. Writing zero to a bank bit cancels a fault that has not been taken yet. A
read returns the bank bits still set and bit 13 as last written.

Every header that reaches a bank writes its entry, whatever its classes, so the fault goes to whichever stream of the
bank sends the next header. A header that reaches no bank (uncorrectable, or with an initiator at or above
``NUM_INITIATORS``) takes no fault. Initiator ``i`` is held in bank ``i mod NUM_BANKS`` (Levanzo-E2EC specification, Sequence
tracker). The sweeper's write-backs neither take the fault nor clear the bit. The bank takes the bank bit and bit 13
together, at the update of the header's entry, one cycle before that entry is written. The bank bit clears in the
cycle after the faulty write, and the bank's next header update comes two cycles after the previous one at the
earliest, so a header that follows at once never takes a second fault.

The fault is stored in the SRAM word only. The entry is checked when it is next read from the SRAM, by a header of its
stream or by the sweeper, as for any parity error:

- a header of the stream gets class ENTRY_PARITY and verdict FAIL_ENTRY on its tail, from its port. Its entry is
  rewritten as valid with expected number ``s+1``, window zero and gap closed, so the stream's next packet in order
  passes.
- the sweeper rewrites the entry as zero and sends an event of class ENTRY_PARITY from the sweeper source, whatever
  ``CTRL.sweep_enable`` holds. The stream's next header then gets RESYNC.

Either way the error log counts the event in ``COUNT`` of its source and class 3, sets bit 3 of ``IRQ_STATUS`` and, as
``FATAL_ENABLE`` selects after reset, bit 3 of ``FATAL_STATUS``, and ``err_irq`` and ``err_fatal`` follow as enabled.
It writes a record of class ENTRY_PARITY if ``LOG_MASK`` bit 3 is set (it is after reset). A port's record gives the
header's initiator, transaction ID and sequence number. A sweeper's record gives the initiator and transaction ID of the
entry's row, and zero sequence number and count.

A header reads the bank's write register in place of the SRAM word when the bank's last update was of the same row
(Levanzo-E2EC specification, Banks and slots). A header of the same stream that follows the faulty header before any
other header or sweeper visit of that bank has updated it therefore sees the correct entry. It gets no ENTRY_PARITY and
writes the entry again with correct parity, so the fault is lost while the bank bit already reads zero. The sweeper
visits a row of every bank every 16 cycles, so this happens only to a header that follows within 16 cycles. A sweeper
visit of the faulty row finds the fault whether it reads the SRAM word or comes while the faulty write is still the
bank's last update.

Start-up test of the port's check, for one bank ``b``:

1. Write ``ENTRY_INJECT`` with bit ``b`` set, and bit 13 for the parity bit under test.
2. Send one packet on a stream of bank ``b`` (an initiator ``i`` with ``i mod NUM_BANKS = b``), with no other traffic
   to that bank.
3. Read ``ENTRY_INJECT`` until bit ``b`` is zero, then wait at least 16 ``clk`` cycles (120 ns at 133 MHz).
4. Send a second packet on the same stream, with the next sequence number. Its tail carries FAIL_ENTRY, and the log
   gets a record of class ENTRY_PARITY from its port.

The wait in step 3 lets the sweeper update the bank at least once, so the second header reads the SRAM and not the
write register. If that sweeper visit, or a later one before the second header, is of the faulty row (once in 256 tries
when the timing is random), the sweeper reports the fault itself and the second packet gets PASS_RESYNC. A test must
accept either outcome, and exactly one of them.

Start-up test of the sweeper's check: steps 1 to 3 as above, then send nothing to that bank for 4,096 ``clk`` cycles.
The sweeper finds the entry, rewrites it as zero and logs ENTRY_PARITY from the sweeper source. Several banks can be
tested at once, one bit each.

Log record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31
     - valid. When the log is empty, ``LOG_HEAD0`` and ``LOG_HEAD1`` both read as zero.
   * - 0
     - 30:29
     - source: 0 port 0, 1 port 1, 2 sweeper
   * - 0
     - 28:25
     - class: the lowest-numbered class of the event that ``LOG_MASK`` enables
   * - 0
     - 24:13
     - time base when the record was written
   * - 0
     - 12:7
     - initiator
   * - 0
     - 6:1
     - transaction ID
   * - 1
     - 31:24
     - sequence number of the header, or the first missing number for LOSS_AGED
   * - 1
     - 23:16
     - count of lost packets when the event has class LOSS_AHEAD or LOSS_AGED, whatever class the record names, else
       zero
   * - 1
     - 13:0
     - every class of the event

Stray flits give records with zero initiator, transaction ID and sequence number. A record of an uncorrectable header
gives its fields as received. A sweeper record gives the initiator and
transaction ID of its entry. The log holds 16 records. A record that finds it full is dropped and counted in
``LOG_DROPPED``.

Interrupts
~~~~~~~~~~

Every event sets the ``IRQ_STATUS`` bits of its classes, whatever ``LOG_MASK`` holds, and the ``FATAL_STATUS`` bits of
those classes that ``FATAL_ENABLE`` selects. ``err_irq`` and ``err_fatal`` are registered and follow the status one
cycle later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - route table write and a header's lookup of that entry in one cycle
     - the lookup sees the old value. From the ports the order is free, since the crossing hides the exact cycle.
   * - counter read in the cycle of an increment
     - the read returns the value before the increment, and the increment is kept
   * - counter or LOG_DROPPED clear in the cycle of an increment
     - the counter becomes one, and LOG_DROPPED becomes the number of records dropped in that cycle
   * - IRQ_STATUS or FATAL_STATUS write of one in the cycle of a new event of that class
     - the bit stays set
   * - log read while a new record arrives
     - the head does not change unless the log was empty. A read in the cycle the first record is written returns the
       empty head.
   * - LOG_POP in the cycle a record arrives
     - both take effect. The free space counts the pop, so a full log with a pop takes the new record.
   * - several events in one cycle (both ports and a sweeper)
     - records are written in the order port 0, port 1, sweeper, until the log is full. Every counter counts.
   * - headers of both ports for one bank in one cycle
     - the port that lost that bank's last contest is granted first. Both results return in each port's own order.
   * - header and sweeper on one entry
     - served in slot order; the later sees the earlier's update
   * - register access while the core is in reset
     - ``reg_err``, no effect
   * - request in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - waits, then is served normally
   * - request in the first ``clk`` cycle after ``rst_n`` rises
     - ``reg_err`` until the core's synchronized reset is released, then served normally; the first request that sees
       the core out of reset is served
   * - flit in the first cycle after ``rst_n`` rises
     - ignored, since no credit has been given yet
   * - ``ENTRY_INJECT`` write in the cycle in which a bank bit clears itself
     - the write takes precedence. A bank bit written as one stays set and the bank's next header write takes a
       second fault. From the ports the order is free, so software writes the register only while its bank bits read
       zero, or to cancel.
   * - bank bit set while a header of that bank is between its grant and its update
     - that header takes the fault if its update comes in the cycle after the write or later, else the next header of
       the bank does. Exactly one of them takes it; from the ports the choice is free.
   * - several bank bits set at once
     - each bank takes its own fault at its own next header write, with the same bit 13
   * - bit 13 changed while bank bits are set
     - each bank inverts the parity bit that bit 13 selects at its header's update
   * - header of the same stream right after the faulty header, with no other update of the bank between them
     - takes the entry from the bank's write register, sees no fault, and writes correct parity. The fault is lost and
       no ENTRY_PARITY is raised.
   * - ``rst_n`` while a bank bit is set or a fault is stored
     - ``ENTRY_INJECT`` is reset to zero and every bank is initialized again, so every entry, faulty or not, is written
       zero. No ENTRY_PARITY follows.
   * - ``reg_rst_n`` while a bank bit is set or a fault is stored
     - no effect on ``ENTRY_INJECT`` or on the banks. A write to ``ENTRY_INJECT`` that the core had taken before the
       reset is done exactly once.

Test modes
----------

With ``scan_mode`` high both internal resets are held off, and every clock gate is open while ``scan_en`` is high. In
scan shift (``scan_en`` and ``scan_mode`` high, both clocks at 40 ns) the chains shift from ``scan_in[k]`` to
``scan_out[k]``. The chains' lengths and order are written by the flow with the layout.
