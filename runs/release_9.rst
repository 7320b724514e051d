Release 2.3 from a clean checkout
=================================

Release 2.3 is commit 7736612: revision 3 of the RTL with the balanced
clock trees, the scan chains in the trees' order, the register files
clocked a buffer early and the flow mode's bounds on the two slowest
classes (run records clock_tree_1 and clock_tree_2), on one new layout of
each level. ``signoff/pending`` is empty. It was cloned into a new folder
beside the project's checkout, so that the lock check ran against the
locked limits and testbenches, with an empty build folder, and built and
judged by these commands:

.. code-block:: text

   signoff lock
   make -j2 signoff THREADS=6
   signoff run signoff/dmp_part.toml --release -j 6 --out build/signoff_release/dmp_part
   signoff run signoff/dmp_part_1200.toml --release -j 6 --out build/signoff_release/dmp_part_1200
   signoff run signoff/dmp_top.toml --release -j 6 --out build/signoff_release/dmp_top
   signoff run signoff/dmp_top_1200.toml --release -j 6 --out build/signoff_release/dmp_top_1200
   make handoff THREADS=6
   make hold-cells-part hold-cells-top clock-tree-record slack-classes THREADS=4

The development runs had been run with ``--record`` on the development
build of the same scripts, and ``runs/signoff.csv`` was committed with
their figures (run table entry dev_record_9), so ``record`` passed here.

``lock`` gave LOCK PASS. ``make signoff`` ended without an error in
3,633 s (61 minutes, beside CI), and every own check passed at both
grades. The release runs took 624 s (``dmp_part``), 637 s
(``dmp_part_1200``), 2,190 s (``dmp_top``) and 2,191 s (``dmp_top_1200``),
the two grades side by side. A CI run of the same commit from another
clean clone (``.ci/run`` at three threads) ran beside ``make signoff``: 34
passed, 0 failed, in 2,416 s. The verdict lines of the eight sign-off
runs:

.. code-block:: text

   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels          (--release)
   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt                (--release)
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt           (--release)

The final DEFs are byte-equal to those of the development runs with
``--record``, and ``make handoff`` wrote 33 files with the manifest's
commit ``77366121314abbf8864767d51a0de332acff4803``. The layout pictures,
regenerated from the development build of the same scripts, are the
committed ones.

The project's own checks in ``make signoff`` (excerpts):

.. code-block:: text

   flat 1031 func slow setup wns 216.6 ps tns 0.0 ps hold wns 17.9 ps
   flat 1031 func fast setup wns 532.7 ps tns 0.0 ps hold wns 4.0 ps
   flat 1200 func slow setup wns 80.2 ps tns 0.0 ps hold wns 17.9 ps
   flat 1200 func fast setup wns 396.3 ps tns 0.0 ps hold wns 4.0 ps
   model: pass, 12 level, mode and corner runs                (both grades)
   handoff-sdc: PASS 48 read-backs agree with sign-off within tolerance (largest 1.8 ps)
   FIGURE clock_skew_ps_clk_slow 22.6 / 24.7                  (partition / top, bounds 25 / 30)
   FIGURE clock_skew_ps_clk_fast 14.6 / 25.2
   clock: pass part slow, part fast, top slow, top fast
   SCAN PASS 9 chains, 1802 shifts
   SCAN PASS 81 chains, 1924 shifts
   vt_share: PASS SLVT share 13.29% / 11.09%, at most 28%
   spares: PASS dmp_part: 35 groups, 315 spares, every cell within 18.09 um of each of 7 kinds, 0.79%
   spares: PASS dmp_top: 71 groups, 639 spares, every cell within 18.63 um of each of 7 kinds, 1.75%
   reset-x, reset-x-netlist: nine power-up runs pass on RTL and on the final netlists; reset-x part pass
   power-up-netlist: seeds 1 to 4, part and top at both grades pass; 4 different start states each
   seed 1..4 DELAY-LINE PASS 100000 cycles
   bench-part-1200: twelve runs pass on tests/cases/grade_1200/

Skew, insertion and hold cells
------------------------------

From ``make clock-tree-record`` on this run's layouts (``clk`` at SS,
without derating, extracted wires). Insertion is from each level's own
clock pin.

=======================  ===================  ===================  ===================  ===================
figure                   partition, 2.2       partition, 2.3       top, 2.2             top, 2.3
=======================  ===================  ===================  ===================  ===================
flip-flops behind gates  232.3 to 278.2 ps    222.8 to 245.5 ps    537.0 to 570.3 ps    525.6 to 546.9 ps
free flip-flops          229.7 to 263.9 ps    232.0 to 238.4 ps    527.9 to 551.3 ps    522.1 to 539.8 ps
flip-flop skew           48.5 ps              22.7 ps              42.4 ps              24.8 ps
mean insertion           252.7 ps             236.8 ps             552.7 ps             535.1 ps
=======================  ===================  ===================  ===================  ===================

The project's clock check, which reads the same layouts with the clock's
own constraints, gives 22.6 and 24.7 ps at SS and 14.6 and 25.2 ps at FF,
against bounds of 25 and 30 ps.

==============================================  =========  =========  =========  =========
hold cells by the clock relation of their path  part, 2.2  part, 2.3  top, 2.2   top, 2.3
==============================================  =========  =========  =========  =========
register to register, across two gates          618        550        90         0
register to register, other                     2          1          13         7
scan hops                                       561        78         70         6
scan inputs                                     20         16         12         9
register-file pins                              431        165
``cr_`` inputs                                  181        132        1,223      1,167
``dec_`` outputs                                0          0          246        205
ring ports and ``rst_n``                        9          3          17         36
all                                             1,822      945        1,671      1,430
==============================================  =========  =========  =========  =========

The block has 8 x 945 + 1,430 = 8,990 hold cells (release 2.2: 16,247).

Power by group
--------------

The sign-off command's workload power (typical corner, the locked
workload's activity), split by ``make power-split`` on release 2.2's runs
(run record release_8) and on this run's:

========================  ================  ================  ================  ================
group (mW), 2.2 -> 2.3    partition         partition         top's own         top's own
                          1.03125 GHz       1.2 GHz           1.03125 GHz       1.2 GHz
========================  ================  ================  ================  ================
register files, Liberty   9.289 -> 9.289    10.224 -> 10.224
register files, fixed     9.600 -> 9.600    11.200 -> 11.200
clock network             2.747 -> 2.565    3.036 -> 2.842    3.231 -> 3.607    3.654 -> 4.073
register clock pins       2.234 -> 2.258    2.419 -> 2.445    3.048 -> 3.048    3.387 -> 3.387
registers                 1.606 -> 1.634    1.721 -> 1.751    2.493 -> 2.459    2.765 -> 2.728
combinational             1.848 -> 1.863    1.970 -> 1.986    2.316 -> 2.169    2.576 -> 2.409
hold cells                0.093 -> 0.056    0.099 -> 0.060    0.306 -> 0.292    0.355 -> 0.337
spare cells               0.047 -> 0.044    0.055 -> 0.052    0.094 -> 0.091    0.109 -> 0.106
total                     27.46 -> 27.31    30.72 -> 30.56    11.49 -> 11.67    12.85 -> 13.04
========================  ================  ================  ================  ================

The block draws 230.14 mW at 1.03125 GHz and 257.52 mW at 1.2 GHz
(release 2.2: 231.19 and 258.63 mW), within the targets of 233.5 and
261.2 mW. The partition's clock network draws less with the balanced sizes;
the top's draws more, since the balance pass gives some of its leaves
larger sizes back.

Release 2.2 against release 2.3
-------------------------------

Generated by ``scripts/release_compare.py`` from both releases' clean-clone
``build/signoff`` reports and hold-cell logs (release 2.2's release run of
run record release_8 and this one):

.. code-block:: text

   python3 scripts/release_compare.py --names "release 2.2" "release 2.3" \
       --signoff REL22/build/signoff REL23/build/signoff \
       --hold-part REL22/hold_part.log REL23/hold_part.log \
       --hold-top REL22/hold_top.log REL23/hold_top.log \
       --out compare.rst                    # and: --suffixes _1200 _1200

1.03125 GHz (``dmp_part``, ``dmp_top``):

======== =================================== =========== ===========
level    figure                              release 2.2 release 2.3
======== =================================== =========== ===========
dmp_part hold cells                          1,822       945
dmp_part hold cells, ``cr_``                 181         132
dmp_part hold cells, ``dec_``                0           0
dmp_part hold cells, scan                    581         94
dmp_part hold cells, ring                    8           1
dmp_part hold cells, regfile                 431         165
dmp_part hold cells, others                  621         553
dmp_part placed cells                        27,515      27,217
dmp_part standard-cell area (um2)            4,776.8     4,677.9
dmp_part leakage (mW)                        1.115       1.116
dmp_part workload power (mW)                 27.46       27.31
dmp_part setup WNS func SS (ps)              +173.8      +216.6
dmp_part hold WNS func SS (ps)               +27.4       +25.1
dmp_part setup WNS func TT (ps)              +323.4      +314.0
dmp_part hold WNS func TT (ps)               +15.5       +14.7
dmp_part setup WNS func FF (ps)              +359.2      +357.4
dmp_part hold WNS func FF (ps)               +8.6        +8.2
dmp_part setup WNS shift SS (ps)             +749.7      +785.5
dmp_part hold WNS shift SS (ps)              +27.4       +25.1
dmp_part setup WNS shift TT (ps)             +818.0      +840.4
dmp_part hold WNS shift TT (ps)              +15.5       +14.7
dmp_part setup WNS shift FF (ps)             +854.9      +871.9
dmp_part hold WNS shift FF (ps)              +8.6        +8.2
dmp_top  hold cells                          1,671       1,430
dmp_top  hold cells, ``cr_``                 1,223       1,167
dmp_top  hold cells, ``dec_``                246         205
dmp_top  hold cells, scan                    82          15
dmp_top  hold cells, ring                    17          36
dmp_top  hold cells, regfile                 0           0
dmp_top  hold cells, others                  103         7
dmp_top  placed cells                        27,252      26,878
dmp_top  standard-cell area (um2)            4,329.3     4,333.7
dmp_top  leakage (mW)                        0.108       0.101
dmp_top  workload power (mW)                 231.19      230.14
dmp_top  setup WNS func SS (ps)              +231.3      +229.4
dmp_top  hold WNS func SS (ps)               +19.3       +18.0
dmp_top  setup WNS func TT (ps)              +327.4      +326.6
dmp_top  hold WNS func TT (ps)               +9.5        +9.2
dmp_top  setup WNS func FF (ps)              +372.1      +360.1
dmp_top  hold WNS func FF (ps)               +3.8        +3.9
dmp_top  setup WNS shift SS (ps)             +286.6      +242.8
dmp_top  hold WNS shift SS (ps)              +19.3       +18.0
dmp_top  setup WNS shift TT (ps)             +443.7      +409.9
dmp_top  hold WNS shift TT (ps)              +9.5        +9.2
dmp_top  setup WNS shift FF (ps)             +530.6      +502.1
dmp_top  hold WNS shift FF (ps)              +3.8        +3.9
block    hold cells (top and 8 partitions)   16,247      8,990
block    placed cells (top and 8 partitions) 247,372     244,614
block    standard-cell area (um2)            42,543.5    41,756.8
block    leakage (mW, top and 8 partitions)  9.025       9.027
block    workload power (mW)                 231.19      230.14
======== =================================== =========== ===========

1.2 GHz (``dmp_part_1200``, ``dmp_top_1200``):

======== =================================== =========== ===========
level    figure                              release 2.2 release 2.3
======== =================================== =========== ===========
dmp_part hold cells                          1,822       945
dmp_part hold cells, ``cr_``                 181         132
dmp_part hold cells, ``dec_``                0           0
dmp_part hold cells, scan                    581         94
dmp_part hold cells, ring                    8           1
dmp_part hold cells, regfile                 431         165
dmp_part hold cells, others                  621         553
dmp_part placed cells                        27,515      27,217
dmp_part standard-cell area (um2)            4,776.8     4,677.9
dmp_part leakage (mW)                        1.115       1.116
dmp_part workload power (mW)                 30.72       30.56
dmp_part setup WNS func SS (ps)              +37.5       +80.2
dmp_part hold WNS func SS (ps)               +27.4       +25.1
dmp_part setup WNS func TT (ps)              +252.0      +242.7
dmp_part hold WNS func TT (ps)               +15.5       +14.7
dmp_part setup WNS func FF (ps)              +287.8      +286.1
dmp_part hold WNS func FF (ps)               +8.6        +8.2
dmp_part setup WNS shift SS (ps)             +613.3      +649.1
dmp_part hold WNS shift SS (ps)              +27.4       +25.1
dmp_part setup WNS shift TT (ps)             +681.7      +704.0
dmp_part hold WNS shift TT (ps)              +15.5       +14.7
dmp_part setup WNS shift FF (ps)             +718.5      +735.5
dmp_part hold WNS shift FF (ps)              +8.6        +8.2
dmp_top  hold cells                          1,671       1,430
dmp_top  hold cells, ``cr_``                 1,223       1,167
dmp_top  hold cells, ``dec_``                246         205
dmp_top  hold cells, scan                    82          15
dmp_top  hold cells, ring                    17          36
dmp_top  hold cells, regfile                 0           0
dmp_top  hold cells, others                  103         7
dmp_top  placed cells                        27,252      26,878
dmp_top  standard-cell area (um2)            4,329.3     4,333.7
dmp_top  leakage (mW)                        0.109       0.101
dmp_top  workload power (mW)                 258.63      257.52
dmp_top  setup WNS func SS (ps)              +94.9       +93.1
dmp_top  hold WNS func SS (ps)               +19.3       +18.0
dmp_top  setup WNS func TT (ps)              +191.0      +190.2
dmp_top  hold WNS func TT (ps)               +9.5        +9.2
dmp_top  setup WNS func FF (ps)              +235.8      +223.7
dmp_top  hold WNS func FF (ps)               +3.8        +3.9
dmp_top  setup WNS shift SS (ps)             +150.2      +106.5
dmp_top  hold WNS shift SS (ps)              +19.3       +18.0
dmp_top  setup WNS shift TT (ps)             +307.3      +273.5
dmp_top  hold WNS shift TT (ps)              +9.5        +9.2
dmp_top  setup WNS shift FF (ps)             +394.2      +365.7
dmp_top  hold WNS shift FF (ps)              +3.8        +3.9
block    hold cells (top and 8 partitions)   16,247      8,990
block    placed cells (top and 8 partitions) 247,372     244,614
block    standard-cell area (um2)            42,543.5    41,756.8
block    leakage (mW, top and 8 partitions)  9.028       9.030
block    workload power (mW)                 258.63      257.52
======== =================================== =========== ===========

The partition gained 42.8 ps of setup at SS at both grades (the balanced
tree and the flow mode's bounds) and gave up 1 to 9 ps at TT and FF. The
top's functional setup moved by 2 ps. In shift mode its worst end is the
release of ``rst_n`` into the core's reset synchronizer, whose clock now
arrives earlier with the shorter insertion: +106.5 ps at 1.2 GHz (release
2.2: +150.2 ps).


Slack by class
--------------

Worst end by class at 1.2 GHz (SS), release 2.2 -> 2.3 (``make
slack-classes``). Partition: gain scaling +37.5 -> +99.6 ps, output stage
+54.1 -> +102.4 ps (the two classes under the flow mode's bound), front end
+85.3 -> +80.2 ps (now the partition's worst, stage 1 to 2 of a lane),
engine select and advance +153.3 -> +142.8 ps, register-file write +225.5
-> +273.9 ps, other core paths +150.4 -> +225.1 ps. Top: ``cr_`` inputs
+94.9 -> +93.1 ps, ``dec_`` outputs +163.3 -> +141.1 ps, aligner block
counter +109.4 ps, spine +156.7 -> +109.6 ps, reset synchronizer bound
+150.2 -> +106.5 ps.

What failed or went unchecked
-----------------------------

Nothing failed. Every target of the release was met except that the
partition's SLVT share rose from 8.29% to 13.29% (within the
specification's 28%; leakage at TT moved by 0.001 mW), whose cause and
the trial that removed it at the cost of the skew bound are in run record
clock_tree_2. The layout's output offsets were not re-derived from this
layout, and the correlation record (``make correlate-part
correlate-top``) was not rerun on it. The power, the drop and every path
into or out of the register files rest on the register file's typical-only
view and are estimates. DRC samples windows of each die, as the sign-off
command does for large dies, and current density is not judged, since
the kit states no limits.
