Clock trim on the routed parasitics
===================================

Revision 4's RTL (commit 22b0200) gave both levels new netlists, and the
first layouts of them (the flow files of release 2.3, unchanged at commit
22b0200) missed the own clock bounds that the specification derives (Clock trees):

.. code-block:: text

   clock clk slow: every sink 211.6 to 279.5 ps, skew 67.9 ps; 6852 flip-flops 245.8 to 279.5 ps, mean 266.7 ps
   clock: FAIL clk slow skew_ps 33.7 ps above 25 ps
   clock: FAIL clk slow skew_ps 34.4 ps above 30 ps      (top)
   clock: FAIL clk fast skew_ps 32.2 ps above 30 ps      (top)

Sign-off's own clock checks passed on that layout; only the project's
bounds were missed.

Cause
-----

``make clock-tree-part`` on that layout (arrivals at SS without derating):
99% of the partition's flip-flops lay between 253.0 and 277.1 ps, and the
skew came from a few groups under one leaf each. Late: synthesized clock
gates driving seven flip-flops directly (``clockgate$_306`` 279.5 ps,
``$_314``, ``$_318``, up to 12 ps above the median of 267.1 ps). Early: the
leaf of seven spare flip-flops (``clkbuf_leaf_41_clk``, 245.8 ps), leaves of
the output stage's data gate and of the merge group 1 gate (251 to 256 ps).
The balance pass of the clock stage sizes buffers on placement estimates,
root down, to bring each buffer's middle arrival within 2 ps of the median;
it does not size clock gates, and routing moved single leaves by up to 10
ps. At the top the spine's leaves of partition 7's column came 20 ps early
and the line-data leaves of the spine groups late.

Fix
---

``flow/clock_trim.tcl``, called at the start of each level's ECO stage on
the routed parasitics, before the stage's repairs (commit 5d6188b). Each
cell that drives register clock pins directly, and each clock cell one level
above such cells, whose registers lie more than 8 ps from the centre (the
middle of the 0.5% and 99.5% arrivals) tries every size of its own function
(buffers BUFx2 to BUFx24, clock gates ICGx1 to ICGx5) in LVT and SLVT, and
keeps the one that leaves the least arrival outside the window, summed over
its registers and, for a leaf, over its siblings', with the output slew
under 45 ps. Two rounds, parents before leaves. The window and quantile were
chosen on the routed database of the failing layout (a trial outside the
flow): windows of 6, 8 and 9 ps ended within 0.2 ps of each other, since
the spare leaf and the output stage's leaves cannot be made later without
breaking the slew bound; 8 ps trims fewest cells for that result (93 at the
partition, against 228 at 6 ps). Judging a leaf alone, without its
siblings, pushed whole front-end gate branches late (registers up to 291.6
ps derated), so the sum over siblings was kept.

Result
------

========  ===============================  =======  ===============  ===============
level     ECO trim, derated (ps)           trimmed  own check, SS    own check, FF
========  ===============================  =======  ===============  ===============
dmp_part  258.1-293.5 to 263.9-286.4       93       22.3 ps (33.7)   17.9 ps
dmp_top   561.2-607.3 to 565.1-595.2       156      28.7 ps (34.4)   28.1 ps (32.2)
========  ===============================  =======  ===============  ===============

Figures in parentheses are the first layout's.

Hold cells
----------

The partition's hold cells rose against release 2.3 (945 to 1,154), and the
top's too (1,430 to 1,715). Partition runs of the same commit into build
folders of their own, differing only in the window, show that the trim is
not the cause:

==============  ==========  ===============  ===============
window          hold cells  own check, SS    own check, FF
==============  ==========  ===============  ===============
no trim         1,173       33.7 ps (fails)  21.3 ps
8 ps (taken)    1,154       22.3 ps          17.9 ps
12 ps           1,138       24.8 ps          19.8 ps
==============  ==========  ===============  ===============

797 of the 1,154 lie on register paths between two clock gates' branches,
where the capture clock comes 4.9 ps after the launch on average (release
2.3: 551 cells, 3.6 ps). The cause lies in revision 4's partition tree
itself, whose mean insertion at SS is 266.3 ps against release 2.3's 236.8 ps,
and was not traced further. The 8 ps window was kept for its skew margin.
The block's 10,947 hold cells miss the 10,000 of release 2.3's target, and
the top's 1,715 exceed release 2.2's 1,671.

The ECO log's figures include the 5% derate of the timer and the ECO's
starting point; the own check reads the final layout without derating. The
top keeps 1.3 ps to its bound. The routed trees' outliers that remain are
the spare leaf and the output stage's leaves (partition) and partition 7's
spine leaves (top).
