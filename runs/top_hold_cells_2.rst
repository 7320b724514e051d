Hold cells at the top, release 2.0 against the balanced spine
=============================================================

Release 2.0's top (final DEF ``e31dabf7...1c11``) has 2,987 hold cells
against 1,500 in release 1.3. Almost all of the increase lies on the paths
from the partitions' outputs into the spine. The spine's flip-flops take
``clk`` through a chain of ``BUFx2`` stages hung on each partition's clock
tap, and that chain stood for the partition's own insertion delay. Its six
stages were set when the partition tree was about 23 ps longer (release
1.3). The 1.2 GHz layout of revision 2 has a shorter partition tree, so the
spine took the edge late against the registers that launch into it, and
every partition output needed hold cells to cover the difference at FF.

Cause
-----

Read on release 2.0's clock-stage database in the router's timer at FF,
without the derate, each column's spine flip-flops took the edge 144 to
157 ps after the partition's clock pin. The partition's fast model puts its
own tree between 106.0 and 143.1 ps (``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's 11 ps slew), 124.6 ps at the
midpoint. So the spine was 20 to 33 ps late at FF, most in columns 0, 3 and
4, whose lane-group trees are one level deeper. Hold at SS was not the
issue (no partition-output end under 30 ps), and the paths into the
partitions kept over 49 ps of hold at FF but for one end. Setup on the
paths from and to the partition pins had over 260 ps to spare at 1.2 GHz,
so moving the spine earlier costs no class that the spare plan needs.

Fix
---

The clock stage (``flow/top/cts.tcl``) still builds the chain at its full
length (``TOP_SPINE_DELAY_STAGES``). After the trees are built it measures
each column at FF without the derate, on placement parasitics: the mean
arrival at the column's flip-flops against the partition pin's arrival plus
the midpoint of the partition model's clock tree arcs at that pin's slew.
It then takes stages off the head of the chain, one stage (10.5 ps at FF)
for each whole stage of lateness, before the port budgets are set from the
tree that stands. Hold margins, uncertainty and the port offsets were not
changed. The partition's layout is release 2.0's (final DEF byte-equal).

.. code-block:: text

   clock: column 0 partition pin 198.4 + model insertion 124.6 = 323.0 ps, spine flip-flops 356.2 ps, 3 of 6 chain stages taken off
   clock: column 1 partition pin 198.4 + model insertion 124.6 = 323.0 ps, spine flip-flops 342.5 ps, 2 of 6 chain stages taken off
   clock: column 0 spine flip-flops 327.0 ps after balancing, partition pin 198.5 ps
   clock: column 1 spine flip-flops 323.1 ps after balancing, partition pin 198.5 ps

On the routed and extracted layouts, in ps after the partition's clock pin
(FF without the derate), the columns now lie within 3.5 ps of each other
and of the model's midpoint:

====== ============= ============= ============= =============
column FF, 2.0       FF, balanced  SS, 2.0       SS, balanced
====== ============= ============= ============= =============
0      156.9         127.4         277.7         223.5
1      143.7         123.9         254.1         217.8
2      145.4         125.9         257.9         222.0
3      156.4         126.9         277.1         222.8
4      156.9         127.4         277.4         223.2
5      145.6         125.6         257.6         221.1
6      145.0         125.1         258.1         221.6
7      144.3         124.6         256.0         219.9
====== ============= ============= ============= =============

The partition pins take the edge at 200 to 212 ps (FF) and 297 to 313 ps
(SS) in both layouts.

What was tried before the full route
------------------------------------

The fix was judged at the clock stage, whose hold repair showed the effect
at once: 1,167 hold cells against 2,955 in release 2.0's clock stage, with
the flow's setup at SS from +35.7 to +42.1 ps. The global route of the
following stage ran without overflow, and the route stage then added 37
hold cells. Only then was the layout taken to the final stage. No other
change of the tree was tried.

Result
------

Hold cells by class (``make hold-cells-top``):

=================================== =========== ============ ==========
class                               release 1.3 release 2.0  balanced
=================================== =========== ============ ==========
``cr_`` inputs                      1,160       1,343        1,149
``dec_`` outputs                    27          136          47
scan (``scan_in`` and hops)         30          27           26
ring ports                          28          15           15
partition pins                      252         1,460        1
other register paths                3           6            6
all                                 1,500       2,987        1,244
=================================== =========== ============ ==========

Sign-off runs on the balanced layout (``signoff run`` of ``dmp_top`` and
``dmp_top_1200`` at commit f1de09b, each in a folder of its own, without
``--record``), against release 2.0's recorded runs:

============================== ============= =============
figure                         release 2.0   balanced
============================== ============= =============
setup at 1.03125 GHz (SS)      +193.8 ps     +226.0 ps
setup at 1.2 GHz (SS)          +57.5 ps      +89.6 ps
hold (FF, both modes)          +3.9 ps       +3.9 ps
placed cells                   28,324        26,651
cell area                      4,500.2 um2   4,384.8 um2
SLVT share (flow's count)      11.7%         12.3%
clk skew at the flip-flops, SS 42.5 ps       23.1 ps
clk skew at the flip-flops, FF 34.8 ps       24.4 ps
clk insertion, SS              591.0 ps      542.4 ps
clk insertion, FF              384.5 ps      362.2 ps
============================== ============= =============

The skew and insertion are the clock check's figures (``make clock-top``).
Read flat through the partitions' netlists (``make clock-insertion``), the
top's own flip-flops take the edge at 513.6 ps at SS and 338.3 ps at FF
(release 2.0: 553.5 and 360.2 ps), and the partitions' at 484.2 and
324.5 ps (480.9 and 322.2 ps). Every setup class of the top keeps at least
89.6 ps at 1.2 GHz (``make slack-classes``, worst the ``cr_`` inputs), more
than the 45 ps that the spare plan needs at 20 um. Flat timing passes at
both grades (1.2 GHz: +65.1 ps at SS, hold +3.9 ps at FF), and the scan
shift through 81 chains, the spare check (70 groups, 1.70%, within
18.66 um) and the floorplan check pass on this layout.

Each sign-off run passed 28 items. Three did not pass, none of them on the
layout: ``lock`` (the two testbenches changed since the lock), ``record``
(cell area and setup differ from the recorded release 2.0 figures, and
power, below) and ``levels``. The partition's GDS had been written again
with a new date after its last sign-off run, so no run of the partition had
judged that file, and the top's power then left out the partitions
(20.1 mW). A partition run on the same GDS and a new ``--record`` run of
the top settle both items.

After both partitions' runs on that GDS, the tops were run again with
``--record`` (commit 7c39a71): 28 items passed at each grade, ``lock``
failed, and ``levels`` stood open through the partition's lock. Block power
is 251.46 mW at 1.03125 GHz and 281.34 mW at 1.2 GHz (release 2.0: 251.6
and 281.5 mW).

Not checked
-----------

The balance uses the model's midpoint, not the mean of the partition's own
registers (324.5 ps flat at FF, about 2 ps later than the midpoint gives).
The stage delay is read at FF only, and at SS the spine still takes the edge
about 30 ps after the partition's registers, which costs setup on no class.
The clean-checkout sign-off of this layout with every own check was not
run.
