Timing models against each level's own timing, and clock insertion
====================================================================

The partition and the block each hand on a Liberty timing model per corner,
``dmp_part_{SS,TT,FF}.lib`` and ``dmp_top_{SS,TT,FF}.lib``, written by their
view scripts in a session of one corner from the constraints without driving
cells. ``make model-check`` times each level again at each corner, from its
final layout with its parasitics, the corner's kit libraries, the register
file's view (and at the top the partition's model of that corner) and its
constraints in functional mode, and reads the same arcs from the model
through a one-instance wrapper in the timer. Every figure below comes from
the layouts of commit f2adc20 (``build/part/final/dmp_part.odb``,
``build/top/5_final.odb`` and their SPEF files), checked at the working tree
of commit 818e1e5.

Both sides are evaluated at the point the models were characterized at: an
ideal edge (0 ps slew) at every input and clock pin, since the view
sessions have no driving cell, and no load outside the pins (0 fF), which is
the first index of every output table (the model's own pin capacitance).
Port delays are taken from the ideal clock edge at the pin and the clock
uncertainty is left out, so each figure is the arc itself: setup and hold
as the margin against the clock pin's edge, clock to output as the arrival
after it, and insertion as the clock tree arcs. The models write their
setup and hold arcs with the 5% derate already applied, but their delay and
clock tree arcs without it. The wrapper therefore reads the model under the
level's own constraints, as the next level up does, which puts the derate
on the delay arcs only. The insertion figures are compared without any
derate. An arc fails when it is off by more than 5% of the level's figure or
10 ps, whichever is larger, and a missing arc or an unparsed figure fails
the check.

Partition
---------

The partition's models match its own timing at every corner. The largest
difference is +0.34 ps at SS, +0.40 ps at TT and +0.36 ps at FF (the late
clock to output of ``dec_block_start``), which is the output pin's own
capacitance counted once more by the wrapper. Setup and hold are the worse
of the rising and falling data edges, the late clock to output is the
later edge and the early one the earlier. The insertion arcs span every
register clock pin, the register files' included, whose pins take the
latest edge (254.2 ps at SS). Figures that involve the register files rest
on their typical-only view and are estimates.

================ ====================== ======== ======== ==== ======== ======== ==== ======== ======== ====
port             arc                    SS level SS model diff TT level TT model diff FF level FF model diff
================ ====================== ======== ======== ==== ======== ======== ==== ======== ======== ====
cr_data[0]       setup                  -42.8    -42.8    +0.0 -43.3    -43.3    +0.0 -39.5    -39.5    +0.0
cr_data[0]       hold                   109.9    109.9    +0.0 89.6     89.6     +0.0 78.6     78.6     +0.0
cr_data[63]      setup                  -44.6    -44.6    +0.0 -44.4    -44.4    +0.0 -40.1    -40.1    +0.0
cr_data[63]      hold                   111.8    111.8    +0.0 90.1     90.1     +0.0 79.2     79.2     +0.0
cr_valid         setup                  67.5     67.5     +0.0 40.3     40.3     +0.0 29.6     29.6     +0.0
cr_valid         hold                   120.3    120.3    +0.0 94.0     94.0     +0.0 81.5     81.5     +0.0
cr_block_start   setup                  47.0     47.0     +0.0 27.5     27.5     +0.0 19.1     19.1     +0.0
cr_block_start   hold                   120.2    120.2    +0.0 95.1     95.1     +0.0 82.6     82.6     +0.0
rst_n            setup                  -42.3    -42.3    +0.0 -41.7    -41.7    +0.0 -39.5    -39.5    +0.0
rst_n            hold                   111.8    111.8    +0.0 89.9     89.9     +0.0 79.3     79.3     +0.0
ring_in_data[0]  setup                  102.3    102.3    +0.0 68.4     68.4     +0.0 52.0     52.0     +0.0
ring_in_data[0]  hold                   -2.1     -2.1     +0.0 2.8      2.8      +0.0 4.5      4.5      +0.0
ring_in_data[31] setup                  318.1    318.1    +0.0 216.8    216.8    +0.0 161.8    161.8    +0.0
ring_in_data[31] hold                   12.1     12.1     +0.0 14.9     14.9     +0.0 15.3     15.3     +0.0
ring_in_valid    setup                  559.7    560.0    +0.3 384.3    384.5    +0.2 286.8    287.0    +0.1
ring_in_valid    hold                   12.8     12.8     +0.0 15.4     15.4     +0.0 15.3     15.3     +0.0
ring_rst_n       setup                  40.8     40.8     +0.0 22.5     22.5     +0.0 13.4     13.4     +0.0
ring_rst_n       hold                   9.9      9.9      +0.0 13.6     13.6     +0.0 14.7     14.7     +0.0
scan_in[0]       setup                  -54.4    -54.4    +0.0 -48.2    -48.2    +0.0 -43.5    -43.5    +0.0
scan_in[0]       hold                   122.1    122.1    +0.0 98.6     98.6     +0.0 82.7     82.7     +0.0
scan_in[8]       setup                  27.6     27.7     +0.0 16.5     16.5     +0.0 12.0     12.0     +0.0
scan_in[8]       hold                   17.8     17.8     +0.0 17.1     17.1     +0.0 15.2     15.2     +0.0
dec_data[0]      clock to output, late  316.6    316.9    +0.3 228.5    228.9    +0.3 178.2    178.5    +0.2
dec_data[0]      clock to output, early 270.5    270.5    -0.0 196.7    196.7    +0.0 153.5    153.5    +0.0
dec_data[223]    clock to output, late  311.9    312.1    +0.2 225.6    225.8    +0.2 176.2    176.4    +0.2
dec_data[223]    clock to output, early 266.1    266.1    -0.0 193.8    193.8    +0.0 151.4    151.4    +0.0
dec_valid        clock to output, late  328.1    328.3    +0.3 237.7    238.0    +0.3 185.8    186.0    +0.2
dec_valid        clock to output, early 283.3    283.3    -0.0 206.9    206.9    -0.0 161.8    161.8    +0.0
dec_block_start  clock to output, late  349.7    350.1    +0.3 252.7    253.0    +0.3 195.8    196.1    +0.3
dec_block_start  clock to output, early 304.4    304.4    -0.0 220.3    220.3    +0.0 171.2    171.2    +0.0
cfg_ready        clock to output, late  347.4    347.7    +0.3 251.7    252.1    +0.3 197.8    198.2    +0.3
cfg_ready        clock to output, early 294.8    294.8    -0.0 216.8    216.8    +0.0 170.0    170.0    +0.0
ring_out_data[0] clock to output, late  209.3    209.6    +0.3 147.9    148.0    +0.1 112.0    112.1    +0.2
ring_out_data[0] clock to output, early 179.8    179.7    -0.1 128.2    128.2    -0.0 97.8     97.8     +0.0
ring_out_valid   clock to output, late  197.7    198.0    +0.2 140.2    140.4    +0.2 106.8    107.0    +0.2
ring_out_valid   clock to output, early 169.6    169.6    -0.1 121.3    121.3    -0.0 93.2     93.2     +0.0
scan_out[0]      clock to output, late  318.6    318.9    +0.3 231.6    232.0    +0.4 181.4    181.7    +0.3
scan_out[0]      clock to output, early 272.0    272.0    -0.0 199.6    199.6    +0.0 156.7    156.7    +0.0
scan_out[8]      clock to output, late  191.6    191.7    +0.2 136.5    136.6    +0.1 104.5    104.6    +0.1
scan_out[8]      clock to output, early 165.3    165.2    -0.1 118.5    118.5    -0.0 91.3     91.3     +0.0
clk              insertion, least       176.2    176.2    +0.0 132.2    132.2    +0.0 105.9    105.9    +0.0
clk              insertion, most        254.2    254.2    +0.0 188.8    188.8    +0.0 151.5    151.5    +0.0
ring_clk         insertion, least       59.1     59.1     +0.0 44.7     44.7     +0.0 36.4     36.4     +0.0
ring_clk         insertion, most        65.2     65.2     +0.0 49.3     49.3     +0.0 40.4     40.4     +0.0
================ ====================== ======== ======== ==== ======== ======== ==== ======== ======== ====

Block
-----

The block's models in ``build/top/views`` fail the check at every corner, by
up to 195 ps (``ring_in_valid`` setup at SS):

.. code-block:: text

   model: FAIL top SS ring_in_valid setup_fall: model 525.49 ps, level 720.34 ps, off by -194.85 ps (bound 36.0 ps)
   model: FAIL top SS dec_data[1791] out_max_fall: model 818.73 ps, level 723.50 ps, off by +95.23 ps (bound 36.2 ps)
   model: FAIL top SS clk sink_insertion_max: model 582.89 ps, level 539.89 ps, off by +43.00 ps (bound 27.0 ps)

These models are stale. They were written on 22 December at 23:42, before
the top's clock trees were rebalanced and before the register files' clocks
were gated and the top's supply grid was redrawn, and no later run rewrote
them: ``make signoff`` builds the top's GDS but not ``top-views``, and the
release run left no top views at all. The abstract written with them still
carries the old M8 and M9 straps (1.6 um at a 43.2 um pitch, where the final
layout has 2 um every 6 um), and their copy of the constraints lacks the
layout's hold padding of the carrier-recovery inputs. Written afresh by the
unchanged view script from the final layout (``make model-top-views``, into
``build/models/top_views``), the block's models match its timing within
1.3 ps at every corner:

================== ====================== ======== ======== ====== ======== ======== ====== ======== ======== ======
port               arc                    SS level SS model diff   TT level TT model diff   FF level FF model diff
================== ====================== ======== ======== ====== ======== ======== ====== ======== ======== ======
cr_data[0]         setup                  -236.6   -236.6   +0.0   -209.4   -209.4   +0.0   -190.4   -190.4   +0.0
cr_data[0]         hold                   389.3    389.3    +0.0   312.1    312.1    +0.0   268.6    268.6    +0.0
cr_data[511]       setup                  -228.2   -228.2   +0.0   -202.5   -202.5   +0.0   -185.0   -185.0   +0.0
cr_data[511]       hold                   380.5    380.5    +0.0   305.6    305.6    +0.0   263.5    263.5    +0.0
cr_valid[0]        setup                  -276.4   -276.4   +0.0   -228.0   -228.0   +0.0   -195.8   -195.8   +0.0
cr_valid[0]        hold                   403.2    403.2    +0.0   320.8    320.8    +0.0   274.8    274.8    +0.0
cr_block_start[7]  setup                  -236.4   -236.4   +0.0   -206.7   -206.7   +0.0   -184.3   -184.3   +0.0
cr_block_start[7]  hold                   385.5    385.5    +0.0   306.2    306.2    +0.0   260.2    260.2    +0.0
rst_n              setup                  229.3    -258.6   -487.9 175.9    -200.2   -376.2 149.0    -163.2   -312.2
rst_n              hold                   none     none            none     none            none     none
ring_in_data[0]    setup                  42.2     42.2     +0.0   20.1     20.1     +0.0   7.8      7.8      +0.0
ring_in_data[0]    hold                   156.8    156.8    +0.0   126.4    126.4    +0.0   108.8    108.8    +0.0
ring_in_data[31]   setup                  731.0    731.0    +0.0   486.8    486.8    +0.0   363.2    363.2    +0.0
ring_in_data[31]   hold                   288.6    288.6    +0.0   226.8    226.8    +0.0   190.6    190.6    +0.0
ring_in_valid      setup                  772.0    772.0    +0.0   496.4    496.4    +0.0   361.7    361.7    +0.0
ring_in_valid      hold                   289.2    289.2    +0.0   227.3    227.3    +0.0   189.9    189.9    +0.0
ring_rst_n         setup                  189.9    -150.3   -340.2 137.7    -122.5   -260.3 107.8    -106.0   -213.8
ring_rst_n         hold                   none     none            none     none            none     none
scan_in[0]         setup                  none     none            none     none            none     none
scan_in[0]         hold                   none     none            none     none            none     none
scan_in[80]        setup                  none     none            none     none            none     none
scan_in[80]        hold                   none     none            none     none            none     none
dec_data[0]        clock to output, late  658.5    659.1    +0.6   502.1    502.8    +0.7   413.6    414.3    +0.7
dec_data[0]        clock to output, early 569.0    569.0    -0.0   435.3    435.3    +0.0   359.2    359.2    +0.0
dec_data[1791]     clock to output, late  723.5    724.3    +0.8   547.0    547.7    +0.7   447.3    447.9    +0.6
dec_data[1791]     clock to output, early 616.1    616.1    +0.0   468.6    468.6    +0.0   385.2    385.2    +0.0
dec_valid[7]       clock to output, late  733.6    734.4    +0.8   548.8    549.5    +0.8   442.5    443.1    +0.6
dec_valid[7]       clock to output, early 630.1    630.1    +0.0   474.1    474.1    +0.0   384.3    384.3    -0.0
dec_block_start[0] clock to output, late  656.1    656.8    +0.6   496.6    497.2    +0.6   405.0    405.7    +0.7
dec_block_start[0] clock to output, early 569.7    569.7    +0.0   432.4    432.4    +0.0   353.3    353.3    +0.0
ring_out_data[0]   clock to output, late  1008.7   1008.8   +0.1   727.8    728.4    +0.6   580.0    580.1    +0.1
ring_out_data[0]   clock to output, early 866.0    865.9    -0.1   646.4    646.4    +0.0   505.6    505.6    -0.0
ring_out_data[31]  clock to output, late  1059.9   1060.9   +0.9   757.8    758.7    +0.9   594.5    594.7    +0.2
ring_out_data[31]  clock to output, early 908.0    907.9    -0.1   670.7    670.7    +0.0   520.6    520.6    +0.0
ring_out_valid     clock to output, late  1015.8   1016.5   +0.7   737.2    738.2    +1.0   579.1    579.6    +0.5
ring_out_valid     clock to output, early 894.8    894.7    -0.1   657.1    657.1    +0.0   514.2    514.2    -0.0
scan_out[0]        clock to output, late  727.2    727.8    +0.6   546.5    547.2    +0.8   442.2    442.9    +0.7
scan_out[0]        clock to output, early 630.6    630.6    +0.0   475.4    475.4    +0.0   386.3    386.3    +0.0
scan_out[80]       clock to output, late  1325.7   1326.0   +0.3   950.9    951.7    +0.8   749.3    750.6    +1.3
scan_out[80]       clock to output, early 1144.0   1143.9   -0.1   845.0    845.0    -0.0   653.9    653.9    +0.0
clk                insertion, least       440.8    440.8    +0.0   345.3    345.3    +0.0   290.3    290.3    +0.0
clk                insertion, most        539.9    539.9    +0.0   419.1    419.1    +0.0   350.8    350.8    +0.0
ring_clk           insertion, least       338.7    338.7    +0.0   258.8    258.8    +0.0   212.3    212.3    +0.0
ring_clk           insertion, most        369.3    369.3    +0.0   282.9    282.9    +0.0   235.8    235.8    +0.0
================== ====================== ======== ======== ====== ======== ======== ====== ======== ======== ======

Two kinds of difference remained in the fresh models. Each reset's release
(``rst_n``, ``ring_rst_n``) is bounded at the top by ``set_max_delay
-ignore_clock_latency`` of one period, which a Liberty check arc cannot
hold. The model gave the plain setup at the reset synchronizer, with the
clock latency counted, 488 ps (``rst_n``) and 340 ps (``ring_rst_n``)
looser at SS than the bound (table above), so a chip timed with it would
pass a release that the block's own constraints fail. The cause is the
bound, which no check arc can carry, so the block's views are now written
without any check at the two resets (their constraints add a false path from
them), and the comparison takes the same constraints, so the arcs are
absent on both sides and the check lists them as such. The hand-off
constraints keep the bound, and the chip must apply it at those pins. With
that change the models were written again (``make top-views``) and the check
passed with the same largest differences. The scan ports are false
paths in functional mode. The model keeps the false path from ``scan_in``
and has no arc there, but it drops the one to ``scan_out`` (the timer warns
that a model keeps no exception with ``-to``), so it carries a clock to
output arc that the mode does not time. That arc matches the level's path
with the exception lifted (above), and it can only make the chip's timing
tighter.

========== ======================= ======================= =======================
level      SS largest difference   TT largest difference   FF largest difference
========== ======================= ======================= =======================
partition  +0.34 ps                +0.40 ps                +0.36 ps
block      -194.85 ps (fails)      -123.23 ps (fails)      -80.30 ps (fails)
block, new +0.94 ps                +1.13 ps                +1.32 ps
========== ======================= ======================= =======================

Clock insertion for the chip's balancing
----------------------------------------

``make clock-insertion`` reads the rising-edge latency of every register
clock pin from the block's ``clk`` and ``ring_clk`` pins, without the derate
and from an ideal edge at the pin. The partitions' registers are read in the
flat hierarchy (the top's netlist with each copy of the partition's netlist
and its SPEF under its instance path), and the partition's own insertion
from its pins in the partition alone. Functional and shift modes give the
same figures to 0.1 ps at every corner, so one table serves both (figures
in ps). Register file clock pins are listed apart, and their figures are
estimates.

========= ============================== ======== ========= ========= =========
clock     registers                      corner   least     mean      most
========= ============================== ======== ========= ========= =========
clk       top, 6,733 flip-flops          SS       496.5     530.7     538.6
clk       top, 6,733 flip-flops          TT       384.9     410.8     417.8
clk       top, 6,733 flip-flops          FF       320.9     342.8     349.6
clk       partitions, 54,504 flip-flops  SS       438.8     471.5     514.6
clk       partitions, 54,504 flip-flops  TT       343.9     369.8     399.8
clk       partitions, 54,504 flip-flops  FF       289.3     311.9     334.1
clk       partitions, 64 register files  SS       471.7     520.6     532.9
clk       partitions, 64 register files  TT       368.5     404.2     413.6
clk       partitions, 64 register files  FF       309.9     337.8     345.8
ring_clk  top, 125 flip-flops            SS       346.7     365.2     369.3
ring_clk  top, 125 flip-flops            TT       265.4     278.6     282.6
ring_clk  top, 125 flip-flops            FF       218.6     228.6     232.8
ring_clk  partitions, 1,296 flip-flops   SS       338.5     354.8     363.8
ring_clk  partitions, 1,296 flip-flops   TT       258.5     273.0     282.6
ring_clk  partitions, 1,296 flip-flops   FF       212.1     225.5     235.7
========= ============================== ======== ========= ========= =========

The partition alone, from its own pins (figures in ps):

========= ======================== ======== ========= ========= =========
clock     registers                corner   least     mean      most
========= ======================== ======== ========= ========= =========
clk       6,813 flip-flops         SS       176.2     195.3     235.8
clk       6,813 flip-flops         TT       132.2     147.0     175.1
clk       6,813 flip-flops         FF       105.9     119.2     139.9
clk       8 register files         SS       209.1     244.4     254.2
clk       8 register files         TT       156.7     181.4     188.8
clk       8 register files         FF       126.4     145.1     151.5
ring_clk  162 flip-flops           SS       59.1      63.9      65.2
ring_clk  162 flip-flops           TT       44.7      48.3      49.3
ring_clk  162 flip-flops           FF       36.4      39.3      40.4
========= ======================== ======== ========= ========= =========

The eight partitions differ by 6.2 ps in their ``clk`` mean and 15.1 ps in
their ``ring_clk`` mean at SS (``u_part5`` earliest and ``u_part7`` latest
on ``ring_clk``). Every register of the block takes the ``clk`` edge between
438.8 and 538.6 ps at SS, where the fresh block model's clock tree arcs give
440.8 to 539.9 ps, since they read the partitions through their models.

Commands
--------

.. code-block:: text

   make model-check THREADS=4
   make model-check-selftest THREADS=4
   make model-top-views THREADS=4
   make model-check THREADS=4 MODEL_DIR=build/models/fresh MODEL_TOP_MODELS=build/models/top_views
   make clock-insertion THREADS=4

``model-check`` writes the figures of every session under
``build/models/runs`` and the full tables, both edges of every arc, to
``build/models/model_check.rst``. ``model-check-selftest`` scales the tables
of one output pin (``dec_data[0]``) of the partition's slow model by 1.2,
and the check fails on it as it should (``model 380.25 ps, level 316.57 ps,
off by +63.68 ps``).

What failed or went unchecked
-----------------------------

``make model-check`` failed on the block's models in ``build/top/views``
until ``make top-views`` rewrote them from the final layout. After that it
passed at every corner with the largest differences of the fresh models
above (``model: pass, 6 level and corner runs``). To keep the block's views
from going stale again, ``model-check`` now builds ``top-views`` and
``part-views`` first, and the project's own checks in ``make signoff`` run
``model-check`` and ``clock-insertion``. The check times a few ports of each interface, not every port,
and at one slew and load. Hold of the resets at the top and setup and hold
of its scan inputs are not timed in functional mode at either side, and the
shift mode's arcs are not modelled, since the views are written in
functional mode only.
