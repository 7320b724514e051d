Integration notes
=================

Pingyao-DMP is delivered as one routed block, ``dmp_top``, that the chip
instantiates four times along the DSP's datapath spine. Its function and
ports are defined in the specification and the interface specification.

Hand-off views
--------------

The hand-off is release 2.4: revision 4 of the RTL (commit 22b0200) on one
layout of each level, built for the 1.2 GHz grade and signed off at both
grades, with SIGNOFF PASS for ``dmp_part`` and ``dmp_top`` at 1.03125 GHz
and for ``dmp_part_1200`` and ``dmp_top_1200`` at 1.2 GHz (run record
release_10). Revision 4 makes the status senders' reset wait for the
request in flight (specification, Revision 4). It keeps release 2.3's
ports, pins, outlines and register files and draws 1.1% more power. Its
clock trees are balanced after the sizing that saves their power and
trimmed on the routed wires at the start of each level's ECO stage (run
record clock_trim_1), its scan chains follow the trees, and the partition's
register files take the clock a buffer before its flip-flops
(specification, Clock trees). The flip-flop skew at SS is 22.3 ps in the
partition and 28.7 ps at the top, and the block has 10,947 hold cells
(release 2.3: 8,990). The figures in these notes are release 2.4's, built
from its commit 9a36579, on which ``make handoff`` wrote the 33 files below
with that commit in its manifest.
``make handoff`` builds both levels to GDS, builds
the views and the hand-off constraints of each mode and grade, and copies
every view that the chip receives into ``build/handoff/``. Nothing under
``build/`` is committed. ``MANIFEST.tsv`` lists each file with its level,
view, corner or mode (``-`` for none), size, SHA-256 and the commit of the
tree that wrote it, marked ``-dirty`` when that tree held uncommitted
changes. The files are:

==================================== ======== =========== ============== ==========================================
file                                 level    view        corner or mode built as
==================================== ======== =========== ============== ==========================================
``dmp_top/dmp_top.gds``              dmp_top  layout      none           ``build/top/final/dmp_top.gds``
``dmp_top/dmp_top.lef``              dmp_top  abstract    none           ``build/top/views/dmp_top.lef``
``dmp_top/dmp_top.v``                dmp_top  netlist     none           ``build/top/final/dmp_top.v``
``dmp_top/dmp_top_nominal.spef``     dmp_top  parasitics  nominal        ``build/top/final/dmp_top.spef``
``dmp_top/dmp_top_SS.lib``           dmp_top  timing      SS             ``build/top/views/dmp_top_SS.lib``
``dmp_top/dmp_top_TT.lib``           dmp_top  timing      TT             ``build/top/views/dmp_top_TT.lib``
``dmp_top/dmp_top_FF.lib``           dmp_top  timing      FF             ``build/top/views/dmp_top_FF.lib``
``dmp_top/dmp_top_shift_SS.lib``     dmp_top  timing      shift_SS       ``build/top/views/dmp_top_shift_SS.lib``
``dmp_top/dmp_top_shift_TT.lib``     dmp_top  timing      shift_TT       ``build/top/views/dmp_top_shift_TT.lib``
``dmp_top/dmp_top_shift_FF.lib``     dmp_top  timing      shift_FF       ``build/top/views/dmp_top_shift_FF.lib``
``dmp_top/dmp_top_func.sdc``         dmp_top  constraints func           written by the timer
``dmp_top/dmp_top_func_1200.sdc``    dmp_top  constraints func_1200      written by the timer
``dmp_top/dmp_top_shift.sdc``        dmp_top  constraints shift          written by the timer
``dmp_top/dmp_top_shift_1200.sdc``   dmp_top  constraints shift_1200     written by the timer
``dmp_top/dmp_top_spares.tsv``       dmp_top  spares      none           written by ``make spare-list-top``
``dmp_part/dmp_part.gds``            dmp_part layout      none           ``build/part/final/dmp_part.gds``
``dmp_part/dmp_part.lef``            dmp_part abstract    none           ``build/part/views/dmp_part.lef``
``dmp_part/dmp_part.v``              dmp_part netlist     none           ``build/part/final/dmp_part.v``
``dmp_part/dmp_part_nominal.spef``   dmp_part parasitics  nominal        ``build/part/final/dmp_part.spef``
``dmp_part/dmp_part_SS.lib``         dmp_part timing      SS             ``build/part/views/dmp_part_SS.lib``
``dmp_part/dmp_part_TT.lib``         dmp_part timing      TT             ``build/part/views/dmp_part_TT.lib``
``dmp_part/dmp_part_FF.lib``         dmp_part timing      FF             ``build/part/views/dmp_part_FF.lib``
``dmp_part/dmp_part_shift_SS.lib``   dmp_part timing      shift_SS       ``build/part/views/dmp_part_shift_SS.lib``
``dmp_part/dmp_part_shift_TT.lib``   dmp_part timing      shift_TT       ``build/part/views/dmp_part_shift_TT.lib``
``dmp_part/dmp_part_shift_FF.lib``   dmp_part timing      shift_FF       ``build/part/views/dmp_part_shift_FF.lib``
``dmp_part/dmp_part_func.sdc``       dmp_part constraints func           written by the timer
``dmp_part/dmp_part_func_1200.sdc``  dmp_part constraints func_1200      written by the timer
``dmp_part/dmp_part_shift.sdc``      dmp_part constraints shift          written by the timer
``dmp_part/dmp_part_shift_1200.sdc`` dmp_part constraints shift_1200     written by the timer
``dmp_part/dmp_part_spares.tsv``     dmp_part spares      none           written by ``make spare-list-part``
``common/dmp_top.pins``              dmp_top  pins        none           ``views/dmp_top.pins``
``common/dmp_part.pins``             dmp_part pins        none           ``views/dmp_part.pins``
``common/kit_setup.sh``              common   setup       none           ``scripts/kit_setup.sh``
==================================== ======== =========== ============== ==========================================

The block's GDS holds the partitions' own drawings. Its netlist instantiates
the partition eight times (``u_part0`` to ``u_part7``), so a flat netlist
needs ``dmp_part.v`` beside it, and a flat extraction reads each copy of the
partition's SPEF under its instance path. Both levels are extracted with the
kit's one RC set and its via resistances, by the extractor and settings that
sign-off runs (the same SPEF net for net), and sign-off takes that set for
every corner, so one SPEF serves every corner. The pin files are committed
and written by ``scripts/pin_order.py``.

Each timing model is written by a timer run of its own, with only its
corner's libraries loaded and from the constraints without
``set_driving_cell``, so the fast model carries fast clock-to-output delays
and no driver delay is counted into its arcs. Each level has two sets, one
for each chip mode, and each set has a model for SS (setup), TT and FF
(hold). One set of models serves both grades, because models written at
either core period differ only in the minimum period of ``clk``. The
functional models (``dmp_top_SS.lib`` and the rest) serve functional timing
on ``clk`` at 969.697 or 833.333 ps, with ``scan_en`` and ``test_mode`` held
low. The shift-mode models (``dmp_top_shift_SS.lib`` and the rest) serve
scan shift on the 10 ns ``clk`` and ``ring_clk``, with both pins held high.
They are written with the copies of the sequential libraries whose
clock-gate arcs carry no condition (see Test), so the clock reaches every
gated register, and carry the scan inputs' setup and hold and the scan
outputs' clock to output, on ``clk`` for the core chains and on
``ring_clk`` for the ring chains. Neither set has arcs at ``scan_en`` or
``test_mode``, which the chip must hold at the level of the mode that it
times, as the hand-off constraints of that mode do. The block's models read
the partitions through the partition's models of the same mode and corner.
The functional block model has no arcs at ``scan_in``, which functional
mode does not time, and carries a clock to output arc at ``scan_out``, which
can only make the chip's timing tighter.

``make model-check`` compares each model with its level's own timing in its
mode, at each grade's core period, on the layouts of release 2.4. At both
grades every arc matches within 2.83 ps at SS, TT and FF (0.89 ps the
partition's, 2.83 ps the block's, both in shift mode), but one. The
partition's functional model reads the setup of ``ring_rst_n`` 217.0 ps
earlier than the level at SS (129.3 ps at FF), within the check's bound of
5%, because that pin now reaches a ``clk`` synchronizer under a bound of
its own as well as the ring registers. The block's models carry no check at
its reset pins (see Port timing).

The constraints are written by the timer from each level's final database
after the clock tree, in ps and fF, one file for each level, mode and grade.
A chip that runs the block at 1.03125 GHz reads ``dmp_top_func.sdc`` and
``dmp_top_shift.sdc``, with ``clk`` at 969.697 ps in functional mode. At
1.2 GHz it reads ``dmp_top_func_1200.sdc`` and ``dmp_top_shift_1200.sdc``,
with ``clk`` at 833.333 ps. The shift files of both grades clock ``clk`` and
``ring_clk`` at 10 ns, but every bound that follows the core period
(specification, Clocks and resets) takes the grade's period, so a chip uses
the files of its own grade in both modes. The partition's files follow the
same names. Each port delay is a number against the register clock pin that
the mean clock arrival picked over SS, TT and FF (see Port timing). The
partition's constraints keep the register files' 10% derate. The files of
both levels also carry the drivers and loads of the sign-off configuration
(``BUFx4_ASAP7_75t_L`` on every input, clocks included, and 8 fF at the
partition's outputs, 5 fF at the block's), which the chip replaces by its
own. ``make handoff-sdc-check`` reads each file back with the final netlist
and compares it with sign-off's worst setup and hold of the same grade, mode
and corner, with a tolerance of 5 ps. On release 2.4 all 48 read-backs
agree, the largest difference 2.4 ps (the partition's functional setup at
SS at 1.03125 GHz).

The register file has a typical-only Liberty view, and every figure that
rests on it is an estimate: the partition's timing to and from its register
files, the insertion delay to the register files' clock pins (and so the
latest clock insertion arc of the partition's models, which the block's
models read), the power and the drop. No check or clock-to-output arc of
either model passes through a register file, because every port of both
levels is registered.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes
(specification, Spare cells). A group holds one each of ``SDFHx1``,
``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and ``XOR2x2``,
all LVT, with a ``TIELOx1`` and a ``TIEHIx1`` of its own. Every standard
cell of either level lies within 20 um (along x plus y, between centres) of
a spare of each of the seven kinds. On the layouts of release 2.4 (``make
spares-part spares-top``):

======== ====== ===== ======== ======== =============================================
level    groups cells area     farthest groups by region
======== ====== ===== ======== ======== =============================================
dmp_part 38     342   39.9 um2 18.06 um front 9, buffer 1, merge 23, output 4, ring 1
dmp_top  73     657   76.6 um2 18.68 um spine0 to spine7 71, aligner 1, ring 1
======== ====== ===== ======== ======== =============================================

The area is 0.86% (partition) and 1.79% (top) of each level's other
standard cells. The block so has 8 x 38 + 73 = 377 groups.

A spare is named ``spare_<region>_<n>_<kind>`` (kinds ``flop``, ``inv``,
``buf``, ``nand2``, ``nor2``, ``aoi``, ``xor``, ``tielo``, ``tiehi``), and
``dmp_part_spares.tsv`` and ``dmp_top_spares.tsv`` of the hand-off list each
one with its cell, place (lower left corner, um), region, group and kind,
and the net that it drives once taken (``-`` while it is free). Every input
of a combinational spare and the flip-flop's D pin are on the group's
tie-low net ``spare_<region>_<n>_low``, and every output is open, the
tie-high's too. The flip-flop's clock pin is on the ungated ``clk`` tree, or
on ``ring_clk`` in the group beside a ring node (region ``ring``), and its
scan enable on the level's scan enable. Each flip-flop is in a scan chain,
so the chain lengths of the Test section count them.

A change takes a spare as follows. A gate's input pins move from the
tie-low net to the new signals, and those it does not need stay there, or
go to the group's tie-high output where a 1 is needed. Its output is wired
to the new loads. A flip-flop's D pin moves from the tie-low net to the new
data. Its clock, scan enable, scan input and ``QN`` output stay as they are,
because ``QN`` also drives the next flip-flop of its chain, and the new
logic adds its loads to that net. ``SDFHx1`` has only an inverted output.
The change must leave every cell, fill and tap where it is and of the same
size (the sign-off frozen check, with ``keep = ["base_layers", ...]`` and
no entry for the spares, which keep their places), route only on the signal
layers, and leave the clock tree, the power grid and the chains' order
alone, so that the chain lists stay true. Spares that no change takes stay
tied.

Release 1.3's metal-only change and the spares that it took are described
in that release's integration notes at commit 5bf1d21. Each later layout
placed its spares afresh, so in release 2.4 all of them
are free and tied.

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
pins are the M9 straps of the final layout of release 2.4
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
drops add. The static drop of the whole sign-off runs of release 2.4 (ir
check of each level and grade, on the workload power of that grade below)
is an estimate, because that power rests on the register file's
typical-only view:

============ =========== ===== =============== =============== =================================
level        grade       limit VDD             VSS             worst place
============ =========== ===== =============== =============== =================================
``dmp_part`` 1.03125 GHz 0.8%  0.26% (1.82 mV) 0.36% (2.50 mV) clock buffers beside the register files
``dmp_part`` 1.2 GHz     0.8%  0.30% (2.08 mV) 0.41% (2.88 mV) the same buffers
``dmp_top``  1.03125 GHz 1.7%  0.46% (3.23 mV) 0.45% (3.13 mV) middle of a partition's M6 pins
``dmp_top``  1.2 GHz     1.7%  0.52% (3.61 mV) 0.50% (3.50 mV) the same place
block        1.03125 GHz 2.5%  0.72% (5.05 mV) 0.80% (5.63 mV) sum of both levels
block        1.2 GHz     2.5%  0.81% (5.69 mV) 0.91% (6.38 mV) sum of both levels
============ =========== ===== =============== =============== =================================

The partition is fed over its 33 M6 pin shapes a net, and the top takes each
partition's load at the middle of its M6 pins.

Power
-----

The power below is that of the whole sign-off runs of release 2.4 (power
check of each level and grade), on each level's workload test
(``+test=workload``) in functional mode at the typical corner, with ``clk``
at 969.697 ps (``dmp_part``, ``dmp_top``) or 833.333 ps (``dmp_part_1200``,
``dmp_top_1200``) and ``ring_clk`` at 10 ns. The activity comes from a
simulation without cell delays, so glitch power is left out. The power is
an estimate, because the register files have a typical-only Liberty view,
and the sign-off configuration adds to what that view gives 1.2 mW a macro
at 1.03125 GHz and 1.4 mW at 1.2 GHz, the figures of the limits. The top
counts each partition with the power of the partition's own run of
the same grade. The figures are in mW, summed from ``power/instances.tsv``
and given in ``report.json`` of each run:

=========== =========================== ======== ========= ======= ===== ======
grade       part                        internal switching leakage added total
=========== =========================== ======== ========= ======= ===== ======
1.03125 GHz partition, standard cells   5.30     3.34      0.07          8.72
1.03125 GHz partition, 8 register files 8.24     0.02      1.03    9.60  18.89
1.03125 GHz ``dmp_part``                13.54    3.36      1.10    9.60  27.60
1.03125 GHz top, own standard cells     7.98     3.78      0.11          11.87
1.03125 GHz top, 8 partitions                                            220.83
1.03125 GHz ``dmp_top``                                                  232.70
1.2 GHz     partition, standard cells   5.76     3.63      0.07          9.46
1.2 GHz     partition, 8 register files 9.18     0.02      1.03    11.20 21.42
1.2 GHz     ``dmp_part``                14.93    3.65      1.10    11.20 30.88
1.2 GHz     top, own standard cells     8.94     4.23      0.11          13.28
1.2 GHz     top, 8 partitions                                            247.07
1.2 GHz     ``dmp_top``                                                  260.35
=========== =========================== ======== ========= ======= ===== ======

The block has one rail pair, so VDD and VSS each carry the whole current,
at 0.7 V:

=============== ================== ==================
current         1.03125 GHz        1.2 GHz
=============== ================== ==================
block           332 mA (232.70 mW) 372 mA (260.35 mW)
each partition  39.4 mA (27.60 mW) 44.1 mA (30.88 mW)
top's own cells 17.0 mA (11.87 mW) 19.0 mA (13.28 mW)
=============== ================== ==================

Release 2.3 drew 230.14 mW at 1.03125 GHz and 257.52 mW at 1.2 GHz, so
release 2.4 draws 2.56 and 2.83 mW more (1.1% at each grade). Each
partition draws 0.29 and 0.32 mW more, its clock network 0.31 mW more at
1.03125 GHz (2.88 against 2.57 mW), and the top's own cells 0.20 and
0.24 mW more, its hold cells 0.14 mW more at 1.03125 GHz (0.43 against
0.29 mW).

Clocks
------

``clk`` is 969.697 ps (1.03125 GHz) or 833.333 ps (1.2 GHz) in functional
mode and 10 ns in shift mode. ``ring_clk`` is 10 ns and asynchronous to
``clk``. Both enter at the west edge and must run whenever a reset is
asserted, because the registers take their resets synchronously. Either
clock may stop while no reset is asserted; transfers wait until it runs
again.

The insertion delay below runs from the block's clock pin to the clock pins
of its registers, on the rising edge, from an ideal edge at the pin and
without the 5% derate. It was read by ``make clock-insertion`` on the final
layouts of release 2.4, with every partition read through its own netlist
and parasitics. It does not depend on the grade, and functional and shift
modes agree to 0.1 ps. Each entry gives the mean and, in parentheses, the
least and the most, in ps:

============ ============================= ====================== ====================== ======================
clock        registers                     SS                     TT                     FF
============ ============================= ====================== ====================== ======================
``clk``      top, 6,807 flip-flops         545.0 (501.0 to 553.5) 419.3 (386.1 to 429.7) 348.0 (320.4 to 360.8)
``clk``      partitions, 54,816 flip-flops 528.9 (478.2 to 546.7) 412.4 (373.7 to 429.0) 345.9 (312.4 to 362.2)
``clk``      partitions, 64 register files 489.2 (452.9 to 505.1) 389.0 (358.2 to 403.6) 331.7 (304.6 to 345.5)
``ring_clk`` top, 126 flip-flops           417.6 (404.8 to 426.4) 315.0 (304.5 to 323.1) 255.3 (246.3 to 263.1)
``ring_clk`` partitions, 1,304 flip-flops  417.5 (384.2 to 428.9) 313.5 (286.2 to 324.1) 253.9 (230.5 to 263.0)
============ ============================= ====================== ====================== ======================

At SS the partitions' flip-flops take the ``clk`` edge 20 ps later than
in release 2.3 (528.9 against 509.0 ps), and the register files about 40 ps
before them (489.2 against 528.9 ps; 11 ps before them in release 2.3).
The spine's clock chain is balanced against the partitions' insertion (run
record top_hold_cells_2), with the same number of stages in every column,
so the top's own flip-flops follow 24 ps later than in release 2.3 (545.0
against 520.8 ps) and take the edge about 16 ps after the partitions'
flip-flops. ``ring_clk`` budgets count from the mean arrival (see Port
timing), 4.5 ns each way in a 10 ns period.
Every register of the block takes the ``clk`` edge between 452.9 and
553.5 ps after the pin at SS. The chip should balance against the mean of
the top's flip-flops, because the port budgets count from the mean arrival
at the top's own registers (see Port timing). The register files' figures
rest on their typical-only view and are estimates. The block's timing models
carry the tree as clock insertion arcs, which differ slightly because they
read the partitions through the partitions' own models.

Port timing
-----------

Every port budget counts from the mean clock arrival at the level's own
registers of the port's clock, not from the clock pin, and every port
register lies close to that mean. The whole sign-off runs of release 2.4
(clocks check, with the driving cell of the constraints at the clock pin
and the derates taken midway between early and late) put the reference at
the same place at both grades:

============ ======== ======== ======== ============================
clock        SS       TT       FF       port registers, farthest off
============ ======== ======== ======== ============================
``clk``      545.6 ps 420.0 ps 348.2 ps 15.0 ps (2,336 registers)
``ring_clk`` 441.0 ps 328.5 ps 263.3 ps 8.5 ps (66 registers)
============ ======== ======== ======== ============================

The hand-off constraints name as reference the register whose arrival lies
nearest that mean over the three corners. The chip's own budgets must count
from the same edge. The timing models need no such care, because their
check and output arcs count from the clock pin and carry the clock tree as
insertion arcs. The budgets and the minimum delays that the block assumes
at its pins (``constraints/dmp_top.sdc``) are the same at both grades:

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
reach the synchronizer within one functional period of its clock, counted
without clock latency (``set_max_delay -ignore_clock_latency``), in both
modes: 969.697 or 833.333 ps by grade for ``rst_n``, and 10 ns for
``ring_rst_n``. A Liberty arc cannot hold that bound, so
the block's timing models carry no check at these two pins, and the chip's
constraints must apply the bound there (the hand-off constraints hold it).

Because the minimum delay is 0 ps against the mean arrival, every port path
must itself cover the spread of the port registers around that mean, the 5%
derate on both clock paths, the 8 ps hold uncertainty and the hold time.
The top of release 2.4 has 1,715 hold cells (release 2.3: 1,430), 1,329 of
them on the ``cr_`` input paths and 383 on the other port and scan paths
(349 ``dec_``, 17 scan, 17 ring; ``make hold-cells-top``; the
specification's Layout hold margins give the margins that placed them). A
larger minimum delay guaranteed by the chip would let a rebuilt top leave
out part of the port path cells, which ``make hold-budget-top`` counts on a
sign-off run. None lies on a path from a partition's output into a spine
register, as in release 2.3, and 3 on other register paths (release 2.3: 7).
Each partition has 1,154 hold cells (release 2.3: 945), 152 on the ``cr_``
input paths, 137 on scan paths, four on ring paths, 58 at the register
files' pins, two behind ``rst_n`` and 801 on other register paths (``make
hold-cells-part``), so the block has 10,947 (release 2.3: 8,990).
The delivered layout keeps all of its hold cells.
The minimum delays that the block assumes are unchanged from release 1.0.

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

In functional mode 4 ``clk`` cycles are 3.88 ns at 1.03125 GHz and 3.33 ns
at 1.2 GHz, and 4 ``ring_clk`` cycles are 40 ns.

At power-up each reset must be applied at least once with both clocks
running, and ``rst_n`` must be released no earlier than the third rising
edge of ``ring_clk`` after ``ring_rst_n`` is asserted at the block's pins.
The ring reset then reaches every partition's configuration receiver before
the core reset ends, so a core never takes a configuration from ring-side
registers that are not reset yet (specification, Reset behaviour). The rule
holds at both grades, and for any core period up to 5.5 ns. The block's
four-state testbench applies the rule as follows: every register starts
unknown, ``clk`` runs from the start, both resets fall together at 3.1 ns,
``ring_clk``'s first rising edge follows, ``rst_n`` rises 0.05 ns or 9.95 ns
after the third rising ``ring_clk`` edge after that fall (just after the
earliest allowed edge, or just before the next), and ``ring_rst_n`` rises
3 ns after the fourth. Its nine runs place the first ``ring_clk`` edge at
7.70, 7.95, 8.20 and 8.45 ns against ``clk``'s 0.97 ns period and hold
the ``cr_`` inputs idle or active (every lane valid, a block start in every
cycle). Every run passes with no control output unknown, on RTL and on the
final netlists of release 2.4 (``make reset-x reset-x-netlist``); a
partition synthesized without the configuration receiver's hold fails
when ``rst_n`` rises after the second ``ring_clk`` edge (``make
reset-x-hold-selftest``). Either reset may
later be applied alone. A core reset keeps the ring registers, and a ring
reset does not interrupt core traffic.

The top's input registers first sample ``cr_`` at the fourth ``clk`` edge
after ``rst_n`` rises, and ``ring_in_*`` is first taken at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises. A ring reset returns the gains
and scales of every partition to their reset values, which reach the cores
within the bound of the specification (Reset behaviour), so the ring master
must write them again. After a core reset every partition asks the ring side
for a copy of its configuration, which arrives within the bounds given
there. The aligner locks on the first block start seen on
all lane groups within its window, and does not deliver that block. Blocks
are delivered from the next block start on all groups at which every
partition holds its configuration.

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
lists that the layout flow writes when it orders the chains along the clock
tree (``build/top/3_cts.chains``, ``build/part/3_cts.chains``), and count
the spare flip-flops. The scan shift check (``make scan-shift-part
scan-shift-top`` on the layouts of release 2.4) shifted a single one through
every chain of the final netlists and saw it at ``scan_out`` after exactly
these numbers of shifts:

=========== ====== ================= ============ ====== ======== ==============================
level       chain  block index       clock        length output   flip-flops
=========== ====== ================= ============ ====== ======== ==============================
top         0      0                 ``clk``      836    true     spine of lane group 0
top         1      1                 ``clk``      834    true     spine of lane group 1
top         2      2                 ``clk``      833    inverted spine of lane group 2
top         3      3                 ``clk``      874    true     spine of lane group 3, aligner
top         4      4                 ``clk``      931    inverted spine of lane group 4, aligner
top         5      5                 ``clk``      833    inverted spine of lane group 5
top         6      6                 ``clk``      834    true     spine of lane group 6
top         7      7                 ``clk``      830    true     spine of lane group 7
top         8      8                 ``ring_clk`` 124    true     ring node, return register
partition p 0 to 6 9 + 9p to 15 + 9p ``clk``      857    inverted core
partition p 7      16 + 9p           ``clk``      853    inverted core
partition p 8      17 + 9p           ``ring_clk`` 163    inverted ring node
=========== ====== ================= ============ ====== ======== ==============================

Chain g of the top (0 to 7) also holds partition g's core reset register
and the spare flip-flops nearest partition g's column, and chains 0 to 6
hold a few of the aligner's flip-flops besides. Chain 8 holds the
partitions' ring reset registers and the ring group's spare. The top's
chains hold 6,929 of its 6,933 flip-flops, 73 of them spares. The other
four are the stages of the two reset synchronizers, which have an
asynchronous reset and no scan input. A partition's chains hold all of its
7,015 flip-flops, 38 of them spares. The longest chain has 931 flip-flops,
so a full load takes 931 shifts (9.31 us at 10 ns).

Shift mode must be timed with clock-gate arcs that carry no condition. The
kit's sequential libraries make the gate's arc from clock to gated clock
depend on its test enable, so with ``scan_en`` high the timer disables it
and every gated register loses its clock. Sign-off times with copies of those
libraries without the condition, and so do the shift-mode timing models and
the read-back of the hand-off constraints. Timed so, every end of either
level meets hold in shift mode at SS, TT and FF at both grades, the worst by
+9.8 ps (partition) and +4.3 ps (top) at FF (whole sign-off runs of release
2.4).
