Balanced lane-group trees and the top's hold cells
===================================================

Run top_final_6 had 11,307 hold cells at the top, against 13,000 cells
planned for all of its logic, and the clock check read a flip-flop skew of
93.5 ps at the slow corner (60 ps allowed). The arrivals of that layout,
taken gate by gate, showed where the spread came from. Every clock gate's
clock pin took the edge within 15 ps of the others (426 to 440 ps at the
slow corner), but the trees behind the gates took 95 to 155 ps, so the
flip-flops of two delay-line entries of one group could be 50 ps apart:

.. code-block:: text

   g_group[1] g_entry[1]  clk 437.4  flops 562.3 to 564.5
   g_group[1] g_entry[3]  clk 436.2  flops 587.9 to 589.4
   g_group[3] u_in_gate   clk 426.1  flops 528.9 to 530.5
   branch 1 (ungated)                flops 594.9 to 596.6

Each gate's tree was built on its own, and the tree builder spent skew on
timing, so trees of 64 flip-flops over the same column came out two to four
levels deep. The gates stood where placement had put them beside their
enables, anywhere across their 76 um column. Shift paths between entries
then needed hold cells: 3,169 sat on the delay line's D pins and 2,816 on
the output registers' D pins.

Fix
---

The clock stage now builds each group's tree in two passes, both balanced
for skew alone: first the tree behind each gate, then one tree from the
group's spine buffer over its gates and ungated flip-flops, which balances
through the gates' own trees. The branch buffer and its delay stages are
gone, and the gates stand in two rows under the spine buffer. Each step was
judged at the clock stage on the placed design (slow corner, placement
parasitics):

======================================== ================ ===============
clock stage variant                      flip-flops (ps)  hold cells
======================================== ================ ===============
gates on their own trees (top_final_6)   554 to 619       5,006
same, gates under the spine buffer       539 to 619       3,201
same, trees for skew alone               537 to 582       2,581
two passes, gates left in place          582 to 629       4,516
two passes, gates under the spine buffer 551 to 569       2,711
======================================== ================ ===============

The route stage then added 3,324 hold cells for 152 ends under the 15 ps
margin, because the repair also pads ends that already meet it. Repairing
only the ends under the margin took 172 cells, and after extraction the
worst hold slack was 11.1 ps against 11.4 ps, so the route stage now does
that.

The first whole sign-off run on this layout failed hold at FF by 0.3 ps on
two carrier-recovery inputs of group 2:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.000317 ns (at least 0), cr_data[171]
                 to g_group[2].u_group.in_data[43]$_SDFF_PP0_/D; 2 of 14587
                 endpoints miss, by 0.000474 ns in all

On the same parasitics the router's timer read these paths 11.2 ps better,
and all 387 input ends under 40 ps 8 to 14 ps better, mostly on the west
half of the trunk, where sign-off's delays ran 15 ps longer. The flow mode
of the constraints now pads these inputs against an edge 15 ps earlier.
Sign-off then read +14.0 ps of hold in func mode at FF, and +3.7 ps in
shift mode on a scan input (run top_final_8).

Results
-------

========================== ============== ============== ==============
figure                     top_final_6    top_final_7    top_final_8
========================== ============== ============== ==============
top cells                  35,959         28,621         28,829
hold cells                 11,307         3,962          4,220
flip-flop skew, slow (ps)  93.5           29.9           30.2
flip-flop skew, fast (ps)  62.5           26.4           28.3
flow setup, slow (ps)      +89.3          +104.8         +110.2
flow hold (ps)             +12.2          +9.9           +13.0
========================== ============== ============== ==============

The hold cells of top_final_8 by the pin that they feed: 1,346 at the input
registers, 1,119 at the ``dec_data`` ports, 480 on scan hops inside the
output registers, and under 70 for each other kind, the delay line included
(43 on D and 65 on scan inputs). The port hold cells follow from the port
budgets, which count from the mean arrival with 5% OCV on about 350 ps of
latency at FF. The partition's views were those of its run before its
current fixes.
