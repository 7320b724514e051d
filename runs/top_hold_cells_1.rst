Hold cells at the top
=====================

The final top (run top_final_11, ``build/top/5_final.odb``, commit f2adc20)
has 30,409 placed cells besides taps, fill and the partitions. The layout's
hold repair names every cell that it inserts ``hold`` and a serial number, and
5,780 cells carry such a name (HB1xp67 3,250, HB2xp67 764, HB3xp67 1,176,
HB4xp67 485, BUFx3 105). ``make hold-cells-top`` (``scripts/hold_cells.tcl``)
counts them in the database and gives each the class of the path that it sits
on: the block port at the start or end of the path through it (through any
logic), else a scan hop between registers, else a partition pin.
``make hold-cells-selftest`` sees it fail on a missing layout and on a small
placed design without hold cells. The layout logs of this run report 4,323
hold cells at the clock stage, for 2,614 ends under the 15 ps margin (worst
-91.3 ps), and 1,449 at the route stage. The timing figures below come from
the sign-off's own timer script of the top at FF, rerun on a copy
(``make hold-budget-top PATHS_SIGNOFF=<release sign-off folder>``, which runs
``scripts/hold_budget.py`` on the hold cell list).

==================================================== ==========
path of the hold cell                                hold cells
==================================================== ==========
``cr_data``, ``cr_valid``, ``cr_block_start``        1,645
``dec_data``, ``dec_valid``, ``dec_block_start``     1,119
``scan_in`` ports                                    10
scan hops between registers                          684
``ring_in_data``, ``ring_in_valid``                  18
partition ``dec_data`` to the top's output registers 2,246
other register paths                                 58
all                                                  5,780
==================================================== ==========

Cause
-----

Every port budget counts from the mean clock arrival at the port registers,
and the minimum input and output delay is 0 against that edge. At FF the
mean arrival is taken at ``g_group[4].u_group.dec_data[140]``, 332.0 ps with
the early derate, while a port register's own clock arrives 375 to 390 ps
late. A path from a port must so cover, within the block:

* the spread of the port registers around the mean (about 15 ps between
  groups 0 and 4, the trunk to the west groups being slower);
* the 5% derate on both clock paths, early on the reference and late on the
  capture register, about 35 ps on 350 ps of insertion delay;
* the 8 ps hold uncertainty;
* the flip-flop's hold time (SDFHx1 in the kit's FF Liberty, 3.4 to 5.3 ps at
  the slews of these paths, and -2.8 ps at a slow one).

A direct input path (port driver, input buffer, reset gate) takes about 25 ps,
so each input needed about 37 ps more. Layout adds to this its own margin of
15 ps, and in the flow mode of the constraints the ``cr_`` inputs count from
an edge 15 ps earlier, because the router's timer reads input hold 8 to
14 ps better than sign-off does. The output side is the mirror case, with the
port register's early launch against the reference's arrival. The router's
timer reads the outputs about 37 ps worse than sign-off (``dec_data[558]``:
+18.0 ps in ``make hold-flow-view`` against +55.3 ps at sign-off), so the
1,119 cells at the ``dec_`` outputs were put in for a shortfall that sign-off
does not see.

The partition's outputs reach the top's output registers through the
partition's timing model, whose arc holds the partition's own clock tree
(165 ps at FF), and the spine's delay chain stands for that tree. Their
2,246 cells and the 684 on scan hops were put in for the layout's 15 ps margin
on ends that sign-off reads above 0 without them.

Examples
--------

One end of each class at FF (sign-off's timer, ``make hold-budget-top``),
delays in ps:

=========================== ======================= ======================== ============================ ======================= =========================
                            ``cr_``                 ``dec_``                 scan                         ring                    partition
=========================== ======================= ======================== ============================ ======================= =========================
start                       ``cr_data[40]``         group 6 ``dec_data[52]`` ``scan_in[2]``               ``ring_in_valid``       ``u_part7``
end                         group 0 ``in_data[40]`` ``dec_data[1396]``       group 2 ``aligned_data[15]`` ``u_node.out_data[30]`` group 7 ``dec_data[117]``
launch (reference or clock) 332.0                   325.2                    332.0                        227.6                   187.7
other data delay            25.2                    62.3                     39.1                         43.7                    180.5
hold cells                  59.8                    9.6                      31.0                         10.7                    10.9
arrival                     417.0                   397.1                    402.1                        282.0                   379.1
capture clock               382.5                   332.0                    388.6                        249.7                   351.8
uncertainty                 8.0                     8.0                      8.0                          8.0                     8.0
hold time                   3.9                     none                     3.4                          6.7                     5.1
slack                       +22.6                   +57.1                    +2.1                         +17.5                   +14.3
slack without hold cells    -37.2                   +47.5                    -28.9                        +6.8                    +3.5
=========================== ======================= ======================== ============================ ======================= =========================

The ``cr_`` end is group 0's input register for bit 40 (two hold cells,
24.9 and 34.8 ps). The ``dec_`` end is an output port, whose capture is the
reference's arrival with no hold time. The scan end is the +2.1 ps end of
sign-off's shift mode, described in the run record of the worst paths. The
ring end counts from the mean ``ring_clk`` arrival. For the partition end the
capture clock is given after 26.9 ps of common path pessimism removal.

Slack before repair
-------------------

Taking out the hold cells' own delay (cells and the wires between them) from
each end's slack gives an estimate of its slack before repair. It leaves out
the change of load and slew. The ends are those whose worst path at FF, in
the worse of the two modes, holds a hold cell (3,907 ends, every hold cell
among them). Slack before repair, in ps:

==================== ===== ========= ========== ======== ======= ========== ==========
class                ends  below -40 -40 to -20 -20 to 0 0 to 15 15 or more worst (ps)
==================== ===== ========= ========== ======== ======= ========== ==========
``cr_``              532   48        422        58       0       4          -48.3
``dec_``             968   0         0          0        0       968        +26.9
scan                 686   2         2          5        675     2          -58.2
ring                 18    0         0          11       7       0          -10.4
partition and others 1,703 0         0          198      1,376   129        -9.7
==================== ===== ========= ========== ======== ======= ========== ==========

Minimum delays
--------------

The block assumes the following minimum delays, each against the mean clock
arrival at its own port registers:

============================= ================= ================================
interface                     minimum delay     clock
============================= ================= ================================
``cr_`` inputs                0 ps              ``clk``
``dec_`` outputs              0 ps              ``clk``
``ring_in_*``, ``ring_out_*`` 0 ps              ``ring_clk``
``scan_in``, ``scan_out``     0 ps (shift mode) ``clk`` or ``ring_clk`` by chain
``rst_n``, ``ring_rst_n``     no hold check     asynchronous
============================= ================= ================================

The port budgets stay as they are. If the chip guaranteed a larger minimum
delay at these ports, the hold cells on port paths could go, smallest first,
as long as every end that a cell serves kept its present slack. Counted with
the delays above (an estimate):

============= ======= ======== ==== ==== =====
minimum delay ``cr_`` ``dec_`` scan ring all
============= ======= ======== ==== ==== =====
20 ps         238     486      1    6    731
40 ps         725     971      6    18   1,720
60 ps         1,198   1,119    8    18   2,343
============= ======= ======== ==== ==== =====

A chip minimum changes nothing on the scan hops or at the partition pins,
which hold 2,930 of the cells. Those follow from the layout's 15 ps margin,
and of all 5,780 cells 4,763 could go with every end kept at 0 ps or more at
sign-off. A lower margin at the clock stage, or a route-stage repair against
sign-off's own timing, would remove more cells than any chip minimum. Neither
was tried.

Not checked
-----------

The figures before repair and the cells that could go are estimates from the
repaired layout, not from a layout built without them. Hold at SS and the TT
corner were not studied. The figure of about 4,200 hold cells given before
this count came from an earlier layout (top_final_8).
