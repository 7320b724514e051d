Worst paths of the signed-off layouts
=====================================

The sign-off reports of the final layouts (commit f2adc20, both levels
SIGNOFF PASS) keep five paths a path group and show output pins only. For
this record the sign-off's own timer script of each level, mode and corner
was rerun on a copy that keeps its inputs and constraints and replaces the
reports with ten paths a group, input pins shown (``make worst-paths
PATHS_SIGNOFF=<release sign-off folder> THREADS=4``, which runs
``scripts/worst_paths.py``). Each path is split into the clock latency at
launch and capture, cell delay, wire delay, uncertainty and the library check.
The worst slacks agree with the sign-off reports to 0.1 ps. Every figure at
a register file rests on its typical-only Liberty view, derated by 10%, and is
an estimate.

Partition
---------

At SS in func mode the three worst setup ends are bits 22, 24 and 25 of
lane 0's record register, all from the lane's gain register. The path is 26
cells of metric scaling (a carry chain of full adders) with 822 ps of cell
delay against 5.5 ps of wire delay, and its capture clock is 35.9 ps earlier
than its launch. Logic depth limits it. More margin would come from the
capture register's clock (a useful-skew target of about 30 ps on the record
registers, which take no other critical path) or from splitting the multiply
before the compare. In shift mode the worst setup ends are the crossing
bounds of the status and configuration transfers (``set_max_delay`` of one
core period, +812 ps), since every core path has a 10 ns period.

At FF the three worst hold ends are scan hops: a front-end record bit into
its neighbour's SI (+10.6 ps), a status holding bit into a buffer counter
(+11.1 ps) and a ring counter hop (+11.2 ps). Each is one flip-flop's
clock-to-output (29 ps) against 7 to 18 ps of skew between two leaves of the
tree, 8 ps of uncertainty and 5 to 6.5 ps of hold time. The chain order by
location decides them. The next step would be one hold cell on each hop under
15 ps, or a chain order that keeps a hop within one leaf buffer.

The register files are far from the limit. The read arc (clock to
``rdata_out``) takes 239.8 ps at SS and 196.2 ps at FF after the derate, and
the worst read path has +504 ps of setup. The worst write path, the write
mask from the front end, has +279 ps of setup at SS. The worst hold into a
register file is the read enable from the drain half register at +19.6 ps,
against the view's 50 ps hold time.

Top
---

At SS the two worst setup ends (+140.4 ps in both modes) are the two stages
of the core reset synchronizer. ``rst_n`` is bounded by one core period with
``-ignore_clock_latency``, but its input delay counts from the mean clock
arrival (589.8 ps), while the capture side takes no latency. The path itself
is 255 ps (15 buffers across the spine), so the bound is pessimistic by the
insertion delay. A bound from the pin edge alone would read about +730 ps.
The worst register path is the aligner's delay setting into its block
counter (+154.0 ps, 26 cells, 690 ps), limited by logic depth.

At FF in func mode the worst hold ends are a scan hop between two output
registers of group 2 (+13.2 ps, 51.2 ps of skew against a 31.7 ps
clock-to-output) and two partition outputs into the top's output registers
(+14.1 and +14.3 ps). For the latter the partition's timing model carries the
partition's own clock tree in its arc (170 ps of the 185 ps data delay), so
the skew column means little there. These ends sit at the layout's 15 ps
hold margin.

In shift mode at FF the worst hold end is ``scan_in[2]`` into the SI of
``g_group[2].u_group.aligned_data[15]`` at +2.1 ps, and the next is
``scan_in[1]`` at +13.2 ps. The scan input counts from the mean clock
arrival (332.0 ps early at FF, at ``g_group[4].u_group.dec_data[140]``),
and the capture register in group 2 takes the edge at 388.6 ps late, so
56.6 ps of skew plus 8 ps of uncertainty and 3.4 ps of hold time must be
covered by the path: one hold cell (31.0 ps), a slew buffer (15.8 ps), the
port driver (10.6 ps) and 12.8 ps of wire.

.. code-block:: text

   dmp_top shift FF hold 1: slack +2.1 ps, scan_in[2] -> g_group[2].u_group.aligned_data[15]$_SDFF_PP0_/SI;
     launch 332.0, capture 388.6, skew +56.6, cells 57.3 in 3, wires 12.8, uncertainty 8.0, library 3.4

Layout times the scan inputs in its own mode (flow), in which their setup is
false but their hold is kept with a minimum input delay of 0, and repairs hold
to a 15 ps margin (``TOP_HOLD_MARGIN``), after global routing only at ends
under that margin (``PNR_HOLD_ARGS``). The carrier-recovery inputs are padded
in that mode against an edge 15 ps earlier, because the router's timer reads
input hold 8 to 14 ps better than sign-off does. The scan inputs have no such
padding. The router's timer on the final database and its extracted
parasitics (``make hold-flow-view``) reads this end at +8.1 ps, and at the
route stage it stood above 15 ps on global-route parasitics, so the
difference between the two timers took most of the margin. Sign-off's shift
mode times the same constraint (minimum 0 against the mean arrival), so the
mode itself adds nothing. Padding the scan inputs in the flow mode as the
``cr_`` inputs are would hold them about 15 ps further from the limit, for a
few more hold cells on the 81 scan inputs (10 carry hold cells now). The hold
cells are counted in the run record of the top's hold cells.

Results
-------

======================= ================ ============================================================ ========== ========== ========== ==========
path                    slack (ps)       start to end                                                 skew (ps)  cells (ps) wires (ps) check (ps)
======================= ================ ============================================================ ========== ========== ========== ==========
part func SS setup 1-3  +61.6 to +62.1   lane 0 ``gain[4]`` to ``record_reg[22]``, ``[24]``, ``[25]`` -35.9      822        5.5        26.2
part func FF hold 1     +10.6            lane 2 ``record_reg[14]`` to ``record_reg[10]``/SI           +18.2      28.8       0.1        6.0
part func FF hold 2     +11.1            status hold bit to a buffer counter/SI                       +17.9      29.0       0.1        4.8
part func FF hold 3     +11.2            ring counter hop (``ring_clk``)                              +7.1       29.8       0.1        6.5
part shift SS setup 1-3 +812.3 to +823.5 status and configuration crossings (max delay)                          121 to 131 0.5        25.5
part shift FF hold 1-3  +10.6 to +11.2   as in func mode
top func SS setup 1, 2  +140.4           ``rst_n`` to both reset synchronizer stages (recovery)                  235        19.6       15.4
top func SS setup 3     +154.0           ``u_aligner.delay[22]`` to ``aligned_blocks[15]``            -72.7      690        20.9       24.1
top func FF hold 1      +13.2            group 2 ``dec_data[127]`` to ``dec_data[160]``/SI            +51.2      31.7       0.2        5.3
top func FF hold 2, 3   +14.1, +14.3     ``u_part3``, ``u_part7`` to the top's output registers       +186, +191 185, 191   0.9        5.3
top shift SS setup 1-3  +140.4, +784.7   as in func mode, then a status crossing
top shift FF hold 1     +2.1             ``scan_in[2]`` to group 2 ``aligned_data[15]``/SI            +56.6      57.3       12.8       3.4
top shift FF hold 2     +13.2            ``scan_in[1]`` to group 1 ``in_data[0]``/SI                  +55.2      73.4       0.1        -2.8
top shift FF hold 3     +13.2            the func mode hop above                                      +51.2      31.7       0.2        5.3
======================= ================ ============================================================ ========== ========== ========== ==========

Flat timing across the hierarchy (``make flat-timing
FLAT_DIR=build/paths/flat THREADS=4``, run with ``-o build/top/5_final.odb``
so that make took the final top as it stands) reads register paths within
and across the partitions, ports aside:

====== ====== ============== ============== =============
mode   corner setup WNS (ps) setup TNS (ps) hold WNS (ps)
====== ====== ============== ============== =============
func   slow   +54.9          0.0            +30.5
func   fast   +434.9         0.0            +10.6
shift  slow   +775.0         0.0            +30.5
shift  fast   +869.1         0.0            +10.6
====== ====== ============== ============== =============

Flat setup at SS (+54.9 ps) is 6.7 ps under the partition's own +61.6 ps,
and flat hold at FF (+10.6 ps) equals the partition's worst scan hop.

Not checked
-----------

The partition's TT corner and the top's TT corner were not split. Without
``-o``, ``make -n flat-timing`` lists the whole rebuild chain, because the
content stamps are only compared when they run, so the flat run was made with
the final top taken as up to date. The useful-skew and scan-padding steps
above were not tried.
