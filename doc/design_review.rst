Levanzo-E2EC design review
==========================

The plan was reviewed once, before design work, from the requirements and the plan alone, in three reviews that
worked concrete cases through it (R1 to R12): ordinary operation; limits, errors and mode changes; and the budgets. A second reading of the plan and the requirements added the cases S1 to S4. Each of these failed on the plan
as first written, and the specification was changed as the fix column says. The model checking of the sequence tracker
found no fault in the specified rules. It added M1 and M2, which fail on a variant of the design that drops one of its
rules, so that each rule has a case that shows why it is there. The plan of release 1.2, entry parity injection as a functional ECO, was
reviewed the same way before its design work (R13 to R17). The last column names the testbench run, model or flow run
that covers the case. Every testbench run named for R1 to M2 passed in the sign-off command's bench check of the
release run r14, at 32 initiators, and the run ``inject`` in the bench check of the ECO's patched copy
(``signoff/levanzo_e2ec_inject.toml``), which CI runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two ports send 2-flit packets to one bank on alternating cycles (initiators 0 and 8). With one update register and
       headers first, a waiting write is overwritten by the next update and lost, and a false gap and a false loss follow.
     - The scheduler grants each header a read slot and the write three cycles later together, so a write is never
       deferred. Reads use even slots and writes odd ones.
     - run ``banks``; Murphi pipeline model
   * - R2
     - high
     - Stream (0, 5) sends 10 and 11 with a header of initiator 8 read between them in bank 0. The second read lands
       before the first write while the update register holds the other stream, so the bypass misses.
     - With reads two cycles apart and the write three cycles after its read, only the previous read's update can be
       pending at a read. The bank bypasses from its write register, and the pipeline model checks against a general
       list of pending writes that this is enough.
     - run ``banks``; Murphi pipeline model
   * - R3
     - high
     - One port saturates bank 0 with 2-flit packets. A lost packet of another stream of bank 0 is never aged, the
       12-bit age wraps, and the loss is never reported.
     - One read and write pair in every 16 slots of each bank belongs to its sweeper, so a sweep takes 4,096 cycles.
       The loss limit plus one sweep must stay below the wrap.
     - run ``sweeper``
   * - R4
     - high
     - Verdicts on one OR-combined bus: two banks answer two ports in one cycle and both tails get the OR of two
       verdicts.
     - One result bus per port, at most one grant per port per cycle, fixed latency.
     - run ``banks``
   * - R5
     - high
     - The switch keeps 16 credits across a core reset and overruns the buffer, or the link drivers never return
       credits, or credits sent before the synchronizer releases are lost.
     - Both counters start at zero. The block returns its 16 credits after the banks are initialized. Partners return
       theirs from the third edge after ``rst_n`` rises.
     - run ``core_reset``
   * - R6
     - high
     - After a loss or a core reset a stream locks out for about 247 packets.
     - The sweeper reports the loss once and advances past the hole. A valid bit makes the first header after
       initialization resynchronize the entry.
     - runs ``sequence``, ``core_reset``; Murphi stream model
   * - R7
     - high
     - A 160 um channel between the bank rows holds 50,000 um2 of slices at about 88% after the tree and repair.
     - Channel of about 240 um; from trial t7a the upper row's pins face north and the channel, which then holds only
       the lower banks' slices, is about 180 um.
     - placed runs p1 to p3; global route of runs c2, r1, r2, r5, r13 and r14 without overflow (r14: Metal2 49.7%, Metal3
       57.0% of the adjusted capacity); detailed route and ECO of the release run r14 with no router marker and no
       open net; on
       its final database sign-off passes routing, antenna, parasitics and LVS, and the kit's DRC deck finds no
       violation (density not checked; the ECO of run r2 had left 192 clock nets open)
   * - R8
     - medium
     - A stream reordered steadily (0, 2, 4, 1, 6, 3, ...) never empties its window, the gap start stays at the first
       gap, and a false loss is reported.
     - Every advance that leaves bits set restarts the gap start, and one that empties the window closes the gap.
     - run ``sweeper``; Murphi stream model
   * - R9
     - medium
     - A register reset clears the held address while the core has caught the request, or a core reset clears the
       read data after the register side caught the acknowledge.
     - Hold registers have no reset, only the two levels do. A synchronized core reset makes the register side answer
       with ``reg_err``.
     - runs ``core_reset``, ``reg_reset``
   * - R10
     - medium
     - An outline sized before scan reaches 56 to 58% once 9,000 flops take their scan twins.
     - The outline is sized with every flip-flop at its scan twin's area and never narrower than the bank row.
     - floorplan check in CI (runs p1 to p3); the frozen outline of d2682b6 is 51.99% at the floorplan (52.52% with
       the 11,419 flip-flops of fb1f549, run r14), 65.91% at global route and 65.99% in the final database of run r14
       (sign-off's placement check passes)
   * - R11
     - medium
     - The size rule picks 40 initiators and ten banks, which need a wider row than the core.
     - Only 24, 32 or 40, and a change from 32 redraws the bank rows and is reviewed again before placement.
     - first synthesis record (run s1)
   * - R12
     - medium
     - The SRAM inputs need 0.85 to 0.94 ns of hold at the slow corner against 0.35 ns of clock-to-output.
     - Delay cells on the SRAM inputs (decided from run c1: their setup has 2.9 ns to spare, and the tree builder keeps no
       SRAM clock offset).
     - decided in run c1: delay cells. Hold met at both corners after the tree and at global route in runs c2, r1,
       r2 and r5, and in sign-off's timing of the release run r14's final database in both modes at the slow,
       typical and fast corners (+0.153 ns slow, +0.051 ns fast). Run r2's misses at bank 6's SRAM inputs came
       from the clock nets that its ECO left open. An early SRAM clock was tried again in scratch trial t2 (the tree
       builder's delay buffers on SRAM-only branches taken out): the SRAMs came 0.23 to 0.34 ns before the
       registers' mean at the slow corner but after some registers at the fast one, and global route was worse
       (-0.976 ns, hold -0.183 ns fast), so delay cells stand
   * - S1
     - high
     - A stream expects 10 and 10 is lost. 11 to 18 fill the window, and 19 and the next 246 packets are called
       out-of-window errors. The next lap's 10 closes the gap before the sweeper ages it, so no loss is reported.
     - A header ahead of the window moves it just far enough, reports the numbers passed over as lost (LOSS_AHEAD), and
       is accepted. Only numbers behind the window are errors.
     - run ``sequence``; Murphi stream model
   * - S2
     - high
     - A cleared head mark leaves a packet without a verdict, and the tail blocks the port. A cleared tail mark shifts
       every later verdict by one packet.
     - Packets are framed by the header's flit count, and the marks are checked against it. Stray flits get a framing
       verdict at once. Every packet that starts has one tail, so verdicts never shift.
     - run ``framing``
   * - S3
     - high
     - Initiator 40 on a 32-initiator block aliases the entry of initiator 8. An uncorrectable header changes the
       stream its damaged fields name, or gets no verdict at all.
     - Such headers take their place in the port's order as no-access requests, with a failing verdict and no SRAM
       access.
     - run ``errors``
   * - S4
     - medium
     - Five-flit packets from one port to one bank wait for the sweeper's slot and pass 15 flits in 16 cycles.
     - Headers are decoded on arrival and take their slot while earlier flits still leave, and a verdict queue in each
       port lets the buffered flits cover a wait of up to three cycles.
     - run ``banks`` (single-bank throughput figure), run ``workload``
   * - M1
     - high
     - Without the bypass, the second of two headers of one stream read two cycles apart reads the entry before the
       first header's write and opens a false gap.
     - Bypass from the write register, which keeps its contents after the write.
     - Murphi pipeline model (variant without bypass); run ``banks``
   * - M2
     - medium
     - With a fixed priority between the ports, one port's oldest header waits six cycles and more while the other
       keeps winning one bank.
     - The port that lost the bank's last contest wins the next, so no header waits more than five cycles.
     - Murphi pipeline model (fixed-priority variant); run ``banks``
   * - R13
     - high
     - ``ENTRY_INJECT[0]`` is set and port 0 sends back-to-back 2-flit packets of initiator 0, ID 5. The first header's
       write stores the bad parity, but the second reads that row before the write, takes the bypass (which holds no
       parity) and writes the entry with correct parity. No ENTRY_PARITY is raised, yet the bit reads 0. Also, since the
       sweeper writes back a row of every bank every 16 cycles, "the next write of the bank" puts the fault on a row that
       the test did not choose.
     - Only a header's write takes the fault, and sweeper write-backs neither take it nor clear the bit. The bypass case
       is a specified outcome (fault lost, no ENTRY_PARITY) and is not changed, since the bypass is in the bank's
       critical cycle. The start-up tests send one packet, wait for the bit to read 0 and 16 cycles more, then send a
       second packet on that stream (port check) or nothing (sweeper check).
     - run ``inject`` of the ECO's bench: both procedures on every bank and both parity bits, 16 back-to-back attempts,
       96 streams' headers every two cycles on one bank with exactly one faulty entry
   * - R14
     - high
     - An ECO that copies only the fan-in of registers never copies the inverting gate, which drives the SRAMs' parity
       ``A_DIN`` pins and reaches no register, and equivalence with the patched RTL fails on 16 macro pins.
     - The ECO's endpoints are register inputs, the SRAMs' inputs and output ports, and every repaired endpoint is
       proved equal to the patched netlist. The gate goes into the existing parity net, ahead of any delay cells.
     - ECO sign-off: ``equiv`` and ``rtl`` on the ECO's final database
   * - R15
     - high
     - Synthesis maps the new flops as plain flops, and nothing replaces or stitches them, so full scan is broken while
       the scan simulation, on the unchanged chains, still passes.
     - The new flops are scan flops, spliced into the chain of the nearest register of their clock, and the scan shift
       simulation runs on the chains as the ECO leaves them.
     - ``make check-scan`` on the ECO's final database
   * - R16
     - medium
     - The far east banks are about 2.4 mm from the register file, not 1.5 mm, and a new flop that drives an SRAM input
       through one gate misses its 0.85 to 0.94 ns of hold.
     - Request and report are flop-to-flop paths of up to 2.4 mm, buffered by repair. The bank's fault flops stand
       beside its write register, and delay cells on their new nets give the hold. The ECO's cell target counts the
       repeaters and delay cells.
     - ECO sign-off: ``slack`` (setup and hold, both modes, every corner)
   * - R17
     - low
     - The final database has fillers in every free site, so with every cell fixed the ECO's cells cannot be placed.
     - Fillers are removed before the ECO places its cells and put back after routing, and are left out of the
       [frozen] placement comparison.
     - ECO sign-off: ``frozen``, ``placement``, ``drc``

