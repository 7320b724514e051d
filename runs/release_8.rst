Release 2.2 from a clean checkout
=================================

Release 2.2 is commit 64db7b5: RTL revision 3 (the top's delay-line
entries beyond the tap stop while the aligner is locked) with the
partition's synthesized clock gates and the sized clock buffers of run
record power_1, on one new layout of each level. ``signoff/pending`` is
empty. It was cloned into a new folder beside the project's checkout, so
that the lock check ran against the locked limits and testbenches, with an
empty build folder, and built and judged by these commands:

.. code-block:: text

   signoff lock
   make -j2 signoff THREADS=6
   signoff run signoff/dmp_part.toml --release -j 4 --out build/signoff_release/dmp_part
   signoff run signoff/dmp_part_1200.toml --release -j 4 --out build/signoff_release/dmp_part_1200
   signoff run signoff/dmp_top.toml --release -j 4 --out build/signoff_release/dmp_top
   signoff run signoff/dmp_top_1200.toml --release -j 4 --out build/signoff_release/dmp_top_1200
   make handoff THREADS=2
   make hold-cells-part hold-cells-top slack-classes THREADS=2

The development runs whose figures moved had been run with ``--record``
on the development build of the same commit, and ``runs/signoff.csv`` was
committed with their figures (run record entry dev_record_8), so
``record`` passed here. A CI run of the same commit from another clean
clone (``.ci/run`` at three threads) ran beside ``make signoff``: 32
passed, 0 failed, in 1,726 s.

``lock`` gave LOCK PASS. ``make signoff`` ended without an error in
3,777 s (63 minutes, beside CI), and every own check passed at both
grades. The release runs took 882 s (``dmp_part``), 875 s
(``dmp_part_1200``), 2,855 s (``dmp_top``) and 2,839 s (``dmp_top_1200``). The verdict lines of the eight sign-off
runs:

.. code-block:: text

   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels          (--release)
   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt                (--release)
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt           (--release)

The final DEFs are byte-equal to those of the development runs with
``--record``, and ``make handoff`` wrote 33 files with the manifest's
commit ``64db7b5d020e59a96458902a4ac7bfa49de712d2``. The layout pictures
regenerated from the development build of the same commit are the
committed ones.

The project's own checks in ``make signoff`` (excerpts):

.. code-block:: text

   flat 1031 func slow setup wns 173.7 ps tns 0.0 ps hold wns 19.3 ps
   flat 1031 func fast setup wns 513.1 ps tns 0.0 ps hold wns 3.8 ps
   flat 1200 func slow setup wns 37.4 ps tns 0.0 ps hold wns 19.3 ps
   flat 1200 func fast setup wns 376.7 ps tns 0.0 ps hold wns 3.8 ps
   model: pass, 12 level, mode and corner runs                (both grades)
   handoff-sdc: 48 read-backs PASS, largest difference 1.9 ps
   FIGURE clock_skew_ps_clk_slow 48.5 / 42.4                  (partition / top)
   clock: pass part slow, part fast, top slow, top fast
   SCAN PASS 9 chains, 1802 shifts
   SCAN PASS 81 chains, 1934 shifts
   vt_share: PASS SLVT share 8.29% / 11.86%, at most 28%
   spares: PASS dmp_part: 37 groups, 333 spares, every cell within 18.12 um of each of 7 kinds, 0.82%
   spares: PASS dmp_top: 73 groups, 657 spares, every cell within 18.71 um of each of 7 kinds, 1.80%
   reset-x, reset-x-netlist: nine power-up runs pass on RTL and on the final netlists; reset-x part pass
   seed 1..4 DELAY-LINE PASS 100000 cycles (308, 206, 377, 157 locks; 119, 94, 139, 76 longer relocks)
   bench-part-1200: twelve runs pass on tests/cases/grade_1200/

The new clock-gate enables of the delay line (from the aligner's state and
the groups' delays) meet setup at 1.2 GHz with +180.1 ps at SS (worst end
``g_group[1].u_group.g_entry[6].u_gate.u_icg/ENA``), so the registered
stop mask that design review row D2 kept as a fallback was not needed.

Power by group and unit
-----------------------

The sign-off command's workload power (typical corner, the locked
workload's activity, the same settings as release 2.1), split by
``make power-split`` on release 2.1's runs (run record power_1) and on this
run's. The full tables of this run, which the script wrote, are in
``runs/release_8_power.rst``.

========================  ================  ================  ================  ================
group (mW), 2.1 -> 2.2    partition         partition         top's own         top's own
                          1.03125 GHz       1.2 GHz           1.03125 GHz       1.2 GHz
========================  ================  ================  ================  ================
register files, Liberty   9.289 -> 9.289    10.224 -> 10.224
register files, fixed     9.600 -> 9.600    11.200 -> 11.200
clock network             2.744 -> 2.747    3.057 -> 3.036    7.782 -> 3.231    8.691 -> 3.654
register clock pins       3.370 -> 2.234    3.693 -> 2.419    5.029 -> 3.048    5.573 -> 3.387
registers                 1.720 -> 1.606    1.848 -> 1.721    4.360 -> 2.493    4.837 -> 2.765
combinational             2.081 -> 1.848    2.220 -> 1.970    2.571 -> 2.316    2.855 -> 2.576
hold cells                0.071 -> 0.093    0.075 -> 0.099    0.263 -> 0.306    0.306 -> 0.355
spare cells               0.047 -> 0.047    0.055 -> 0.055    0.090 -> 0.094    0.104 -> 0.109
total                     28.92 -> 27.46    32.37 -> 30.72    20.10 -> 11.49    22.37 -> 12.85
========================  ================  ================  ================  ================

The block draws 231.19 mW at 1.03125 GHz (release 2.1: 251.46 mW, 8.1%
less) and 258.63 mW at 1.2 GHz (281.34 mW, 8.1% less), against targets of
238.9 and 267.3 mW. Of the 20.27 mW saved at 1.03125 GHz, 11.66 mW come
from the eight partitions and 8.61 mW from the top's own cells.

The partition's clock network stays at 2.75 mW: its 675 new gates and the
trees behind them take what the sized buffers save. The gates act on the
flip-flops' clock pins, whose power falls by a third.

=============  ====================  ==================  ====================
unit           mW, 2.1 -> 2.2        clocked %           Q changes %
=============  ====================  ==================  ====================
front end      2.671 -> 2.507        42.9 -> 39.5        12.4 -> 12.4
buffer         19.765 -> 19.612      65.8 -> 36.9        10.2 -> 10.2
engines        5.246 -> 4.314        39.5 -> 22.9        6.5 -> 6.5
output stage   0.899 -> 0.851        43.0 -> 41.1        14.9 -> 14.9
ring           0.247 -> 0.091        43.0 -> 7.0         0.2 -> 0.2
spine (top)    19.414 -> 10.843      61.0 -> 35.1        26.6 -> 14.2
aligner (top)  0.338 -> 0.328        100.0 -> 100.0      0.1 -> 0.1
=============  ====================  ==================  ====================

At 1.03125 GHz. The spine's flip-flops change less in release 2.2 because
the stopped delay-line entries no longer take the data that passes them.

Slack given up
--------------

Worst end by class at 1.2 GHz (SS), release 2.1 -> 2.2 (``make
slack-classes``). Partition: gain scaling +65.1 -> +37.5 ps, output stage
+82.2 -> +54.1 ps, front end +91.2 -> +85.3 ps, register-file write
+263.9 -> +225.5 ps, other core paths (the synthesized gates' enables)
+237.7 -> +150.4 ps, ring ports +690.8 -> +613.3 ps; engine select and
advance +121.9 -> +153.3 ps, ``cr_`` inputs +167.6 -> +182.8 ps,
``dec_`` outputs +191.5 -> +224.0 ps and the other classes gained. Top:
``cr_`` inputs +89.6 -> +94.9 ps, ``dec_`` outputs +152.4 -> +163.3 ps,
aligner +129.5 -> +146.1 ps, spine +122.4 -> +156.7 ps, reset synchronizer
bound +97.7 -> +150.2 ps; partition outputs +9,083.5 -> +574.6 ps (a ring
path now leads the class), scan hops +526.8 -> +517.7 ps.

Release 2.1 against release 2.2
-------------------------------

Generated by ``scripts/release_compare.py``. Release 2.1's column is read
from the table that the script wrote in run record release_7
(``--previous``); release 2.2's from this run's ``build/signoff`` reports
and hold-cell logs:

.. code-block:: text

   python3 scripts/release_compare.py --names "release 2.1" "release 2.2" \
       --previous runs/release_7.rst 1 --signoff REL22/build/signoff \
       --hold-part REL22/hold_part.log --hold-top REL22/hold_top.log \
       --out compare.rst                    # and: 2 ... --suffixes _1200

1.03125 GHz (``dmp_part``, ``dmp_top``):

======== =================================== =========== ===========
level    figure                              release 2.1 release 2.2
======== =================================== =========== ===========
dmp_part hold cells                          919         1,822      
dmp_part hold cells, ``cr_``                 103         181        
dmp_part hold cells, ``dec_``                0           0          
dmp_part hold cells, scan                    125         581        
dmp_part hold cells, ring                    2           8          
dmp_part hold cells, regfile                 549         431        
dmp_part hold cells, others                  140         621        
dmp_part placed cells                        28,477      27,515     
dmp_part standard-cell area (um2)            4,892.0     4,776.8    
dmp_part leakage (mW)                        1.104       1.115      
dmp_part workload power (mW)                 28.92       27.46      
dmp_part setup WNS func SS (ps)              +201.5      +173.8     
dmp_part hold WNS func SS (ps)               +29.3       +27.4      
dmp_part setup WNS func TT (ps)              +308.1      +323.4     
dmp_part hold WNS func TT (ps)               +16.1       +15.5      
dmp_part setup WNS func FF (ps)              +345.6      +359.2     
dmp_part hold WNS func FF (ps)               +9.2        +8.6       
dmp_part setup WNS shift SS (ps)             +800.0      +749.7     
dmp_part hold WNS shift SS (ps)              +29.3       +27.4      
dmp_part setup WNS shift TT (ps)             +853.3      +818.0     
dmp_part hold WNS shift TT (ps)              +16.1       +15.5      
dmp_part setup WNS shift FF (ps)             +882.9      +854.9     
dmp_part hold WNS shift FF (ps)              +9.2        +8.6       
dmp_top  hold cells                          1,244       1,671      
dmp_top  hold cells, ``cr_``                 1,149       1,223      
dmp_top  hold cells, ``dec_``                47          246        
dmp_top  hold cells, scan                    26          82         
dmp_top  hold cells, ring                    15          17         
dmp_top  hold cells, regfile                 0           0          
dmp_top  hold cells, others                  7           103        
dmp_top  placed cells                        26,651      27,252     
dmp_top  standard-cell area (um2)            4,384.8     4,329.3    
dmp_top  leakage (mW)                        0.126       0.108      
dmp_top  workload power (mW)                 251.46      231.19     
dmp_top  setup WNS func SS (ps)              +226.0      +231.3     
dmp_top  hold WNS func SS (ps)               +17.6       +19.3      
dmp_top  setup WNS func TT (ps)              +323.2      +327.4     
dmp_top  hold WNS func TT (ps)               +8.7        +9.5       
dmp_top  setup WNS func FF (ps)              +369.0      +372.1     
dmp_top  hold WNS func FF (ps)               +3.9        +3.8       
dmp_top  setup WNS shift SS (ps)             +234.1      +286.6     
dmp_top  hold WNS shift SS (ps)              +17.6       +19.3      
dmp_top  setup WNS shift TT (ps)             +400.5      +443.7     
dmp_top  hold WNS shift TT (ps)              +8.7        +9.5       
dmp_top  setup WNS shift FF (ps)             +490.9      +530.6     
dmp_top  hold WNS shift FF (ps)              +3.9        +3.8       
block    hold cells (top and 8 partitions)   8,596       16,247     
block    placed cells (top and 8 partitions) 254,467     247,372    
block    standard-cell area (um2)            43,520.6    42,543.5   
block    leakage (mW, top and 8 partitions)  8.956       9.025      
block    workload power (mW)                 251.46      231.19     
======== =================================== =========== ===========

1.2 GHz (``dmp_part_1200``, ``dmp_top_1200``; hold cells, cells and area
are those of the one layout):

======== =================================== =========== ===========
level    figure                              release 2.1 release 2.2
======== =================================== =========== ===========
dmp_part hold cells                          919         1,822      
dmp_part hold cells, ``cr_``                 103         181        
dmp_part hold cells, ``dec_``                0           0          
dmp_part hold cells, scan                    125         581        
dmp_part hold cells, ring                    2           8          
dmp_part hold cells, regfile                 549         431        
dmp_part hold cells, others                  140         621        
dmp_part placed cells                        28,477      27,515     
dmp_part standard-cell area (um2)            4,892.0     4,776.8    
dmp_part leakage (mW)                        1.104       1.115      
dmp_part workload power (mW)                 32.37       30.72      
dmp_part setup WNS func SS (ps)              +65.1       +37.5      
dmp_part hold WNS func SS (ps)               +29.3       +27.4      
dmp_part setup WNS func TT (ps)              +236.7      +252.0     
dmp_part hold WNS func TT (ps)               +16.1       +15.5      
dmp_part setup WNS func FF (ps)              +274.2      +287.8     
dmp_part hold WNS func FF (ps)               +9.2        +8.6       
dmp_part setup WNS shift SS (ps)             +663.7      +613.3     
dmp_part hold WNS shift SS (ps)              +29.3       +27.4      
dmp_part setup WNS shift TT (ps)             +716.9      +681.7     
dmp_part hold WNS shift TT (ps)              +16.1       +15.5      
dmp_part setup WNS shift FF (ps)             +746.6      +718.5     
dmp_part hold WNS shift FF (ps)              +9.2        +8.6       
dmp_top  hold cells                          1,244       1,671      
dmp_top  hold cells, ``cr_``                 1,149       1,223      
dmp_top  hold cells, ``dec_``                47          246        
dmp_top  hold cells, scan                    26          82         
dmp_top  hold cells, ring                    15          17         
dmp_top  hold cells, regfile                 0           0          
dmp_top  hold cells, others                  7           103        
dmp_top  placed cells                        26,651      27,252     
dmp_top  standard-cell area (um2)            4,384.8     4,329.3    
dmp_top  leakage (mW)                        0.127       0.109      
dmp_top  workload power (mW)                 281.34      258.63     
dmp_top  setup WNS func SS (ps)              +89.6       +94.9      
dmp_top  hold WNS func SS (ps)               +17.6       +19.3      
dmp_top  setup WNS func TT (ps)              +186.8      +191.0     
dmp_top  hold WNS func TT (ps)               +8.7        +9.5       
dmp_top  setup WNS func FF (ps)              +232.7      +235.8     
dmp_top  hold WNS func FF (ps)               +3.9        +3.8       
dmp_top  setup WNS shift SS (ps)             +97.7       +150.2     
dmp_top  hold WNS shift SS (ps)              +17.6       +19.3      
dmp_top  setup WNS shift TT (ps)             +264.1      +307.3     
dmp_top  hold WNS shift TT (ps)              +8.7        +9.5       
dmp_top  setup WNS shift FF (ps)             +354.5      +394.2     
dmp_top  hold WNS shift FF (ps)              +3.9        +3.8       
block    hold cells (top and 8 partitions)   8,596       16,247     
block    placed cells (top and 8 partitions) 254,467     247,372    
block    standard-cell area (um2)            43,520.6    42,543.5   
block    leakage (mW, top and 8 partitions)  8.960       9.028      
block    workload power (mW)                 281.34      258.63     
======== =================================== =========== ===========

Failed or unchecked
-------------------

- Before this run, a top with every clock level sized failed the project's
  clock check (flip-flop skew 72.6 ps at SS against 60 ps); the top now
  sizes its leaves alone (42.4 ps). The same development round found the
  synthesized gates' test enables tied low (every scan chain read unknown
  in ``make scan-shift-part``), which the layout's scan step now ties to
  ``scan_en``.
- Revision 3's claim that no port changes rests on the lock-window
  argument, the review (design review rows D1 to D4) and ``make
  delay-line``'s random comparison of 400,000 cycles; no equivalence check
  can pair the changed registers, and no formal proof was run.
- The hold cells nearly doubled (block 16,247 against 8,596); they cost
  0.22 mW. At the top the ``dec_`` outputs take 246 (47), because the
  layout's timer reads their hold up to 40.6 ps worse than sign-off; the
  flow's fixed port offsets were not re-derived from this layout.
- The register files' accesses (9.29 mW a partition from the Liberty view,
  besides the fixed 9.60 mW) were not reduced: every pair is written as two
  half-words, which the buffer's organisation fixes.
- As before: power, drop and the register files' paths rest on their
  typical-only view (estimates), DRC samples windows of each die, no LVS
  deck for the kit, no current-density limits, mutant survivors partition
  9 and 17, top 4 and 21.
