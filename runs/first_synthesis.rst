First synthesis and the size of the block
=========================================

Run s1 synthesized the whole RTL at ``NUM_INITIATORS`` = 32 with the flow's area-oriented ABC script. Yosys gave
97,839 cells, of which 50,528 were buffers that ABC inserts and the flow removes before placement. That leaves 47,464
cells with 11,124 flip-flops, against about 33,000 cells and 9,000 flip-flops in the plan. The same count on commit
d9e8235 (run p2), taken by the sign-off command's size check, is 47,573 logic cells and 11,168 registers, within its
ceiling of 1.5 times the locked 66,000.

.. list-table:: Cells by unit, synthesized alone at 32 initiators
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``e2ec_port`` (each of 2)
     - 5,889 (3,276 flops)
     - 4,300
   * - ``e2ec_crc32`` (each of 2)
     - 2,102
     - 1,300
   * - ``e2ec_hdr_decode`` (each of 2)
     - 467
     - 700
   * - ``e2ec_route_check``
     - 2,237
     - 1,900
   * - ``e2ec_bank_sched``
     - 1,970
     - 600
   * - ``e2ec_seq_bank`` (each of 8)
     - 1,905
     - 1,300
   * - ``e2ec_err_log``
     - 6,870
     - 3,500
   * - ``e2ec_regs``, ``e2ec_reg_port``
     - 520
     - 1,800

The plan's rule sets ``NUM_INITIATORS`` to whichever of 24, 32 and 40 comes nearest 33,000 cells. Removing two banks
and eight initiators saves about 4,500 cells, so 24 would come nearer (about 43,000). We keep 32 and record why. The
requirements ask for eight 256x32 SRAMs and the floorplan is drawn for two rows of four, and the excess does not come
from the initiator count. It comes from units that are larger than the plan estimated: the log's 16 records and 30
counters with three writes a cycle, the ports' 16 x 147-bit buffers with their verdict queues, and the bank slices with
their update logic. A change of size would redraw the bank rows and needs the plan reviewed again. The item stays open
in the pending list.
