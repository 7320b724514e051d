Pingyao-DMP interface
=====================

This is all that is seen at the ports and the ring registers of ``dmp_top``
and ``dmp_part``, with the outcome wherever two requests meet on one address
or resource. Function and latency are defined in the specification.

Ports of dmp_top
----------------

========================= ====== ========= ========== ============================================
port                      dir    width     clock      use
========================= ====== ========= ========== ============================================
clk                       in     1                    core clock
ring_clk                  in     1                    ring clock, asynchronous to clk
rst_n                     in     1         async      core reset, active low
ring_rst_n                in     1         async      ring reset, active low
cr_data                   in     512       clk        group p in bits 64p+63:64p
cr_valid                  in     8         clk        one per group
cr_block_start            in     8         clk        one per group, read with cr_valid
dec_data                  out    1792      clk        group p in bits 224p+223:224p
dec_valid                 out    8         clk        one per group
dec_block_start           out    8         clk        one per group
ring_in_valid             in     1         ring_clk   ring word in
ring_in_data              in     32        ring_clk
ring_out_valid            out    1         ring_clk   ring word out
ring_out_data             out    32        ring_clk
scan_in                   in     81        shift      chains 0 to 8 top, 9+9p to 17+9p partition p
scan_out                  out    81        shift      tied low in the RTL
scan_en                   in     1         static     0 in func, 1 in shift
test_mode                 in     1         static     0 in func, 1 in shift
========================= ====== ========= ========== ============================================

Ports of dmp_part
-----------------

The partition's ports carry the same names for one group, plus ``cfg_ready``.
Its resets are synchronous inputs, registered at the top. After power-up,
``ring_rst_n`` must be low at three rising edges of ``clk`` before the first
rise of ``rst_n``, and at the block's pins ``rst_n`` must be released no
earlier than the third rising edge of ``ring_clk`` after ``ring_rst_n`` is
asserted, with both clocks running.

========================= ====== ========= ========== ============================================
port                      dir    width     clock      use
========================= ====== ========= ========== ============================================
clk, ring_clk             in     1
rst_n                     in     1         clk        synchronous core reset, active low
ring_rst_n                in     1         ring_clk   synchronous ring reset, active low; also
                                                      synchronized into ``clk`` to hold the
                                                      configuration receiver
cr_data                   in     64        clk        lane l in bits 16l+15:16l, {I, Q}
cr_valid, cr_block_start  in     1         clk
dec_data                  out    28K       clk        224 at K = 8
dec_valid                 out    1         clk
dec_block_start           out    1         clk
cfg_ready                 out    1         clk        registered; the core holds a configuration
ring_in_valid             in     1         ring_clk
ring_in_data              in     32        ring_clk
ring_out_valid            out    1         ring_clk
ring_out_data             out    32        ring_clk
scan_in, scan_out         in/out 9         shift      8 core chains, chain 8 on the ring clock
scan_en, test_mode        in     1         static
========================= ====== ========= ========== ============================================

Symbol input
------------

Lane l of a group carries I in bits 16l+15:16l+8 and Q in bits 16l+7:16l,
signed. A cycle with ``cr_valid`` high carries four symbols, slots 4u to
4u+3 of the current block. ``cr_block_start`` is read only with
``cr_valid``, and marks slot 0 of a new block. There is no backpressure.

========================================== ===================================================
case                                       outcome
========================================== ===================================================
block start during a fill                  the partial block is abandoned (short_blocks + 1);
                                           the new block refills the same buffer half
block start during a drain                 the drain goes on; the new block fills the other half
valid cycle after the 512th record         dropped, dropped_records + 4
valid cycle before the first block start   dropped, dropped_records + 4
any input while cfg_ready is low           ignored, not counted
========================================== ===================================================

A block start counts as accepted when its cycle is sampled while
``cfg_ready`` is high. The gains and scale of a block are those held by the
core at that edge.

Candidate output
----------------

``dec_valid`` is high in every cycle that carries two field elements, for 128
consecutive cycles per block, and ``dec_block_start`` is high in the first.
Element 0 (code symbol 2m) occupies ``dec_data[14K-1:0]`` and element 1
(code symbol 2m+1) ``dec_data[28K-1:14K]``. Candidate k of element e is
``dec_data[14K*e + 14k + 13 : 14K*e + 14k]`` = ``{element[7:0], metric[5:0]}``,
in metric order, k = 0 the best. The element is record A's label in bits 7:4
and record B's in bits 3:0. ``dec_data`` is zero from reset to the first
valid cycle and holds its last valid value while ``dec_valid`` is low.

At the top, group p's outputs are partition p's, one cycle later. Once the
aligner forwards, all eight groups show ``dec_block_start`` in the same cycle
when their valid cycles within the block are aligned too; otherwise each
group's output follows its own valid cycles.

Register ring
-------------

One ring word is ``ring_*_valid`` with ``ring_*_data[31:0]``:

====== ========= ==========================================================
bits   field     use
====== ========= ==========================================================
31     write     1 write, 0 read
30     done      set by the node that served the word; send 0
29:24  hop       node index along the ring; the top node is 0, partition p
                 is 1 + p (at a partition alone, the partition is 0)
23:16  address   register address within the node
15:0   data      write data, or read data on return
====== ========= ==========================================================

Each node registers the word once. A node that receives a valid word with
done = 0 and hop = 0 serves it if the address is one of its registers: it sets
done and, for a read, replaces the data with the register's value. Any other
word with done = 0 is forwarded with hop decremented by one, modulo 64, and
otherwise unchanged. A word with done = 1 passes unchanged. A word that
returns with done clear named no register; at the top's ``ring_out`` its hop
is the hop sent minus 9, modulo 64, since each of the nine nodes decrements it
and the return register does not. A served word returns with the hop it had
at its node. One word can be sent every
``ring_clk`` cycle. Writes to read-only registers set done and change
nothing. Read data above a register's width is zero. Write data above it is
ignored. Words in flight are lost
at a ring reset, and ``ring_in_*`` is ignored while the ring is in reset.

Partition registers
~~~~~~~~~~~~~~~~~~~

======= ================ ===== ====== =====================================================
address name             width access use
======= ================ ===== ====== =====================================================
0x00    gain0            8     RW     lane 0 gain, Q4.4, reset 0x10
0x01    gain1            8     RW     lane 1 gain, reset 0x10
0x02    gain2            8     RW     lane 2 gain, reset 0x10
0x03    gain3            8     RW     lane 3 gain, reset 0x10
0x04    scale            4     RW     normalization scale, reset 0x6 (0x8 in release
                                      1.2)
0x08    short_blocks     16    RO     abandoned blocks, saturating
0x09    dropped_records  16    RO     dropped records, saturating
0x0A    blocks_completed 16    RO     blocks of 512 records, wrapping
0x0B    core_flags       1     RO     bit 0 cfg_ready
======= ================ ===== ====== =====================================================

``scale`` resets to 0x6 from release 1.3 on. Release 1.3 made the change on
release 1.2's layout as a metal-only change (specification, ECO 1), and the
RTL of revision 2 carries it.

The RW registers are in the ring domain and read back what was written. The
core uses them from the next block start after their transfer completes
(specification, Crossings). The RO registers are the ring side's copy of the
core's last status snapshot. The counters and flags are cleared by a core
reset, and their copies by a ring reset, until the next snapshot arrives.

Top registers
~~~~~~~~~~~~~

======= ================ ===== ====== =====================================================
address name             width access use
======= ================ ===== ====== =====================================================
0x00    align_status     5     RO     bit 0 locked, bit 1 forwarding, bit 2 mismatch,
                                      bit 3 skew_over, bit 4 missing (bits 2 to 4 sticky)
0x01    skew_low         16    RO     skew of group p (0 to 7) in bits 4p+2:4p, p = 0 to 3
0x02    skew_high        16    RO     the same for groups 4 to 7
0x03    aligned_blocks   16    RO     aligned block starts forwarded, wrapping
======= ================ ===== ====== =====================================================

All top registers are cleared by a core reset, and their ring-side copy by a
ring reset until the next snapshot arrives. The sticky bits stay set until
the next core reset. The skew fields keep the values of the last lock after a
failed attempt.

Timing of the crossings
~~~~~~~~~~~~~~~~~~~~~~~

A configuration write reaches the core at most 8 ``ring_clk`` cycles after the
partition's node serves it, also while another transfer is in flight. A write
served while the core is in reset arrives with the copy (specification, Reset
behaviour). A status snapshot reaches the ring side within 8 ``ring_clk``
cycles of being taken, and snapshots follow each other without a gap, so a
status read returns counters at most 32 ``ring_clk`` cycles old. Each counter
changes at t0 + 1 of the cycle that it counts (specification, Pipeline and
latency). A status read during an update returns either the old or the new
snapshot, never a mix, because the ring side takes a snapshot in one edge and
the core changes it only once the ring side has acknowledged the last one.

While the core is in reset, or a clock is stopped, no snapshot is taken: a
read returns the last snapshot before it or the cleared values, and the bound
holds again 32 ``ring_clk`` cycles after the release or the restart. A core
reset lets a snapshot in flight land whole first, and the cleared values then
arrive at once or with the first snapshot after the release. During a ring
reset the core sends nothing, and reads return the cleared values from the
ring reset until the first snapshot after it.

============================================ =================================================
case                                         outcome
============================================ =================================================
ring write while a transfer is in flight     the transfer completes with the older values; one
                                             more transfer follows with the newest
two writes before a block start              the block uses the values of the last completed
                                             transfer
block start while a transfer lands           the transfer counts if it completed before the
                                             edge that accepts the block start
status read during an update                 old or new snapshot, whole
core reset during a status transfer          the snapshot in flight lands whole, then the
                                             cleared values, at once or after the release
core reset during a configuration transfer   the request is acknowledged without being taken;
                                             the core asks for a copy afterwards
ring reset during a configuration transfer   the core takes the transfer only if it lands
                                             before the ring reset reaches the core, and
                                             nothing more until the reset ends; a transfer
                                             of the reset values always follows
============================================ =================================================

Block-start alignment (top)
---------------------------

Each group's input passes an input register and then a delay line of 0 to 7
cycles. The aligner watches the block starts (with valid) at the input
registers.

1. A lock attempt opens at the first block start seen while unlocked. Its
   window is that cycle and the 7 after it.
2. The aligner locks in the cycle in which the last of the eight groups
   shows its block start inside the window. The skew of group p is the
   offset of its first start in the window, and its delay is the largest skew minus its
   own, so all groups leave the delay lines together. The locking block
   itself is not forwarded.
3. If not, the attempt fails. The aligner watches 8 more cycles: if every
   missing group's start arrives in them, it sets skew_over, otherwise
   missing, decided at the end of those cycles. Block starts during them open
   no attempt. The next attempt opens at the next block start after them.
4. The first attempt after a reset or after a mismatch sets no error bit,
   because it can begin inside one block's skew window. Its 8 watch cycles
   still run.
5. While locked, an aligned cycle in which some groups but not all show a
   block start sets mismatch and unlocks. That cycle is not forwarded,
   forwarding stops at once, and the next attempt opens at the first block
   start that the input registers show in that cycle or later.
6. Forwarding begins at the first aligned cycle in which all eight groups show
   a block start while locked and every partition's ``cfg_ready`` is high.
   Each ``cfg_ready`` is registered in the spine, so the aligner sees it one
   cycle after the partition raises it.
   From then on each group's valid, block start and data pass to its
   partition. aligned_blocks counts the aligned block starts forwarded, including those of
   blocks that the partitions later abandon.

While not forwarding, every partition sees ``cr_valid`` low.
