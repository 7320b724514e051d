Clock trees of release 2.2 as built (clock_tree_1)
==================================================

Release 2.2 (64db7b5, run record release_8) gated the partition's registers
on shared enables and cut every clock buffer to the smallest size that holds
40 ps of slew at its output. Its flip-flop skew at the slow corner rose from
14.4 to 48.5 ps in the partition and from 23.4 to 42.4 ps at the top, and
the block's hold cells from 8,596 to 16,247. This record reads both trees as
they were built and names what sets the skew. The tables come from
``make clock-tree-record`` on the development build of 64db7b5: every clock
sink of the final layout with its arrival at the slow corner, without
derating, on the extracted parasitics (``scripts/clock_tree.tcl``), and the
tables that ``scripts/clock_tree_record.py`` writes from that list and from
the hold cell list of ``make hold-cells-part`` and ``make hold-cells-top``.

Partition
---------

================================  ==========  ========  ========  ========  ========
``clk`` flip-flops                count       earliest  latest    mean      spread
================================  ==========  ========  ========  ========  ========
behind a clock gate               6,744       232.3     278.2     252.8     45.9
no clock gate                     107         229.7     263.9     246.3     34.2
all                               6,851       229.7     278.2     252.7     48.5
================================  ==========  ========  ========  ========  ========

Of the 675 clock gates that synthesis inferred, 631 drive four to seven
flip-flops directly, sit among them (median distance 2.7 um) and stand at
the tree's leaf level, six cells below the root. The tree builder balanced
their clock pins as sinks: they take the clock at 228.6 ps on average and
pass it on after 27.0 ps. The instantiated gates with a tree of their own
(17, two to five levels above the leaves) take it 60 to 90 ps earlier, as
the builder intends.

The builder's own tree was balanced. Its report gives 10.4 ps of skew
(``CTS-0901``), and the same stage run without the sizing step (trial
cts_nosize) puts the flip-flops between 262.6 and 273.4 ps at the clock tree
stage, 10.8 ps apart. With the sizing step the same stage spreads them over
46.5 ps. The sizing changed 632 of the 645 clock buffers, each on its own
load and slew, so that a branch's delay came to depend on how far its
buffers could shrink rather than on the balance: the latest flip-flops
(``u_front_end.record_word``, behind ``u_word_gate``) sit below a buffer
cut to ``BUFx2`` three cells from the root. Sizing only the leaves (trial
cts_leaves) still left 30.5 ps.
**The partition's skew is set by the slew-only sizing of release 2.2, not by
the gates.**

==============================  =====================  ==========  ======================
hold cells                      relation               count       capture less launch ps
==============================  =====================  ==========  ======================
register to register            across two gates       618         +10.2
scan hop                        across two gates       534         +3.5
scan hop                        other                  27
register-file pins              all                    431
``cr_`` inputs                  all                    181
other ports and paths           all                    31
all                                                    1,822
==============================  =====================  ==========  ======================

Two thirds of the hold cells lie on paths between two clock gates' branches,
where the capture clock comes 10 ps after the launch on average and the 5%
derate acts on the paths below the common point. The scan hops among them
follow from the stitch: the chains were ordered at placement, by clock gate
and location, before the tree existed, so that nearly every hop joined two
gates.

Top
---

================================  ==========  ========  ========  ========  ========
``clk`` flip-flops                count       earliest  latest    mean      spread
================================  ==========  ========  ========  ========  ========
behind a clock gate               6,400       537.0     570.3     553.4     33.4
no clock gate                     405         527.9     551.3     541.1     23.4
all                               6,805       527.9     570.3     552.7     42.4
================================  ==========  ========  ========  ========  ========

The top's 80 clock gates (the delay line's entries) each drive 64 or more
flip-flops through two levels of their own tree. Three things add to the
spread:

* Within each spine column the gated flip-flops come 10 to 16 ps after the
  free ones (column 0: 540.3 against 556.0 ps on average). The gated trees
  are built first and the sizing of the leaves followed the balance of
  neither.
* The spine chain balancing took one stage off columns 0, 1, 3, 5, 6 and 7
  and two off columns 2 and 4, each column deciding by its own rounding, so
  that whole columns sit a stage (11 ps) apart.
* The trunk's west half reaches its taps 10 ps after the east half once
  routed (311 against 301 ps at the partition pins), which the placement
  estimate does not show.

======================  ===========================  ==========
hold cells              relation                     count
======================  ===========================  ==========
``cr_`` inputs          all                          1,223
``dec_`` outputs        all                          246
register to register    across two gates             90
register to register    other                        13
scan hops               same gate, other branch      60
scan hops and inputs    other                        22
ring inputs             all                          17
all                                                  1,671
======================  ===========================  ==========

Most of the top's hold cells are at the ``cr_`` inputs, two to three delay
cells a bit. Their hold check counts from the register nearest the mean
arrival and takes the 5% derate on both clock paths with no common part,
which at the fast corner asks for 40 to 60 ps at each input register. The
``dec_`` cells come from the layout's fixed output offsets (correlation
record of release 2.1).

What was not read
-----------------

The trees were read at the slow corner only, without derating; hold is
decided at the fast corner with derating, so the hold cell relations give
the direction of the cause, not the amount. The trials named here
(cts_nosize, cts_leaves) were run to the clock tree stage only, on estimated
wires.
