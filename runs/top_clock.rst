Clock trunk and hold of the top
===============================

The trunk runs from the west pin to the middle of the spine and halves three
times to a tap under each partition's clock pin. In the first run each tap
drove its partition's pin and the spine's clock gates alike. The partition's
own tree adds about 330 ps at the slow corner (its view's clock tree path),
so its flops took the edge some 200 ps after the spine's, and setup after
the tree went from +156.8 ps at placement to -132.7 ps.

A chain of seven buffers now stands between each tap and its spine, so the
spine's clock gates and the branch buffer of the ungated flops are fed about
as late as the partition's flops. Setup after the tree came back to +41.4 ps.

Hold
----

The gated trees are built one clock gate at a time and land within about
50 ps of each other, which the delay line (each entry on its own gate) and
the scan hops between gates feel at the fast corner. The repair stopped at
its default cap of 20% new buffers and left -5.5 ps after extraction; with a
cap of 60% it inserts about 17,000 hold buffers in all and the top closes.

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 4883 buffers, because 4883 were left of its limit.

The branch nets were first held under dont_touch with the trunk, so each
branch buffer drove up to 114 flops without a tree (140 ps of clock slew at
the aligner's flops). They now get their own trees.

Flat timing
-----------

The top's netlist with the partition's netlist and parasitics under each
instance path, paths between registers only (the ports are judged against the
top's own mean arrival in its sign-off):

====== ====== =========== ==========
mode   corner setup (ps)  hold (ps)
====== ====== =========== ==========
func   slow   +47.0       +17.9
func   fast   +435.3      +5.6
shift  slow   +779.8      +17.9
shift  fast   +873.2      +5.6
====== ====== =========== ==========

============ ============ =========== ======== ===========
run          setup (ps)   hold (ps)   cells    cell area
============ ============ =========== ======== ===========
top_cts_1    -132.7       +10.0       32,110   4,692 um2
top_cts_2    +41.4        +8.9        32,934   4,854 um2
top_final_1  +94.4        -5.5        34,448   4,941 um2
top_final_3  +74.9        +8.7        40,835   5,250 um2
============ ============ =========== ======== ===========

The hold buffers more than doubled the top's own cells (13,000 planned).
Chains now take one clock gate's flops after another, so that a scan hop
rarely crosses between two gated trees: the hold buffers fell to about
11,200 and the top's cells to 34,904 (run top_final_5). The rest sit mostly
on the delay line, whose entries are on separate gates; gated trees balanced
against each other would remove most of them. Clock slew at typical and the skew at port registers have not
been judged by sign-off yet.
