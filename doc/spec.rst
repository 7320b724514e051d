Pingyao-DMP specification
=========================

Pingyao-DMP turns 16-QAM symbols from carrier recovery into GF(256) candidate
lists for the nonbinary LDPC decoder of a 400G coherent DSP. One block takes
32 symbols per cycle at 1.03125 GHz (period 969.697 ps), a quarter of the
66 GBd dual-polarization stream, and the chip carries four blocks. Each GF(256)
code symbol spans two 16-QAM symbols that the channel interleaver has
separated. The block combines the two, and for every code symbol delivers the K
most likely field elements with their metrics, in metric order.

The block is built as eight identical hardened partitions (``dmp_part``), one
per lane group of four symbol lanes, under a top level (``dmp_top``) that holds
the edge retiming, block-start alignment and the register ring. All that is
visible at the ports and ring registers is defined in the interface
specification. This document defines the function, the pipeline, the
memories, the clocks and resets, the floorplan and the budgets.

Parameters and sizes
--------------------

=========================== =============== ==================================
item                        value           note
=========================== =============== ==================================
K (``dmp_part`` parameter)  8               candidates per field element
merge engines per partition 2K = 16
output bits per partition   28K = 224       two elements of K 14-bit candidates
output bits per block       224K = 1,792
south data pins             2,336           292 per lane group
SRAM macros                 8 per partition ``fakeregfile_64x64``, 64 in all
cells, partition            26,000 planned  about 28,000 counted from the plan
cells, top (own)            13,000 planned
cells, block                221,000 planned
=========================== =============== ==================================

K may lie from 6 to 10. The value 8 was kept after the first synthesis
(see the run records). Any other K changes the width of ``dec_data``, the
pin count and the outline, and this document must then be changed first.

Function
--------

Symbol front end
~~~~~~~~~~~~~~~~

Each of the four lanes of a partition receives one symbol per cycle, a signed
8-bit I and Q in two's complement. The 16 constellation points lie on the
levels -96, -32, +32 and +96 on each axis, with level indices 0 to 3. The
level index is Gray coded (0 to 00, 1 to 01, 2 to 11, 3 to 10), and the 4-bit
label of a point is the Gray code of its I index in bits 3:2 and that of its Q
index in bits 1:0.

For each point the squared Euclidean distance
``d = (I - LI)^2 + (Q - LQ)^2`` is formed exactly (17 bits). The 16 points are
ordered by distance, and equal distances are ordered by the lower label. The
first four points of that order, p0 to p3, are kept. For k = 1 to 3 the
relative distance is ``r_k = d(p_k) - d(p0)``, and the metric is::

    m_k = min(31, (r_k * g) >> 12)

where g is the lane's 8-bit unsigned gain (the inverse noise estimate in
unsigned Q4.4, unity = 16, reset value 16). The gain changes the size of the
metrics only. The labels and their order depend on the received point alone,
so a noiseless symbol keeps its label at every gain.

The record is 32 bits:

======= ====================================
bits    content
======= ====================================
3:0     label of p0
7:4     label of p1
11:8    label of p2
15:12   label of p3
20:16   m1
25:21   m2
30:26   m3
31      zero
======= ====================================

The metric of p0 is zero by definition and is not stored. Because r_k rises
with k and the scaling is monotonic, m1 <= m2 <= m3, so every record is
sorted.

De-interleaving buffer
~~~~~~~~~~~~~~~~~~~~~~

A code block is 512 records, received in 128 valid cycles of four. Within a
block, slot t (0 to 511) is lane t mod 4 of valid cycle t div 4, and carries
half h = t div 256 of code symbol c = t mod 256. The first half of a code
symbol is its record A and the second half its record B.

The buffer has four banks. Code symbol c is stored in bank c mod 4, word
c div 4, with record A in bits 31:0 and record B in bits 63:32 (write mask).
Lane l therefore always writes bank l, and every cycle writes four different
banks. Each bank has two halves (address bit 6). One half fills while the
other drains.

* A valid cycle with ``cr_block_start`` set begins a block: its four records
  are slots 0 to 3.
* The fill half changes only when a block completes its 512 records.
* A block start that arrives before 512 records have been written abandons
  the partial block, which is never drained, and counts a short block. The new
  block refills the same half.
* Valid cycles after the 512th record and before the next block start, and
  valid cycles before the first block start after reset, are dropped and
  counted (four records each).
* Block starts and records are accepted only while the partition holds a
  configuration (``cfg_ready``, see Clocks and resets).

A block drains D = 2 cycles after its last record is written. In drain cycle
n (0 to 127) code symbols 2n and 2n+1 are read, from banks 2n mod 4 and
2n+1 mod 4, word n div 2. These always differ. A drain takes 128 cycles and
never pauses. There is no backpressure at either interface.

Merge engines
~~~~~~~~~~~~~

A pair is the two records of one code symbol. The n-th pair read since reset
goes to engine n mod 2K, counting across blocks. Pair 2m of drain cycle m
therefore goes to an even engine and pair 2m+1 to an odd one, and each engine
receives a pair every K cycles. Which engine serves a pair changes no output.

For a pair (A, B) with labels a_i and b_j and metrics mA_i and mB_j
(mA_0 = mB_0 = 0), the 16 joint candidates are element ``{a_i, b_j}``
(record A's label in bits 7:4) with metric ``mA_i + mB_j`` (0 to 62). The
engine emits the K smallest candidates in the total order (metric, 4i + j),
one per cycle. Since both records are sorted, the next candidate is always one
whose row and column predecessors have been emitted, so at most four compete
in any cycle. The select-and-advance step is one register stage.

Output stage
~~~~~~~~~~~~

Engines 2m mod 2K and 2m+1 mod 2K finish in the same cycle, so exactly two
lists complete every cycle, in code order. Each candidate metric is normalized
as ``min(63, (m * s) >> 3)`` with the partition's 4-bit scale s (reset value 8,
unity) and packed as ``{element[7:0], metric[5:0]}``. The scale of a block is
the one that the partition held when the block's start was accepted. It is
stored with the block's buffer half and travels with its first pair, so a new
scale takes effect at an output block boundary and a block never mixes
scales.

Element e of a cycle (0 for code symbol 2m, 1 for 2m+1) occupies
``dec_data[14K*e + 14K-1 : 14K*e]``, and its candidate k (0 = best) occupies
bits ``14K*e + 14k + 13`` to ``14K*e + 14k`` of ``dec_data``.

Configuration use
~~~~~~~~~~~~~~~~~

The gains and the scale that a block uses are those that the core held when
the block's start was accepted at the partition's ``cr_`` port. A
configuration that arrives in the core during a block is used from the next
block start on, however long the gap between the blocks.

Pipeline and latency
--------------------

Edges are counted at the partition. t0 is the edge at which the partition's
input register samples a valid input cycle.

============= ==========================================================
edge          event
============= ==========================================================
t0            input register (``cr_`` sampled)
t0 + 1 to 5   front end (5 register stages, record at t0 + 5)
t0 + 6        the four records are written into the banks
============= ==========================================================

For a block whose last input cycle is sampled at edge t_last, drain cycle n
issues its reads at edge ``R_n = t_last + 8 + n`` (the last write at
t_last + 6, plus D = 2). From each read issue:

============= ==========================================================
edge          event
============= ==========================================================
R_n           read issue (the banks sample the read addresses)
R_n + 1       bank data through the macro select into the pair registers
R_n + 2       fan-out copy registers, one per group of engines
R_n + 3       engine load with the 16 joint metrics
R_n + 4 ...   candidates 1 to K, one per edge, the K-th at R_n + K + 3
R_n + K + 4   the two lists selected and normalized
R_n + K + 5   output register: ``dec_data`` valid
============= ==========================================================

At the top, a block's first ``dec_valid`` appears at the pins at the edge
of the earliest group's block start plus the largest skew plus 127 + K + 16,
plus any input gap cycles within the block.

The read latency, from read issue to the K-th candidate at the partition's
output, is K + 5 cycles (13 at K = 8). The requirement is at most K + 6. The
partition testbench computes R_n from the ports as above and reports the
largest latency seen as ``FIGURE read_latency_cycles``.

At the top, each group's inputs pass the top input register and the aligner
(a delay of d_p cycles, 0 to 7, then the aligned register) before the
partition, and each output passes one top output register. A top-pin input
sampled at edge t reaches the partition's input register at edge
t + 2 + d_p, and a partition output register value at edge u is on the top's
pins after edge u + 1.

Memories
--------

``dmp_bank`` is the one SRAM wrapper: 128 words of 64 bits, one read and one
write port, one clock, one-cycle read, with the ports of the withdrawn
128x64 macro (``raddr[6:0]``, ``ren``, ``waddr[6:0]``, ``wen``,
``wmask[63:0]``, ``wdata[63:0]``, ``rdata[63:0]``, ``clk``). It holds two
``fakeregfile_64x64`` macros. Address bit 6 selects the macro for a write,
and for a read it is registered at read issue and drives the 2:1 select of
the read data. The select is quiet for a whole drain because a drain reads one
half. Each macro's read and write clocks are gated by its read and write
enables, so the wrapper also takes ``rst_n`` and ``scan_en`` for its clock
gates.

``rdata`` holds its value between reads. A read and a write of one word in
the same cycle return an unknown value. The drain schedule never does this.
The block writes words 0 to 63 of the fill half in slot order and reads words
0 to 63 of the drain half in order. The fill half and the drain half differ
except in the last D drain cycles of a block that completed 128 cycles after
the block before it, when the next-but-one block may start to fill the drain
half. Its first D valid cycles write words 0 to D - 1 while those reads are in
words 62 and 63.

The memory release in use withdraws ``fakeregfile_128x64``. The kit set-up
script removes its LEF, Liberty and Verilog from the installed platform and
changes nothing else, and the build fails if any netlist at any level
instantiates it. The kit's Verilog for ``fakeregfile_64x64`` has other ports
than its LEF, so the project has its own simulation model. Its Liberty is
typical only: sign-off derates it by 10%, and timing that rests on it is an
estimate.

Clocks and resets
-----------------

========== =========== ============================================
clock      period      use
========== =========== ============================================
clk        969.697 ps  core, in ``func``; 10 ns in ``shift``
ring_clk   10 ns       register ring, asynchronous to ``clk``
========== =========== ============================================

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low.
At the top they are asynchronous inputs. Each passes a reset synchronizer
(asynchronous assertion, release after two edges of its clock) and one spine
register before it reaches the partitions, where it is a synchronous input
and is registered once more. Flip-flops use synchronous reset or none,
because the kit's scan flip-flop has no asynchronous reset. Every clock gate's
enable includes its domain's reset, and valid and block-start flip-flops are
never gated, so a reset reaches every register that it clears.

Crossings
~~~~~~~~~

Configuration crosses from the ring domain to the core, and status from the
core to the ring domain. Each direction uses a toggle request, a two-flop
synchronizer and held data, acknowledged by a toggle back.

* The receiver's last-seen toggle is itself the acknowledge, and it is sent
  back through a two-flop synchronizer. The sender is idle when its request
  equals the synchronized acknowledge. It captures new held data and inverts
  its request only when idle, and holds the data until the acknowledge
  returns.
* The receiver takes the held data when its synchronized request differs from
  its last-seen toggle, and updates the last-seen toggle in the same cycle.
* While a receiver is in reset, its last-seen toggle follows its synchronized
  request, so a reset never creates an edge, and a request that arrives during
  the reset is acknowledged without being taken.
* A sender's request resets to zero, and its held data to the reset values
  of what it carries in the same edge (the reset gains and scale for
  configuration, zero counters for status). If the receiver's last-seen toggle
  was one, the receiver takes these held reset values once, which are the
  values that the sender's reset establishes anyway.

Configuration (partition): the ring side holds the gains and the scale. It
sends a transfer of all five values when a ring write to one of them is
served (whether or not the value changes),
after a ring reset (the reset values), and when the core asks for a copy. A
write that arrives while a transfer is in flight causes one more transfer
after the acknowledge, so the core always ends with the latest values. The
core keeps the last values received, and uses them at the next block start.

Status (both levels): whenever the sender is idle, the core takes a snapshot
of its counters and flags and sends it. The ring side keeps the last snapshot
received, and ring reads return it. Every status snapshot of a partition
carries the core's ``cfg_ready``. A snapshot with ``cfg_ready`` clear asks
the ring side to send the configuration. Snapshots taken before a copy lands
can cause one or two more identical transfers, which change nothing.

A block's scale travels with the block from its completion to the drain and
on to the output stage, and its gains are loaded into each lane's metric
stage with the block's first record. Records of a block abandoned within its
first four cycles can be scaled with the next block's gains, which shows at
no port because an abandoned block is never drained.

Reset behaviour
~~~~~~~~~~~~~~~

Core reset alone clears the front end, the buffer control, the engines, the
output stage, the counters, the aligner and the spine registers, and keeps
the ring registers. The core then holds no configuration: ``cfg_ready`` is
low, ``cr_`` input is ignored, and the first status snapshot asks for a copy.
When the copy arrives ``cfg_ready`` rises. At the top the aligner forwards
nothing until every partition's ``cfg_ready`` is high, and then begins at a
block start that arrives on all groups in the same aligned cycle, so every
partition starts on the same block.

Ring reset alone returns the ring registers of every node to their reset
values, loses the words in flight, clears the status copies on the ring side,
and sends one configuration transfer with the reset values. The core takes
these at its next block start. Core traffic is not interrupted.

First cycles after a reset. At a partition, the reset is registered once,
so the first ``cr_`` cycle or ring word that can be taken is the one sampled
at the second edge after the reset input rises. At the top, the reset
synchronizer and the spine register add three edges: the top input register
first samples ``cr_`` at the fourth ``clk`` edge after ``rst_n`` rises, and
``ring_in_*`` is first taken at the fourth ``ring_clk`` edge after
``ring_rst_n`` rises. After a core reset at the top, ``dec_valid`` is low
and ``dec_data`` zero from the second ``clk`` edge with ``rst_n`` low. After a
ring reset, the transfer of the reset values
completes within 14 ``ring_clk`` cycles of the reset's release, and after a
core reset the copy arrives within 24 ``ring_clk`` cycles.

Minimum lengths. A reset must be asserted for at least 4 rising edges of its
own clock at each level (``rst_n`` 4 ``clk`` cycles, ``ring_rst_n`` 4
``ring_clk`` cycles). At a partition the synchronous reset is registered once
(one edge), and the receiver of each crossing then needs three edges with the
reset asserted to flush its two synchronizer stages into its last-seen toggle.
Every other register is cleared by the first edge. At the top the reset
synchronizer asserts at once and releases two edges after the pin, so the
spine register and the partitions see the reset for at least 4 + 2 edges,
which covers their two register stages. Each reset must be applied at least
once after power-up, ``ring_rst_n`` no later than ``rst_n`` is released, since
until then the other domain's toggles are unknown.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` through the top's node, the
partitions 0 to 7 in order, and a return register at the top to
``ring_out_*``. Every node registers the word once, so a word takes 10
``ring_clk`` cycles through the block and 1 through a partition. The word
format, the node rules and the register map are in the interface
specification.

Test
----

Full scan. Each partition has 8 core chains and 1 ring chain (``scan_in[8:0]``,
``scan_out[8:0]``, index 8 for the ring chain). The top has the same for its
own flip-flops at indices 0 to 8 of ``scan_in[80:0]`` and ``scan_out[80:0]``,
and partition p's chains at indices 9 + 9p to 17 + 9p. Scan ports are declared
in the RTL with the outputs tied low, and are stitched by location in each
level's flow. Clock gates are kit ICG cells behind one wrapper
(``dmp_clock_gate``) whose test enable is ``scan_en``. The modes are
``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` =
1, ``scan_en`` = 1, both clocks at 10 ns). The reset synchronizers and the
crossing synchronizers' first stages end no chain.

Floorplan
---------

The block outline is a rectangle of about 3:1, fixed at RTL freeze from the
partitions' area at 54% utilization. The eight partitions stand in one row,
partition 0 at the west, each directly above its own lane group's pins, so no
partition's data crosses another's. A spine band about 25 um high along the
south edge holds the input registers, the aligner, the output registers and
the reset and valid pipes, each under its partition. Channels between
partitions are at most 12 um and carry the ring, scan and power.

The outlines fixed at RTL freeze follow from the synthesized partition at 54%:

============================ ===========================================
item                         size
============================ ===========================================
partition die                69.12 x 178.2 um (core 66.96 x 176.04 um)
partition pitch              75.744 um, partition 0 at x = 3.312 um
channels                     6.624 um
spine band                   25.92 um, on the row and track grids
block                        606 x 205 um (2.96:1)
============================ ===========================================

======== ===================================================================
edge     pins
======== ===================================================================
south    per lane group p, west to east: ``cr_data`` bits 64p to 64p+63,
         ``cr_valid[p]``, ``cr_block_start[p]``, the 224 ``dec_data`` bits of
         group p ascending, ``dec_valid[p]``, ``dec_block_start[p]``; on M5,
         M7 as overflow
west     ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``,
         ``scan_*``, ``test_mode``; on M4 and M6
======== ===================================================================

A partition's data pins are on its south edge in the same order as the
block's pins below it, its clock pin at the middle of that edge, ``ring_in_*``
and ``scan_in`` on its west edge and ``ring_out_*`` and ``scan_out`` on its
east edge. Each bank is its two macros stacked unrotated (8.36 x 56 um). Banks
0 and 2 face each other across a channel of about 15 um on one side of the
partition, and banks 1 and 3 on the other, since each read slot takes its
record from one of those pairs. The front end and output stage lie near the
south edge and the engines between them and the banks. Partitions route on M1
to M6 with supply pins on M6. The top routes signals on M1 to M7, and M8 and
M9 carry power only, joined to the partitions' M6 by M7. The clock enters at
the west edge and runs along the spine on a balanced trunk to each
partition's clock pin and, through a chain that stands for the partition's
own insertion delay, to the spine's registers. Below that chain each lane
group has one tree over its clock gates and ungated flip-flops, balanced
through the gates' own trees. The gates stand under the end of the chain.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows of the spine band. M7 straps (0.544 um wide)
cross the whole block and meet the partitions' M6 supply pins. Their pitch,
5.41 um, is a fourteenth of the partition pitch, so every partition has the
same straps above it, with a VSS and a VDD strap 0.4 um either side of its
middle. M8 (horizontal) and M9 (vertical) carry power only. Each is covered
by 2 um straps of the two nets in turn, 1 um apart, because the kit allows no
wider strap on these layers. Each net so has a strap every 6 um, and two
thirds of each layer is metal. The M9 straps are the block's supply pins.

The block is fed by flip-chip bumps on 16 um pads over its whole area. Bump
columns stand a quarter of the partition pitch apart (18.936 um, from x =
9.468 um) and rows 21 um apart (from y = 8 um), and every other site holds a
bump: VDD on even rows and odd columns, VSS on odd rows and even columns.
Each net so has an array of 37.872 by 42 um with 80 bumps, every partition
has a column of each net 9.468 um from its middle, and bumps of different
nets are at least 28.3 um apart. A pad joins every M9 strap of its net that
it covers. The sign-off drop analysis takes that contact as points on those
straps under the pad, one strap width apart (``signoff/dmp_top.bumps.toml``,
written by ``make top-bumps``).

The top's share of the drop is 11.9 mV (1.7% of 0.7 V). The block draws
250 mW (0.36 A), 28.8 mW (41 mA) of it in each partition. A net's straps on
M8 or M9 have 1.2 ohm a square (0.4 ohm a square over a third of the layer),
and each bump carries about 4.5 mA, so the spread from a pad to the points
between bumps costs about 1 mV. The analysis takes a partition's load at the
middle of each of its M6 pins, so that current also crosses up to 9.5 um
sideways in M8 and those pins, and then the M7 straps and vias at the
partition's middle. The bump columns and M7 straps repeat with the partition
pitch for that reason, so that every partition sees the same path. Sign-off
reads 0.48% on VDD and 0.47% on VSS, and 1.08% and 1.05% with each partition
taken at 64.9 mW, its power before the macros' clocks were gated.

Budgets
-------

============== =================================================================
item           figure
============== =================================================================
period         969.697 ps; setup uncertainty 30 ps, hold 8 ps, 5% OCV; setup at
               SS, hold at SS and FF
engine loop    at most a 4-way compare and pointer update, about 600 ps of logic
               at SS after scan and gating
read cycle     macro clock to data 218 ps typical, 240 ps derated, plus the 2:1
               select and at most 30 um of wire
inputs         390 ps outside leaves about 520 ps to the first register
outputs        485 ps outside leaves about 450 ps from the last register
ring ports     4.5 ns each way in a 10 ns period
IR drop        2.5% per rail: 0.8% in the partition (fed over its M6 pins) and
               1.7% at the top (M7 to M9 carry the whole block); 1.2 mW a macro
Vt             SLVT at most 28% of cells at each level, LVT elsewhere
============== =================================================================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides: the spine drives each input
from a register and samples each output into a register. The spine path
crosses the spine band and the partition's lower edge, at most about 60 um of
wire with one or two buffers. The partition's budgets leave half the period to
each side, less uncertainty:

========================== ============== ================================
port                       budget outside reason
========================== ============== ================================
``cr_*``, ``rst_n``        450 ps input   spine register, about 60 um
``dec_*``, ``cfg_ready``   450 ps output  spine register, about 60 um
``ring_*``, ``ring_rst_n`` 4.5 ns         ring register of the neighbour
``scan_*`` (shift)         5 ns           10 ns shift clock, registers
========================== ============== ================================
