Integration notes
=================

Pingyao-DMP is delivered as one routed block, ``dmp_top``, that the chip
instantiates four times along the DSP's datapath spine. Its function and
ports are defined in the specification and the interface specification.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and their views, and copies every
view that the chip receives into ``build/handoff/``. Nothing under
``build/`` is committed. ``MANIFEST.tsv`` lists each file with its level,
view, corner or mode (``-`` for none), size, SHA-256 and the commit of the
tree that wrote it, marked ``-dirty`` when that tree held uncommitted
changes. The files are:

================================== ======== =========== ============== ====================================
file                               level    view        corner or mode built as
================================== ======== =========== ============== ====================================
``dmp_top/dmp_top.gds``            dmp_top  layout      none           ``build/top/final/dmp_top.gds``
``dmp_top/dmp_top.lef``            dmp_top  abstract    none           ``build/top/views/dmp_top.lef``
``dmp_top/dmp_top.v``              dmp_top  netlist     none           ``build/top/final/dmp_top.v``
``dmp_top/dmp_top_nominal.spef``   dmp_top  parasitics  nominal        ``build/top/final/dmp_top.spef``
``dmp_top/dmp_top_SS.lib``         dmp_top  timing      SS             ``build/top/views/dmp_top_SS.lib``
``dmp_top/dmp_top_TT.lib``         dmp_top  timing      TT             ``build/top/views/dmp_top_TT.lib``
``dmp_top/dmp_top_FF.lib``         dmp_top  timing      FF             ``build/top/views/dmp_top_FF.lib``
``dmp_top/dmp_top_func.sdc``       dmp_top  constraints func           written by the timer
``dmp_top/dmp_top_shift.sdc``      dmp_top  constraints shift          written by the timer
``dmp_part/dmp_part.gds``          dmp_part layout      none           ``build/part/final/dmp_part.gds``
``dmp_part/dmp_part.lef``          dmp_part abstract    none           ``build/part/views/dmp_part.lef``
``dmp_part/dmp_part.v``            dmp_part netlist     none           ``build/part/final/dmp_part.v``
``dmp_part/dmp_part_nominal.spef`` dmp_part parasitics  nominal        ``build/part/final/dmp_part.spef``
``dmp_part/dmp_part_SS.lib``       dmp_part timing      SS             ``build/part/views/dmp_part_SS.lib``
``dmp_part/dmp_part_TT.lib``       dmp_part timing      TT             ``build/part/views/dmp_part_TT.lib``
``dmp_part/dmp_part_FF.lib``       dmp_part timing      FF             ``build/part/views/dmp_part_FF.lib``
``dmp_part/dmp_part_func.sdc``     dmp_part constraints func           written by the timer
``dmp_part/dmp_part_shift.sdc``    dmp_part constraints shift          written by the timer
``common/dmp_top.pins``            dmp_top  pins        none           ``views/dmp_top.pins``
``common/dmp_part.pins``           dmp_part pins        none           ``views/dmp_part.pins``
``common/kit_setup.sh``            common   setup       none           ``scripts/kit_setup.sh``
================================== ======== =========== ============== ====================================

The block's GDS holds the partitions' own drawings. Its netlist instantiates
the partition eight times (``u_part0`` to ``u_part7``), so a flat netlist
needs ``dmp_part.v`` beside it, and a flat extraction reads each copy of the
partition's SPEF under its instance path. Both levels are extracted with the
kit's one RC set and its via resistances, by the extractor and settings that
sign-off runs (the same SPEF net for net), and sign-off takes that set for
every corner, so one SPEF serves every corner. The pin files are committed and written by
``scripts/pin_order.py``.

Each timing model is written by a timer run of its own, with only its
corner's libraries loaded and from the constraints without
``set_driving_cell``, so the fast model carries fast clock-to-output delays
and no driver delay is counted into its arcs. The block's models read the
partitions through the partition's models of the same corner. The models are
written in functional mode only, and shift mode is timed from the netlists
with the shift constraints. The block's model also carries a clock to output
arc at ``scan_out``, which functional mode does not time and which can only
make the chip's timing tighter. Each model matches its level's own timing
within 2.0 ps at SS, TT and FF (0.6 ps the partition's, 2.0 ps the
block's), and the block's model carries no check at its reset pins (see
Port timing), by ``make model-check`` on the release 1.1 layouts.

The constraints are written by the timer from each level's final database
after the clock tree, in ps and fF. Each port delay is a number against the
register clock pin that the mean clock arrival picked over SS, TT and FF (see
Port timing). The partition's constraints keep the register files' 10%
derate. The files of both levels also carry the drivers and loads of the
sign-off configuration (``BUFx4_ASAP7_75t_L`` on every input, clocks
included, and 8 fF at the partition's outputs, 5 fF at the block's), which
the chip replaces by its own. Read back with the final netlists, they give
sign-off's worst setup and hold within 5 ps at SS and FF in both modes
(``make handoff-sdc-check``, run record of the hand-off constraints).

The register file has a typical-only Liberty view, and every figure that
rests on it is an estimate: the partition's timing to and from its register
files, the insertion delay to the register files' clock pins (and so the
latest clock insertion arc of the partition's models, which the block's
models read), the power and the drop. No check or clock-to-output arc of
either model passes through a register file, because every port of both
levels is registered.

Memory release
--------------

The block is built on the memory release that withdraws the 1R1W 128x64
register file. Run ``scripts/kit_setup.sh`` (``make kit``) once on the
installed ASAP7 platform before any build. It removes the withdrawn macro's
LEF, Liberty and Verilog, is safe to run twice, and changes nothing else.
``make check-withdrawn`` fails if any netlist of either level instantiates the
withdrawn macro.

Outline and pins
----------------

The block is 606 x 205 um, with its two wide interfaces on the south edge in
the neighbours' order: lane group 0 at the west end, and within each group
the 64 ``cr_data`` bits, ``cr_valid``, ``cr_block_start``, the 224
``dec_data`` bits, ``dec_valid`` and ``dec_block_start``, ascending eastward,
on M5. Clock, reset, ring and scan pins are on the west edge, on M4 and M6.
``views/dmp_top.pins`` gives every pin's edge, layer and offset. The block
routes signals on M2 to M7, and M8 and M9 carry power only.

Supply and drop
---------------

The block has one supply, VDD at 0.7 V (typical corner) and VSS. Its supply
pins are the M9 straps of the final layout of release 1.1
(``build/top/final/dmp_top.def``, ``make top-final``), which the block's
abstract carries as its VDD and VSS pins:

====== ======= ======= ======= ============== ===================
net    layer   straps  width   centres (x)    extent (y)
====== ======= ======= ======= ============== ===================
VSS    M9      100     2 um    6 um + 6 um k  1.071 to 203.859 um
VDD    M9      100     2 um    9 um + 6 um k  1.071 to 203.859 um
====== ======= ======= ======= ============== ===================

Here k runs from 0 to 99, so each net has a strap every 6 um and the two
nets alternate 1 um apart. M8 below carries straps of the same width and
pitch, and M7 joins them to the partitions' M6 supply pins.

The drop was signed off with flip-chip bumps on 16 um pads over the whole
block (specification, Power grid). The array is written by ``make
top-bumps`` into ``signoff/dmp_top.bumps.toml``, which the sign-off drop
analysis reads as its feed points:

====== ======= ============================= ==============================
net    bumps   bump centres (x)              bump centres (y)
====== ======= ============================= ==============================
VDD    80      28.404 um + 37.872 um i       8 um + 42 um j
VSS    80      9.468 um + 37.872 um i        29 um + 42 um j
====== ======= ============================= ==============================

Here i runs from 0 to 15 and j from 0 to 4. Every partition has a bump
column of each net 9.468 um from its middle, and bumps of different nets are
at least 28.3 um apart. A pad joins every M9 strap of its net that it covers,
and the analysis takes that contact as points on those straps, one strap
width apart (940 points a net). The package must give at least these bumps,
at these places, for the drop below to hold.

The drop limit of 2.5% a rail is shared out between the levels, and their
drops add. The static drop of the whole sign-off run of release 1.1 (ir
check of each level, on the workload power below) is an estimate, because
that power rests on the register file's typical-only view:

============ ======== ================= ================= ==================================
level        limit    VDD               VSS               worst place
============ ======== ================= ================= ==================================
``dmp_part`` 0.8%     0.19% (1.34 mV)   0.17% (1.22 mV)   a clock buffer
``dmp_top``  1.7%     0.49% (3.39 mV)   0.47% (3.30 mV)   middle of a partition's M6 pins
block        2.5%     0.68% (4.73 mV)   0.65% (4.52 mV)   sum of both levels
============ ======== ================= ================= ==================================

The partition is fed over its 33 M6 pin shapes a net, and the top takes each
partition's load at the middle of its M6 pins.

Power
-----

The power below is that of the whole sign-off run of release 1.1 (power
check of each level), on each level's workload test (``+test=workload``) in
functional mode at the typical corner, with ``clk`` at 0.97 ns and
``ring_clk`` at 10 ns. The activity comes from a simulation without cell
delays, so glitch power is left out. The power is an estimate, because the
register files have a typical-only Liberty view, and the sign-off
configuration adds 1.2 mW a macro (the specification's figure) to what that
view gives. The top counts
each partition with the power of the partition's own run. The figures are in
mW, summed from ``power/instances.tsv`` and given in ``report.json`` of each
run:

=========================== ======== ========= ======= ===== ======
part                        internal switching leakage added total
=========================== ======== ========= ======= ===== ======
partition, standard cells   6.54     3.48      0.05          10.07
partition, 8 register files 8.24     0.02      1.03    9.60  18.89
``dmp_part``                14.78    3.50      1.08    9.60  28.96
top, own standard cells     13.54    5.73      0.08          19.35
top, 8 partitions                                            231.66
``dmp_top``                                                  251.02
=========================== ======== ========= ======= ===== ======

The block has one rail pair, so VDD and VSS each carry the whole current:
359 mA for the block at 0.7 V (251.02 mW), of which 41.4 mA for each
partition (28.96 mW) and 27.6 mA for the top's own cells (19.35 mW).
Release 1.0 drew 357 mA (250.20 mW).

Clocks
------

``clk`` is 969.697 ps in functional mode and 10 ns in shift mode.
``ring_clk`` is 10 ns and asynchronous to ``clk``. Both enter at the west
edge and must run whenever a reset is asserted, because the registers take
their resets synchronously.

The insertion delay below runs from the block's clock pin to the clock pins
of its registers, on the rising edge, from an ideal edge at the pin and
without the 5% derate. It was read by ``make clock-insertion`` on the final
layouts of release 1.1, with every partition read through its own netlist
and parasitics. Functional and shift modes agree to 0.1 ps. The clock reads
about 15 to 30 ps later than release 1.0's figures at SS, because the
layout's parasitics now come from sign-off's extractor (release 1.0's read
the clock 16 ps early at SS). Each entry gives the mean and, in parentheses, the
least and the most, in ps:

============ ============================= ====================== ====================== ======================
clock        registers                     SS                     TT                     FF
============ ============================= ====================== ====================== ======================
``clk``      top, 6,733 flip-flops         548.0 (510.2 to 570.9) 425.6 (397.7 to 443.0) 356.2 (333.9 to 370.5)
``clk``      partitions, 54,504 flip-flops 500.2 (474.0 to 553.4) 393.9 (374.6 to 430.3) 333.2 (316.8 to 359.7)
``clk``      partitions, 64 register files 562.5 (534.8 to 568.3) 436.0 (414.4 to 441.1) 363.6 (346.0 to 368.6)
``ring_clk`` top, 125 flip-flops           360.5 (350.4 to 363.6) 274.6 (267.8 to 278.2) 224.4 (216.7 to 229.0)
``ring_clk`` partitions, 1,296 flip-flops  354.9 (342.2 to 359.4) 272.3 (261.7 to 277.8) 224.0 (212.7 to 230.5)
============ ============================= ====================== ====================== ======================

Every register of the block takes the ``clk`` edge between 474.0 and
570.9 ps after the pin at SS. The chip should balance against the mean of
the top's flip-flops, because the port budgets count from the mean arrival
at the top's own registers (see Port timing). The register files' figures
rest on their typical-only view and are estimates. The block's timing models
carry the tree as clock insertion arcs, which differ slightly because they
read the partitions through the partitions' own models.

Port timing
-----------

Every port budget counts from the mean clock arrival at the level's own
registers of the port's clock, not from the clock pin, and every port
register lies close to that mean. The whole sign-off run of release 1.1
(clocks check, with the driving cell of the constraints at the clock pin
and the derates taken midway between early and late) puts the reference at:

============ ======== ======== ======== ===============================
clock        SS       TT       FF       port registers, farthest off
============ ======== ======== ======== ===============================
``clk``      552.6 ps 428.5 ps 357.7 ps 22.3 ps (2,336 registers)
``ring_clk`` 380.1 ps 285.8 ps 231.0 ps 4.0 ps (66 registers)
============ ======== ======== ======== ===============================

The hand-off constraints name as reference the register whose arrival lies
nearest that mean over the three corners; read back, they give sign-off's
worst slack within 1.0 ps at SS, TT and FF. The chip's own budgets must
count from the same edge. The timing models need no such care, because their
check and output arcs count from the clock pin and carry the clock tree as
insertion arcs. The budgets and the minimum delays that the block assumes
at its pins (``constraints/dmp_top.sdc``) are:

================================================ ============ =========== ================ =================
ports                                            clock        modes       outside, at most outside, at least
================================================ ============ =========== ================ =================
``cr_data``, ``cr_valid``, ``cr_block_start``    ``clk``      func, shift 390 ps (input)   0 ps
``dec_data``, ``dec_valid``, ``dec_block_start`` ``clk``      func, shift 485 ps (output)  0 ps
``ring_in_*``                                    ``ring_clk`` func, shift 4.5 ns (input)   0 ps
``ring_out_*``                                   ``ring_clk`` func, shift 4.5 ns (output)  0 ps
``scan_in``, ``scan_out``                        by chain     shift       5 ns             0 ps
================================================ ============ =========== ================ =================

The scan ports are not timed in functional mode, and ``scan_en`` and
``test_mode`` are static in each mode. ``rst_n`` and ``ring_rst_n`` have no
hold check, since each synchronizer asserts at once. Their release must
reach the synchronizer within one period of its clock, counted without clock
latency (``set_max_delay -ignore_clock_latency``). A Liberty arc cannot hold
that bound, so the block's timing models carry no check at these two pins,
and the chip's constraints must apply the bound there (the hand-off
constraints hold it). A plain setup arc would have been 488 ps (``rst_n``)
and 340 ps (``ring_rst_n``) looser at SS than the bound (run record of the
timing-model check).

Because the minimum delay is 0 ps against the mean arrival, every port path
must itself cover the spread of the port registers around that mean, the 5%
derate on both clock paths, the 8 ps hold uncertainty and the hold time.
The top of release 1.1 has 1,732 hold cells (release 1.0: 5,780), 1,260 of
them on the ``cr_`` input paths and 37 on other port paths (``make
hold-cells-top``; the specification's Layout hold margins give the margins
that placed them). A larger minimum delay guaranteed by the chip would let a
rebuilt top leave out the port path cells that the following numbers count,
each end keeping its present slack at FF (``make hold-budget-top`` on the
release 1.1 sign-off run, an estimate taken from the repaired layout):

============ ======= ======== ==== ==== =====
chip minimum ``cr_`` ``dec_`` scan ring all
============ ======= ======== ==== ==== =====
20 ps        88      3        1    10   102
40 ps        573     3        5    22   603
60 ps        1,031   3        6    25   1,065
============ ======= ======== ==== ==== =====

The other 418 hold cells lie on the paths from the partitions' outputs to
the top's output registers and on a few other register paths, and no chip
minimum changes them. The delivered layout keeps all of its hold cells. The
minimum delays that the block assumes are unchanged from release 1.0.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low and asynchronous at the block's pins. Each passes a reset
synchronizer that asserts at once and releases two edges of its clock after
the pin rises. The minimum lengths, from the specification (Reset
behaviour), are:

============== ============ ============================== ==============================
reset          clock        minimum length at the pin      clears
============== ============ ============================== ==============================
``rst_n``      ``clk``      4 rising edges of ``clk``      core, aligner, spine registers
``ring_rst_n`` ``ring_clk`` 4 rising edges of ``ring_clk`` ring registers of every node
============== ============ ============================== ==============================

In functional mode 4 ``clk`` cycles are 3.88 ns, and 4 ``ring_clk`` cycles
are 40 ns.

At power-up each reset must be applied at least once, and ``ring_rst_n``
must be asserted no later than ``rst_n`` is released, since until then the
other domain's toggles are unknown. Asserting both together, with both
clocks running, meets this. Either reset may later be applied alone. A core
reset keeps the ring registers, and a ring reset does not interrupt core
traffic.

The top's input registers first sample ``cr_`` at the fourth ``clk`` edge
after ``rst_n`` rises, and ``ring_in_*`` is first taken at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises. A ring reset returns the gains
and scales of every partition to their reset values, which reach the cores
within 14 ``ring_clk`` cycles of its release, so the ring master must write
them again. After a core reset every partition asks the ring side for a copy
of its configuration, which arrives within 24 ``ring_clk`` cycles. The aligner
locks on the first block start seen on all lane groups within its window,
and does not deliver that block. Blocks are delivered from the next block
start on all groups at which every partition holds its configuration.

Register ring
-------------

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*``, both on
``ring_clk``, 10 cycles apart. The chip's ring master addresses the top's node
with hop 0 and partition p with hop 1 + p. Register maps are in the interface
specification.

Test
----

The block has 81 scan chains (``scan_in[80:0]``, ``scan_out[80:0]``). Shift
mode holds ``test_mode`` and ``scan_en`` high, with ``clk`` and ``ring_clk``
both at 10 ns and both resets released. Functional mode holds both low.
Chains 0 to 8 are the top's own, and partition p holds chains 9 + 9p to
17 + 9p. The ninth chain of each group of nine is on ``ring_clk`` and the
others are on ``clk``.

Every scan flip-flop drives the next one from its inverted output, so a chain
of odd length delivers its input inverted. The lengths are those of the chain
lists that the layout flow writes when it stitches the chains after global
placement (``build/top/2_place.chains``, ``build/part/2_place.chains``). The
scan shift check (``make scan-shift-part scan-shift-top`` on the layouts of
release 1.1) shifted a single one through every chain of the final netlists and saw it at ``scan_out`` after
exactly these numbers of shifts:

=========== ======= ================= ============ ====== ======== ==============================
level       chain   block index       clock        length output   flip-flops
=========== ======= ================= ============ ====== ======== ==============================
top         0, 1, 2 0, 1, 2           ``clk``      825    inverted spine of lane groups 0 to 2
top         3       3                 ``clk``      865    inverted spine of lane group 3, aligner
top         4       4                 ``clk``      919    inverted spine of lane group 4, aligner
top         5       5                 ``clk``      824    true     spine of lane group 5
top         6       6                 ``clk``      825    inverted spine of lane group 6
top         7       7                 ``clk``      823    inverted spine of lane group 7
top         8       8                 ``ring_clk`` 123    inverted ring node, return register
partition p 0 to 6  9 + 9p to 15 + 9p ``clk``      852    true     core
partition p 7       16 + 9p           ``clk``      849    inverted core
partition p 8       17 + 9p           ``ring_clk`` 162    true     ring node
=========== ======= ================= ============ ====== ======== ==============================

Chain g of the top (0 to 7) also holds a few of the aligner's flip-flops and
partition g's core reset register, and chain 8 the partitions' ring reset
registers. The top's chains hold 6,854 of its 6,858 flip-flops (sign-off
figure ``registers``). The other four are the stages of the two reset
synchronizers, which have an asynchronous reset and no scan input. A
partition's chains hold all of its 6,975 flip-flops. The longest chain has
919 flip-flops, so a full load takes 919 shifts (9.19 us at 10 ns).

Shift mode must be timed with clock-gate arcs that carry no condition. The
kit's sequential libraries make the gate's arc from clock to gated clock
depend on its test enable, so with ``scan_en`` high the timer disables it
and every gated register loses its clock. Sign-off times with copies of those
libraries without the condition. With the hand-off reference pin, the hold
of ``scan_in[2]`` at FF in shift mode reads -1.6 ps, where sign-off read
+2.1 ps against its own pin 3.9 ps later, so the chip's hold repair must
cover that input (``make handoff-sdc-check``, run record of the hand-off
constraints).
