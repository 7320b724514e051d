Clock trees balanced (clock_tree_2)
===================================

Run record clock_tree_1 traced release 2.2's skew to the clock buffer
sizing after the tree: each buffer was cut to the smallest size that holds
40 ps of slew at its output, whatever that did to its branch's delay, and
the balance that the tree builder had reached (10.4 ps) was lost. The
chains, ordered before the tree, crossed between clock gates at nearly every
hop. This record covers the fixes of release 2.3, the trials that chose
them, and the figures of the development build of the chosen scripts. The
release run's figures are in run record release_9.

Fixes
-----

*Balance after the sizing.* The sizing for slew stays, since it is where
release 2.2's clock power came from. A second pass follows it
(``balance_clock_buffers`` in ``flow/clock_sizes.tcl``): from the root
down, each clock buffer takes the smallest size that brings the middle of
its registers' arrivals within 2 ps of the clock's median, with its output
slew under 45 ps. It runs at both levels, and at the top after the leaves'
sizing.

*Scan chains in the tree's order.* After the tree each chain keeps its
flip-flops, its ports and its length, and takes them leaf by leaf in the
order of the tree (``flow/scan_order.tcl``). The chain lists that the scan
and spare checks read are now written at the clock stage
(``3_cts.chains``).

*Register files clocked early.* The register files' clock gates hang two
levels above the flip-flops' leaf buffers instead of one, so the macros take
the clock about a buffer's delay before the flip-flops. Their pins ask
50 ps of hold, and the write paths that give up that time keep over 200 ps
at 1.2 GHz.

*The two slowest classes bounded in the flow mode.* With the tree balanced
the lanes' gain scaling and the output stage's select kept about 40 ps at
1.2 GHz. The constraints' flow mode, which only synthesis and layout read,
bounds both 55 ps inside the period; sign-off times them against the
period.

*Top: equal chains and the trunk's feed.* Every spine chain now loses the
same number of stages, the one that brings the spine's flip-flops nearest
their partitions on average, since column-by-column rounding had set whole
columns a stage apart. The trunk's feed from the clock pin runs 40 rows
below its branches: on their row the routed west half took the clock 20 ps
after the east half, and 8 ps after once the feed moved.

Trials
------

Partition trials start from release 2.2's netlist unless a row says
otherwise. Skew is the flip-flop spread of ``clk`` at the slow corner without
derating (``make clock-tree-part``), at the clock stage on estimated wires
(CTS) or on the final layout with extracted wires. Setup at 1.2 GHz and
power at 1.03125 GHz come from the sign-off command's slack and power items
on the final layout (``--only``); power is the partition's workload power.
The SLVT share of the CTS rows is the clock stage's.

=============  ===================================================  ========  =====  ==========  ========  ======  ===========
trial          change                                               skew ps   hold   1.2 GHz ps  power mW  SLVT %  taken
=============  ===================================================  ========  =====  ==========  ========  ======  ===========
release 2.2    sizing for slew only                                 48.5      1,822  +37.5       27.46     8.3
cts_nosize     no sizing                                            10.8 CTS                               10.4    no: power
cts_leaves     leaves sized only                                    30.5 CTS                               8.4     no
cts_smallbuf   tree builder given BUFx2 to BUFx4 only, no sizing    16.8 CTS                               9.3     no: buffers
cts_fulllist   tree builder given every size, no sizing             12.4 CTS                               5.5     no: power
balance        sizing, then balance                                 17.3      1,629                        8.1     yes
scan order     and chains in the tree's order                       16.8      1,215  +39.8       27.58     8.6     yes
margin 70      and setup margins of 70 ps at every stage                             +49.9 flow            15.6    no
useful skew    and the gain-scaling capture gates 19 to 33 ps late                   +34.1 flow            10.9    no
class bound 1  and the gain scaling bounded in the flow mode                         +37.4                 5.9     no
class bound 2  and the output select bounded too                    21.7      980    +60.1       27.34     10.6    yes
macro early    and register files two levels above the leaves       22.7      945    +80.2       27.31     13.3    yes
scan_en free   and scan_en untimed in the flow mode                 36.0      1,265                        2.0     no: skew
delay buffers  and early leaves delayed by buffers (over 9 ps)      26.1      1,079                        2.5     no: skew
=============  ===================================================  ========  =====  ==========  ========  ======  ===========

The first four trials show that the builder balances well on its own and
that small buffers cost either balance or power: given only ``BUFx2`` to
``BUFx4`` it balanced to 16.8 ps but with 946 buffers and an insertion
48 ps longer; given every size it chose large ones, for 0.8 mW more on the
router's own power report. Sizing and then balancing kept the sizing's
power and the builder's balance. The order of the chains took the scan hops'
hold cells from 681 to 175.

Raising every stage's setup margin, or clocking the gain scaling's capture
later on purpose, bought little at a high SLVT cost, and the second would
not fit the skew bound. Bounding the two classes in the flow mode let
synthesis build them faster, and the partition kept 60.1 ps at 1.2 GHz with
10.6% SLVT. Clocking the register files earlier took their pins' hold cells
from 510 to 165 a partition.

The SLVT share rose with the last taken trial from 10.6% to 13.3%. Its cause
is in the flow mode's timing of ``scan_en``: timed against the core clock,
its crossing into the ring node's flip-flops draws the repair into the
``scan_en`` tree, which holds 1,674 SLVT buffers (release 2.2: 627). Taking
``scan_en`` out of the flow mode's timing (trial scan_en free) cut the share
to 2.0%, but the layout that followed had a tree whose shallow free
branches the balance pass could not slow by sizing (36.0 ps). Delaying
such leaves by whole buffers reached 26.1 ps, still over the 25 ps bound,
and both were left out of the release. The share stays within the
specification's 28%.

Top trials ran on the partition of trial scan order, the last three rows on
later partitions. Each top's figures are for its own partition's views,
since the spine chains follow the partition's insertion.

===========================  ========================================  ========  ======  ============
trial                        change                                    skew ps   hold    own power mW
===========================  ========================================  ========  ======  ============
release 2.2                  leaves sized for slew                     42.4      1,671   11.49
top balance                  balance after the leaves' sizing          49.5      1,779
equal chains                 and equal chain stages in every column    39.6      1,626   11.61
feed 4 rows                  and the trunk's feed 4 rows below         39.2      1,604
feed 40 rows                 and 40 rows below                         35.8      1,498
trunk rule                   and the trunk at double width, spacing    38.6      1,062
feed 40 rows, bound 2        on the partition of class bound 2         34.4      1,440   11.73
feed 40 rows, macro early    on the partition of macro early           24.8      1,430   11.67
===========================  ========================================  ========  ======  ============

The routed trunk's west half still reaches its quarter buffers 7 ps after
the east half (194.2 against 187.0 ps at SS) though both halves have the
same length on the same layer; a double-width rule did not close it. The
remaining spread follows the columns, whose spine trees and chains differ
slightly, so the top's skew moves with the partition's views by some
picoseconds.

What was not checked
--------------------

The trials ran through the layout and the listed sign-off items only; hold
cells were counted by ``make hold-cells-part`` and ``make hold-cells-top``.
Power of the rows marked flow, and of the CTS rows, was not measured. The
full sign-off of the chosen scripts is in run record release_9.
