Release 1.2: spare cells, shift-mode models and clock skew (run spares_1)
=========================================================================

The job after release 1.1: spare cells for metal-only changes at both
levels, timing models in shift mode, and the cause of the flip-flop skew
that release 1.1 read. The RTL is frozen at 5ca3259 and was not changed;
port budgets, uncertainties, OCV, corners and the locked limits are
unchanged.

Spare plan
----------

A group is one ``SDFHx1``, ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AOI22x1`` and ``XOR2x2`` in LVT, at the drives that each level's logic
mostly uses, with a ``TIELOx1`` and ``TIEHIx1`` of its own: 3.888 um of row,
1.050 um2. The reach is 20 um along x plus y: each um to a spare costs about
0.9 ps at SS on an x1 driver, so the reach adds at most about 18 ps a net,
and half the reach would take about four times the groups, over the 2%
that spares may take. The derivation and the placing rule are in the
specification (Floorplan, Spare cells).

The groups are placed by ``flow/spares.tcl`` right after global placement,
ahead of the scan chains and the clock tree: one at the middle of each
region's cells, then one at a time where the most uncovered cells lie, until
every 1 um bin with a cell or a row lies within 17 um of a group. Each is
then fixed from the first legalization on, and the combinational spares,
ties and tie nets are kept from every repair. The flip-flops take the
ungated ``clk`` tree (``ring_clk`` beside a ring node) and join their
band's scan chain. A first attempt with an OAI22 as well gave 74 groups at
the top, 1.9% of its cells' area, so the group keeps only the AOI22; a
first aim of 16 um on 2 um bins left 13 partition cells 20.0 to 21.3 um
from a kind (hold cells and the register files' clock gates, which the
clock tree stage places by the macros' clock pins), so the bins are 1 um and
every row counts.

The first sign-off run of the spared partition (before the clock change
below) passed every check, equivalence, structure and gate-level
simulation included: the spares need no entry in the sign-off
configuration.

Counts and coverage
-------------------

``make spares-part spares-top`` on the release 1.2 layouts:

The largest distance from a standard cell to a spare of each kind, in um:

========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ========= ===== =========
level     groups cells flop  inv   buf   nand2 nor2  aoi   xor   area      share unchanged
========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ========= ===== =========
dmp_part  39     351   17.74 17.79 17.87 17.90 17.95 17.96 17.82 40.9 um2  0.85% 351
dmp_top   72     648   17.90 18.50 18.50 18.52 18.58 18.25 18.33 75.6 um2  1.75% 648
========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ========= ===== =========

The share is of the level's other standard-cell area (limit 2%), and the
last column counts the spares whose cell, place and orientation in the
final DEF are those of the placed DEF.

.. code-block:: text

   spares: PASS dmp_part: 39 groups, 351 spares, every cell within 17.96 um of each of 7 kinds (limit 20 um), area 40.9 um2 = 0.85% (limit 2%)
   spares: 351 spares of 2_place.def unchanged in dmp_part.def
   spares: PASS dmp_top: 72 groups, 648 spares, every cell within 18.58 um of each of 7 kinds (limit 20 um), area 75.6 um2 = 1.75% (limit 2%)
   spares: 648 spares of 2_place.def unchanged in dmp_top.def

The groups by region are front 10, buffer 2, merge 23, output 3 and ring 1
in the partition, and 70 over the eight spine regions, aligner 1 and ring 1
at the top. The check was seen to fail on the partition with its most
needed group taken out (``make spares-selftest``, 1,098 to 1,192 cells
beyond 20 um a kind), and its unchanged-since-placement part on a copy of
the final DEF with one spare moved by one site.

.. figure:: ../doc/images/dmp_part_spares.png
   :width: 300px

   ``dmp_part`` with its 39 spare groups (red) and their 20 um reach
   (yellow), from the final DEF by ``make pictures``.

.. figure:: ../doc/images/dmp_top_spares.png
   :width: 700px

   ``dmp_top`` with its 72 spare groups in the spine band.

Cost
----

The spares' own power in the sign-off power runs (typical corner, workload)
is 49.6 uW in each partition (0.17% of it), nearly all the clock pins of its
39 flip-flops, and 0.34 uW of it leakage. The top's 72 groups take 92.5 uW (0.63 uW
leakage), 0.47% of its own cells' 19.5 mW, so the block's 384 groups take
about 0.49 mW of its 251.9 mW (0.19%). The area is 40.9 um2 in each
partition and 75.6 um2 at the top, 403 um2 in the block (0.93% of its
standard-cell area).

Clock skew
----------

The figure is the spread of the clock arrival over each level's own
flip-flops at SS in functional mode, without the derate (``make clock-part
clock-top`` on the final DEF and SPEF). Measured on both releases stage by
stage and on the same parasitics:

=================================== ========= ========= ========= ========= ========= =========
stage                               part 1.0  part 1.1  part 1.2  top 1.0   top 1.1   top 1.2
=================================== ========= ========= ========= ========= ========= =========
clock tree (placement estimates)    53.9      61.7      9.9 (a)   20.0      36.3
routed, sign-off's extractor        48.4      56.4      12.0 (a)  27.6      37.1
final, as each release reads it     49.0      56.4      14.7      18.5      37.1      37.2
=================================== ========= ========= ========= ========= ========= =========

(a) on release 1.1's placement with the change below.

Partition. After the tree is built, the clock tree stage hangs a buffer for
each register file two levels above the nearest ungated leaf, and nothing
rebalanced the tree after. The eight register files share their nearest
flip-flops, so in release 1.1 all eight buffers landed on one BUFx4 net of
the tree, ``clknet_4_4_0_clk``, sized for its own loads: 27.6 fF, 95.6 ps of
slew, and the 19 flip-flops behind it arrived at 273 to 281 ps against 224
to 237 ps for the rest. Release 1.0 had the same fault with a 6 and 2 split,
which gave its 49.0 ps. Neither the extractor change (-0.6 ps on release
1.0) nor the timer setting or margins shaped the tree. The fix hangs the
macro buffers on a branch buffer of their own beside that net's driver,
fed from its input. Skew fell to 14.7 ps, and the register files are now
clocked about 34 ps earlier at SS (mean 528.1 ps from the block's pin,
against 562.5 ps).

Top. Sign-off's extractor adds 9.1 ps (release 1.0 re-timed on it reads
27.6 ps, not 18.5), and the new ECO stage adds nothing (no cell on a clock
net changed after routing). The rest is the tree: the lane-group trees of
columns 3 and 4, which hold the aligner's flip-flops (85 and 134 sinks
against about 44), came out one level deeper, so those columns arrive about
22 ps late. Taking one delay stage off the late column's chain balanced
them (30.3 ps after routing), but cost 47 ps of setup on the paths into the
aligner, whose late clock they use (top setup on the flow's extraction
156.3 to 110.1 ps), beyond the job's 10 ps allowance. That change was
left out, and the top reads 37.2 ps, as release 1.1; the sign-off clock
checks pass.

The partition change moved the top's placement, whose worst aligner path
then read 128.4 ps. The top's ECO stage now repairs setup up to 160 ps on
the extracted wires (three endpoints, 105 buffers and 30 resized cells), and
the top reads 157.3 ps.

The ``ring_clk`` tree of the top came out later than in release 1.1 (383.6
to 475.6 ps at the tree stage, against 325.3 to 407.3 ps), with the ring
group's spare flip-flop as its 134th sink in the spine's middle. Its cause
was not traced further; the ring ports have 4.5 ns budgets in a 10 ns
period, and the sign-off clock and slack checks pass.

Shift-mode models
-----------------

Each level now has Liberty models in shift mode at SS, TT and FF beside the
functional ones, written with the ungated copies of the sequential
libraries and ``scan_en`` and ``test_mode`` held high. ``make model-check``
compares both modes with each level's own timing, within the larger of 5%
and 10 ps (the same bound as before, now for both modes):

========= ====== ========= ========= =========
level     mode   SS        TT        FF
========= ====== ========= ========= =========
partition func   +0.45 ps  +0.36 ps  +0.32 ps
partition shift  +0.55 ps  +0.42 ps  +0.34 ps
block     func   +1.94 ps  +1.48 ps  +1.21 ps
block     shift  +2.58 ps  +1.86 ps  +1.50 ps
========= ====== ========= ========= =========

The self-test fails on a functional model with one pin's tables scaled by
1.2 (+69.5 ps) and on a shift model so changed (+37.1 ps). At the block, a
functional model given as the shift model fails with 324 missing arcs; at
the partition the two modes' models differ by under 0.2 ps, so that case
cannot be told there.

Release 1.1 against release 1.2
-------------------------------

Generated by ``scripts/release_compare.py`` from release 1.1's clean-run
sign-off reports (commit 2193249) and the whole sign-off runs of the release
1.2 layouts, with the hold-cell logs of ``make hold-cells-part`` and ``make
hold-cells-top`` on each release's layouts. Placed cells and area include
the spares; without them the partition has 27,676 placed cells (4,831.3 um2)
and the top 26,287 (4,319.4 um2).

======== =================================== =========== ===========
level    figure                              release 1.1 release 1.2
======== =================================== =========== ===========
dmp_part hold cells                          1,022       998        
dmp_part hold cells, ``cr_``                 173         146        
dmp_part hold cells, ``dec_``                0           0          
dmp_part hold cells, scan                    122         102        
dmp_part hold cells, ring                    1           1          
dmp_part hold cells, regfile                 544         456        
dmp_part hold cells, others                  182         293        
dmp_part placed cells                        27,731      28,027     
dmp_part standard-cell area (um2)            4,845.2     4,872.3    
dmp_part leakage (mW)                        1.078       1.077      
dmp_part workload power (mW)                 28.96       29.05      
dmp_part setup WNS func SS (ps)              +61.9       +70.8      
dmp_part hold WNS func SS (ps)               +28.6       +29.8      
dmp_part setup WNS func TT (ps)              +280.8      +284.8     
dmp_part hold WNS func TT (ps)               +17.0       +16.6      
dmp_part setup WNS func FF (ps)              +331.3      +335.8     
dmp_part hold WNS func FF (ps)               +10.4       +9.7       
dmp_part setup WNS shift SS (ps)             +819.6      +818.7     
dmp_part hold WNS shift SS (ps)              +28.6       +29.8      
dmp_part setup WNS shift TT (ps)             +866.7      +866.2     
dmp_part hold WNS shift TT (ps)              +17.0       +16.6      
dmp_part setup WNS shift FF (ps)             +892.5      +892.0     
dmp_part hold WNS shift FF (ps)              +10.4       +9.7       
dmp_top  hold cells                          1,732       1,500      
dmp_top  hold cells, ``cr_``                 1,260       1,160      
dmp_top  hold cells, ``dec_``                3           27         
dmp_top  hold cells, scan                    26          30         
dmp_top  hold cells, ring                    25          28         
dmp_top  hold cells, regfile                 0           0          
dmp_top  hold cells, others                  418         255        
dmp_top  placed cells                        26,422      26,935     
dmp_top  standard-cell area (um2)            4,324.8     4,395.0    
dmp_top  leakage (mW)                        0.079       0.086      
dmp_top  workload power (mW)                 251.02      251.93     
dmp_top  setup WNS func SS (ps)              +157.1      +157.4     
dmp_top  hold WNS func SS (ps)               +24.1       +27.1      
dmp_top  setup WNS func TT (ps)              +307.1      +311.3     
dmp_top  hold WNS func TT (ps)               +12.5       +13.9      
dmp_top  setup WNS func FF (ps)              +358.7      +362.9     
dmp_top  hold WNS func FF (ps)               +6.0        +6.7       
dmp_top  setup WNS shift SS (ps)             +175.0      +180.0     
dmp_top  hold WNS shift SS (ps)              +24.1       +27.1      
dmp_top  setup WNS shift TT (ps)             +358.7      +363.3     
dmp_top  hold WNS shift TT (ps)              +12.5       +13.9      
dmp_top  setup WNS shift FF (ps)             +460.0      +464.1     
dmp_top  hold WNS shift FF (ps)              +6.0        +6.7       
block    hold cells (top and 8 partitions)   9,908       9,484      
block    placed cells (top and 8 partitions) 248,270     251,151    
block    standard-cell area (um2)            43,086.1    43,373.3   
block    leakage (mW, top and 8 partitions)  8.705       8.699      
block    workload power (mW)                 251.02      251.93     
======== =================================== =========== ===========

Sign-off runs
-------------

Both levels give SIGNOFF PASS in whole runs with ``--record`` on the
release 1.2 layouts (29 checks at the partition, 30 at the top, the record
check itself not applicable in a recording run), and ``runs/signoff.csv``
was renewed by them. A first recording run of the top, started while the
partition's own recording run was still under way, failed ``levels`` (no
run of the partition had judged its GDS when the top's run read it) and
counted no partition in its power (19.6 mW); it was run again alone.

.. code-block:: text

   SIGNOFF PASS dmp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The own checks on these layouts all pass: spares as above, scan shift
through all 9 + 81 chains with the spares in them, flat timing (func
+70.8 / +27.2 ps at SS and +445.5 / +6.7 ps at FF, shift +792.5 / +27.2 and
+878.9 / +6.7 ps, setup / hold), the hand-off read-back (24 read-backs
within 0.4 ps of sign-off), the models as above, and the SLVT share of the
final netlists, 1.51% (partition) and 6.72% (top, against 5.11%; the top's
ECO setup repair took SLVT cells).

Not checked, and weaknesses
---------------------------

- A spare that a change takes is wired by that change; no metal-only change
  has been routed on these layouts yet.
- The top's skew stays at 37.2 ps, for the reason above.
- The cause of the top's later ``ring_clk`` tree was not traced.
- The correlation of the layout's timing with sign-off's (run record
  corr_1) was not run again on these layouts; the hand-off read-back agrees
  within 0.4 ps.
- 27 of the top's hold cells lie on ``dec_`` paths that sign-off reads at
  50.7 ps before repair (release 1.1: 3), placed on the layout timer's
  worse reading of output hold.
