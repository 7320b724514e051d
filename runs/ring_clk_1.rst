The top's later ring_clk tree in release 1.2
============================================

The top's ``ring_clk`` tree is left to the tree builder. It runs from the
west pin over 134 sinks in release 1.2, against 133 in release 1.1: 82 ring
node flip-flops (``u_node.*``), 33 ``ring_out_*`` flip-flops, the eight
``part_ring_rst_n`` flip-flops, the two ring reset synchronizer stages, the
ring group's spare flip-flop (release 1.2 only) and the eight partitions'
``ring_clk`` pins. Unlike ``clk``, it has no trunk of its own. The
partition pins stand in one row at y 48.4 um from x 3.4 to 533.6 um. The
flip-flops lie in the spine band (y 21 to 25 um), 17 of the node's at the
west end and most of the rest between x 250 and 365 um. The spare
flip-flop stands at (289.8, 22.4) um among the node's status registers.

At SS from an ideal edge at the pin (the clock insertion check), the top's
ring flip-flops take the edge at 414.9 ps on average in release 1.2,
against 360.5 ps in release 1.1. The partitions' ring flip-flops take it at
406.2 ps, against 354.9 ps. Release 1.1 was rebuilt from commit 2193249 for
this comparison and gives its recorded figures exactly. Release 1.2 is the
build of commit 0ce1f0d. The layout scripts of both releases were left as
they are: every variant below is a rerun of the top's placement or clock
tree stage on a copy of a release's databases, with one input changed, read
with the clock insertion and clock latency checks of ``scripts/`` and a
timer session that lists the tree's buffers, nets and sinks. Those study
scripts are not part of the build.

Cause
-----

The whole shift arises at the clock tree stage. From there to the final
layout, the tree's buffers, their kinds and their places are the same in
each release. Routing lowers both releases by 22 to 28 ps, and the ECO
stage and the final stage change nothing on the tree. The larger ECO setup
margin of release 1.2 therefore plays no part.

In release 1.2 the builder made the trunk one branching level shallower and
drove longer nets with smaller buffers. The partitions' pins sit five
buffers below the pin instead of six, the flip-flops seven instead of
eight. The third level drives 314 um of wire instead of 202 um, and each
fourth-level buffer drives five or six branches over about 250 um where
release 1.1 had two branches over 104 to 144 um. The second level is a
BUFx4 instead of a BUFx12. The stage from the third level to the fourth
alone takes 102.5 ps against 52.8 ps.

Two changes of release 1.2 set this off together. Both were found by
rerunning the top's placement and clock tree stages on copies, one input
changed at a time:

1. The partition's new timing views (its spares and its register files'
   branch buffer) changed the top's timing-driven placement. They moved 124
   of the 133 ring sinks, by 1.6 um at the median and 32 um at most
   (``part_ring_rst_n[4]``). On that placement the builder dropped a
   branching level, and the tree's latest sink moved from 407.3 to 439.2
   ps (+32 ps). The top's spares do not move the ring sinks. Release 1.1's
   scripts with release 1.2's views place every ring sink exactly where
   release 1.2 has it, and with the spare flip-flop taken off ``ring_clk``
   release 1.2's placement gives the same tree (42 buffers, 354.2 to 439.3
   ps).
2. The ring group's spare flip-flop adds a 134th sink on that placement.
   The builder then sized the upper levels down (BUFx4 at the second level,
   BUFx8 on the eastern fourth-level branch), and the tree went from 439.3
   to 475.6 ps (+36 ps).

The two effects do not add. Taken in the other order, the top's spares
alone move the latest sink by -7.5 ps (399.8 ps with release 1.1's views),
and the new views then by +75.8 ps. A flip-flop added at the spare's place
on release 1.1's own placement moves it by +25.2 ps. The tree's latency
thus moves by tens of picoseconds with small changes of its sinks, because
the builder alone decides its upper levels across the 530 um span.

The partition's ``ring_clk`` model is not the cause. Its pin capacitance
rose by 0.75 fF and its insertion arcs moved by less than 1 ps. With
either release's views read at the clock tree stage on a fixed placement,
the tree's latest sink differs by at most 0.3 ps and the flip-flops' mean
by at most 4.1 ps.

Report lines
------------

The clock tree stage's summary of the ``ring_clk`` tree (condensed from the
stage log, SS with the constraints' driving cell, placement parasitics):

.. code-block:: text

   release 1.1  133 sinks  41 buffers  depth 6 to 8  325.3 to 407.3 ps  skew 82.1 ps  wire 2322 um
   release 1.2  134 sinks  35 buffers  depth 5 to 7  383.6 to 475.6 ps  skew 92.0 ps  wire 2395 um

The skew reports of the final stage (slow corner, with the derates):

.. code-block:: text

   release 1.1   405.96 source latency u_node.out_data[6]$_SDFFE_PP0P_/CLK ^
                -289.15 target latency u_part0/ring_clk ^
   release 1.2   474.37 source latency u_node.out_data[12]$_SDFFE_PP0P_/CLK ^
                -340.14 target latency u_part0/ring_clk ^

The clock latency check on the final layouts (SS, without the derate):

.. code-block:: text

   release 1.1  every sink 365.4 to 386.7 ps, skew 21.2 ps; 125 flip-flops 378.8 to 386.7 ps, mean 383.5 ps
   release 1.2  every sink 420.5 to 451.8 ps, skew 31.3 ps; 126 flip-flops 435.9 to 451.8 ps, mean 445.1 ps

Figures
-------

Latency by stage, at SS without the derate, in ps (mean, then least to
most). The stage rows time the flow's way, with the constraints' BUFx4
driving cell at the pin. The last rows are the clock insertion check's,
from an ideal edge at the pin:

======================================== ======================= ======================= ======
figure                                   release 1.1             release 1.2             change
======================================== ======================= ======================= ======
top flip-flops, clock tree stage         405.1 (403.7 to 407.3)  469.5 (462.1 to 475.6)  +64.4
partition pins, clock tree stage         330.0 (325.3 to 334.6)  391.4 (383.6 to 401.3)  +61.4
top flip-flops, routed                   383.5 (378.8 to 386.6)  445.1 (435.9 to 451.8)  +61.6
partition pins, routed                   306.2 (303.2 to 310.1)  363.6 (355.2 to 373.9)  +57.4
top flip-flops, ECO and final            383.5 (378.8 to 386.6)  445.1 (435.9 to 451.8)  +61.6
partition pins, ECO and final            306.2 (303.2 to 310.1)  363.6 (355.2 to 373.9)  +57.4
top flip-flops, final, ideal edge        360.5 (350.4 to 363.6)  414.9 (400.8 to 421.5)  +54.4
partition pins, final, ideal edge        283.3 (280.2 to 287.1)  333.3 (325.0 to 343.7)  +50.0
partition flip-flops, final, ideal edge  354.9 (342.2 to 359.4)  406.2 (390.0 to 416.6)  +51.3
======================================== ======================= ======================= ======

The driving cell adds 6.9 ps more in release 1.2 than in release 1.1 (root
stage 57.1 against 75.6 ps with it, 34.3 against 45.9 ps without), because
the root buffer stands at (84.5, 24.3) um instead of (70.2, 8.9) um, about
30 um farther from the pin at (0.1, 1.3) um.

The tree, from the clock tree stage to the final layout:

========================== ================================== =================================
figure                     release 1.1                        release 1.2
========================== ================================== =================================
sinks                      133                                134
buffers                    41 (15 BUFx12, 11 BUFx8, 15 BUFx4) 35 (8 BUFx12, 15 BUFx8, 12 BUFx4)
root buffer                BUFx12 at (70.2, 8.9) um           BUFx12 at (84.5, 24.3) um
buffers to a partition pin 6                                  5
buffers to a flip-flop     8                                  7
tree wire, estimated       2322 um                            2395 um
tree wire, routed          2237 um                            2321 um
========================== ================================== =================================

The path to ``u_part0/ring_clk`` on the final layout, from an ideal edge
(kind, routed length of the output net, stage delay):

===== ============================ ============================
level release 1.1                  release 1.2
===== ============================ ============================
1     BUFx12, 107 um, 34.3 ps      BUFx12, 98 um, 45.9 ps
2     BUFx12, 104 um, 48.0 ps      BUFx4, 103 um, 57.7 ps
3     BUFx12, 202 um, 55.2 ps      BUFx8, 314 um, 60.9 ps
4     BUFx12, 144 um, 52.8 ps      BUFx12, 248 um, 102.5 ps
5     BUFx12, 76 um, 51.1 ps       BUFx12 leaf, 25 um, 61.5 ps
6     BUFx12 leaf, 33 um, 40.2 ps
pin   286.1 ps                     332.1 ps
===== ============================ ============================

The clock tree stage rerun on copies (SS, placement parasitics, the flow's
timing), in ps. Each row names the top scripts and placement, the partition
views and the sink count. The c0f0335 views carry the partition's spares
without its branch buffer:

================================================= ========= ===== ======= ===== ===================== ==============
placement and tree                                views     sinks buffers depth top flip-flops        partition pins
================================================= ========= ===== ======= ===== ===================== ==============
release 1.1 as built                              1.1       133   41      6-8   405.1 (most 407.3)    330.0
release 1.1 placement, tree with 1.2 views        1.2       133   36      5-7   405.7 (most 407.0)    331.3
release 1.1 placement, a flop at the spare's spot 1.1       134   47      6-8   425.3 (most 432.5)    350.4
release 1.1 scripts placed with c0f0335 views     c0f0335   133   42      6-8   441.1 (most 444.5)    365.7
release 1.1 scripts placed with 1.2 views         1.2       133   42      5-7   436.5 (most 439.2)    360.1
release 1.2 scripts placed with 1.1 views         1.1       134   36      5-7   397.0 (most 399.8)    322.4
release 1.2 scripts placed with c0f0335 views     c0f0335   134   36      6-8   418.0 (most 423.7)    346.2
release 1.2 placement, tree with 1.1 views        1.1       134   35      5-7   473.6 (most 475.5)    391.1
release 1.2 placement, spare off ring_clk         1.2       133   42      5-7   436.5 (most 439.3)    360.2
release 1.2 as built                              1.2       134   35      5-7   469.5 (most 475.6)    391.4
================================================= ========= ===== ======= ===== ===================== ==============

The rerun of release 1.1's placement and tree from its floorplan gives its
built tree exactly, so these stages are repeatable.

The partition's SS model at its ``ring_clk`` pin (``ring_out_*`` clock to
output at the least input slew and load, over the 33 pins):

=========================================== =========== =========== =======
figure                                      release 1.1 release 1.2 change
=========================================== =========== =========== =======
``ring_clk`` capacitance                    5.933 fF    6.687 fF    +0.754
least insertion, rise at 20 ps slew         65.42 ps    66.21 ps    +0.79
most insertion, rise at 20 ps slew          71.35 ps    71.19 ps    -0.16
``ring_out_*`` clock to output, least       167.92 ps   169.78 ps   +1.86
``ring_out_*`` clock to output, most        195.34 ps   195.12 ps   -0.22
partition flip-flops on ``ring_clk``        162         163         +1
=========================================== =========== =========== =======

Not checked
-----------

- Only SS was measured. TT, FF and shift mode were not compared.
- The builder's own reasons for the shallower trunk and the smaller
  buffers were not traced. Only its inputs were varied.
- The part of the partition views that moved the top's placement was not
  isolated. The c0f0335 views (spares without the branch buffer) move the
  tree by a similar amount, so the branch buffer is not needed for it.
  The partition's ring spare flip-flop, its other spares and its ``clk``
  arcs were not separated.
- The variants were judged at the clock tree stage on placement
  parasitics. None was routed or run through sign-off.
- No fix was tried. A trunk for ``ring_clk`` built by the clock stage's
  script, as ``clk`` has, would take the upper levels out of the builder's
  hands.
- At c0f0335 the partition's shift-mode views fail to build (their ungated
  libraries are missing, the fault fixed at 0ce1f0d). Only its functional
  SS and FF views were built, which the top's stages read.
- The effect on the ring ports' timing was not rechecked here. Their
  budgets count from the mean arrival at the top's ring registers, and
  release 1.2's sign-off record reads them as passing.
