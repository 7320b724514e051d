Release 2.1 from a clean checkout
=================================

Release 2.1 is commit 347c359: revision 2 of the RTL (frozen at ade782f) on
release 2.0's partition layout and the top with the spine's clock chain
balanced against the partitions' insertion (run record top_hold_cells_2),
with the partition testbench, its 1.2 GHz case set and the block's
four-state testbench as the lock now holds them, and an empty
``signoff/pending``. It was cloned into a new folder beside the project's
checkout, so that the lock check ran against the locked limits and
testbenches, with an empty build folder, and built and judged by these
commands:

.. code-block:: text

   make -j2 signoff THREADS=6
   signoff run signoff/dmp_part.toml -j 3 --release --out build/signoff_release/dmp_part
   signoff run signoff/dmp_part_1200.toml -j 3 --release --out build/signoff_release/dmp_part_1200
   signoff run signoff/dmp_top.toml -j 4 --release --out build/signoff_release/dmp_top
   signoff run signoff/dmp_top_1200.toml -j 4 --release --out build/signoff_release/dmp_top_1200
   make handoff THREADS=4
   make hold-cells-part hold-cells-top THREADS=3
   make port-paths slack-classes THREADS=3
   make correlate-part correlate-top THREADS=2

``make signoff`` ran the kit set-up, both levels from synthesis to GDS with
their views, the whole sign-off run of the four configurations (the two
grades side by side, the partitions first) and the project's own checks at
both grades. Each partition's release run was started in a folder of its
own as soon as ``make signoff`` had passed that partition's whole run, and
each top's as soon as ``make signoff`` had passed the tops, beside its own
checks. A CI run of the same commit (three threads) ran beside the first
half hour.

``make signoff`` ended without an error in 3,239 s (54 minutes), and every
own check passed at both grades. The release runs took 1,209 s
(``dmp_part``), 1,219 s (``dmp_part_1200``), 2,991 s (``dmp_top``) and
2,968 s (``dmp_top_1200``). The verdict lines of the eight sign-off
runs:

.. code-block:: text

   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels          (--release)
   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt                   (--release)
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt              (--release)

Nothing is pending: ``signoff/pending`` is empty, and ``lock`` passed at
each configuration (the testbenches and cases in ``tb/`` and
``tests/cases/`` are the locked files). ``record`` passed at each
configuration, so no figure recorded in ``runs/signoff.csv`` moved. The
final DEFs are byte-equal to candidate_1's (partition
``f7c466c6...2550``, which is release 2.0's; top ``f62fa46b...6ede``), and
``make handoff`` wrote 33 files with the manifest's commit
``347c35941ee192fc334d28838a9b1b177afe1794``.

Own checks
----------

Excerpts of ``make signoff``'s own checks, both grades:

.. code-block:: text

   flat 1031 func slow setup wns 201.4 ps tns 0.0 ps hold wns 17.6 ps
   flat 1031 func fast setup wns 511.2 ps tns 0.0 ps hold wns 3.9 ps
   flat 1031 shift slow setup wns 705.5 ps tns 0.0 ps hold wns 17.6 ps
   flat 1031 shift fast setup wns 838.3 ps tns 0.0 ps hold wns 3.9 ps
   flat 1200 func slow setup wns 65.1 ps tns 0.0 ps hold wns 17.6 ps
   flat 1200 func fast setup wns 374.8 ps tns 0.0 ps hold wns 3.9 ps
   flat 1200 shift slow setup wns 569.1 ps tns 0.0 ps hold wns 17.6 ps
   flat 1200 shift fast setup wns 702.0 ps tns 0.0 ps hold wns 3.9 ps
   model: part func SS: 84 rows, largest difference within the bound -171.94 ps (ring_rst_n setup_rise)
   model: top shift SS: 668 rows, largest difference within the bound +2.68 ps (scan_out[59] out_max_fall)
   model: pass, 12 level, mode and corner runs          (each grade)
   handoff-sdc: PASS 48 read-backs agree with sign-off within tolerance
   vt_share: PASS SLVT share 8.67%, at most 28%         (partition)
   vt_share: PASS SLVT share 12.26%, at most 28%        (top)
   spares: PASS dmp_part: 37 groups, 333 spares, every cell within 18.25 um of each of 7 kinds (limit 20 um), area 38.8 um2 = 0.80% (limit 2%)
   spares: PASS dmp_top: 70 groups, 630 spares, every cell within 18.66 um of each of 7 kinds (limit 20 um), area 73.5 um2 = 1.70% (limit 2%)
   SCAN PASS 9 chains, 1802 shifts
   SCAN PASS 81 chains, 1936 shifts
   reset-x top 7.70:3:0.05:idle pass ... reset-x top 8.45:3:9.95:active pass (nine runs), reset-x part pass
   reset-x-netlist top ...: the same nine runs pass on the final netlists
   expect_fail: PASS (the partition without the receiver hold fails at release edge 2)
   pass grade_1200.workload ... pass grade_1200.power_up (bench-part-1200, twelve runs)
   check_withdrawn: PASS 49 netlists, no instance of fakeregfile_128x64

The hold cells (``make hold-cells-part hold-cells-top``): partition 919
(``cr_`` 103, scan 125, ring 2, register-file pins 549, register to
register 140), top 1,244 (``cr_`` 1,149, ``dec_`` 47, scan 26, ring 15,
one partition pin, register to register 6), block 8,596.

The partition port budgets as the flat layout uses them (``make
port-paths``), against 385 ps at 1.2 GHz: inputs up to 290.5 ps
(``cr_data`` at ``u_part5``), outputs up to 154.6 ps (``dec_`` control at
``u_part1``); release 2.0 used up to 309 ps and 143 ps.

The layout's timer against sign-off at 1.2 GHz (``make correlate-part
correlate-top``): at the top every register class (scan hops, partition
outputs, internal register paths) agrees within 0.2 ps and the resets
within 2.9 ps; the port classes differ by the reference register, the
layout reading ``dec_`` outputs up to 62.7 ps worse at setup and 33.5 ps
worse at hold, scan outputs up to 62.8 and 33.5 ps worse, ``cr_`` inputs
3.1 ps better at setup and 3.3 ps worse at hold, ring ports up to 3.2 ps
better at hold. The partition agrees within 1.3 ps on every register class
but hold on internal register paths (4.6 ps pessimistic at one end), as in
release 2.0. Summary lines:

.. code-block:: text

   correlate: part 36 classes, 24 within 3 ps, 12 over, 0 without a pair
   correlate: top 30 classes, 14 within 3 ps, 16 over, 0 without a pair

Release 2.0 against release 2.1
-------------------------------

Generated by ``scripts/release_compare.py``. Release 2.0's sign-off reports
and hold-cell logs are not kept, so its column is read from the table that
the script wrote from them in run record candidate_1 (``--previous``); the
release 2.1 column is read from this run's ``build/signoff`` reports and
hold-cell logs:

.. code-block:: text

   python3 scripts/release_compare.py --names "release 2.0" "release 2.1" \
       --previous runs/candidate_1.rst 1 --signoff REL21/build/signoff \
       --hold-part REL21/hold_part.log --hold-top REL21/hold_top.log \
       --out compare.rst                    # and: 2 ... --suffixes _1200

The script stops on a table without a needed row (``no row dmp_top / setup
WNS func SS (ps)`` on a copy with that row taken out) and on a column that
the table lacks. Every release 2.1 value equals candidate_1's.

1.03125 GHz (``dmp_part``, ``dmp_top``):

======== =================================== =========== ===========
level    figure                              release 2.0 release 2.1
======== =================================== =========== ===========
dmp_part hold cells                          919         919        
dmp_part hold cells, ``cr_``                 103         103        
dmp_part hold cells, ``dec_``                0           0          
dmp_part hold cells, scan                    125         125        
dmp_part hold cells, ring                    2           2          
dmp_part hold cells, regfile                 549         549        
dmp_part hold cells, others                  140         140        
dmp_part placed cells                        28,477      28,477     
dmp_part standard-cell area (um2)            4,892.0     4,892.0    
dmp_part leakage (mW)                        1.104       1.104      
dmp_part workload power (mW)                 28.92       28.92      
dmp_part setup WNS func SS (ps)              +201.5      +201.5     
dmp_part hold WNS func SS (ps)               +29.3       +29.3      
dmp_part setup WNS func TT (ps)              +308.1      +308.1     
dmp_part hold WNS func TT (ps)               +16.1       +16.1      
dmp_part setup WNS func FF (ps)              +345.6      +345.6     
dmp_part hold WNS func FF (ps)               +9.2        +9.2       
dmp_part setup WNS shift SS (ps)             +800.0      +800.0     
dmp_part hold WNS shift SS (ps)              +29.3       +29.3      
dmp_part setup WNS shift TT (ps)             +853.3      +853.3     
dmp_part hold WNS shift TT (ps)              +16.1       +16.1      
dmp_part setup WNS shift FF (ps)             +882.9      +882.9     
dmp_part hold WNS shift FF (ps)              +9.2        +9.2       
dmp_top  hold cells                          2,987       1,244      
dmp_top  hold cells, ``cr_``                 1,343       1,149      
dmp_top  hold cells, ``dec_``                136         47         
dmp_top  hold cells, scan                    27          26         
dmp_top  hold cells, ring                    15          15         
dmp_top  hold cells, regfile                 0           0          
dmp_top  hold cells, others                  1,466       7          
dmp_top  placed cells                        28,324      26,651     
dmp_top  standard-cell area (um2)            4,500.2     4,384.8    
dmp_top  leakage (mW)                        0.127       0.126      
dmp_top  workload power (mW)                 251.62      251.46     
dmp_top  setup WNS func SS (ps)              +193.8      +226.0     
dmp_top  hold WNS func SS (ps)               +17.7       +17.6      
dmp_top  setup WNS func TT (ps)              +307.3      +323.2     
dmp_top  hold WNS func TT (ps)               +8.7        +8.7       
dmp_top  setup WNS func FF (ps)              +364.4      +369.0     
dmp_top  hold WNS func FF (ps)               +3.9        +3.9       
dmp_top  setup WNS shift SS (ps)             +193.8      +234.1     
dmp_top  hold WNS shift SS (ps)              +17.7       +17.6      
dmp_top  setup WNS shift TT (ps)             +368.0      +400.5     
dmp_top  hold WNS shift TT (ps)              +8.7        +8.7       
dmp_top  setup WNS shift FF (ps)             +464.6      +490.9     
dmp_top  hold WNS shift FF (ps)              +3.9        +3.9       
block    hold cells (top and 8 partitions)   10,339      8,596      
block    placed cells (top and 8 partitions) 256,140     254,467    
block    standard-cell area (um2)            43,636.0    43,520.6   
block    leakage (mW, top and 8 partitions)  8.956       8.956      
block    workload power (mW)                 251.62      251.46     
======== =================================== =========== ===========

1.2 GHz (``dmp_part_1200``, ``dmp_top_1200``; hold cells, cells and area
are the same layout's):

======== =================================== =========== ===========
level    figure                              release 2.0 release 2.1
======== =================================== =========== ===========
dmp_part hold cells                          919         919        
dmp_part hold cells, ``cr_``                 103         103        
dmp_part hold cells, ``dec_``                0           0          
dmp_part hold cells, scan                    125         125        
dmp_part hold cells, ring                    2           2          
dmp_part hold cells, regfile                 549         549        
dmp_part hold cells, others                  140         140        
dmp_part placed cells                        28,477      28,477     
dmp_part standard-cell area (um2)            4,892.0     4,892.0    
dmp_part leakage (mW)                        1.104       1.104      
dmp_part workload power (mW)                 32.37       32.37      
dmp_part setup WNS func SS (ps)              +65.1       +65.1      
dmp_part hold WNS func SS (ps)               +29.3       +29.3      
dmp_part setup WNS func TT (ps)              +236.7      +236.7     
dmp_part hold WNS func TT (ps)               +16.1       +16.1      
dmp_part setup WNS func FF (ps)              +274.2      +274.2     
dmp_part hold WNS func FF (ps)               +9.2        +9.2       
dmp_part setup WNS shift SS (ps)             +663.7      +663.7     
dmp_part hold WNS shift SS (ps)              +29.3       +29.3      
dmp_part setup WNS shift TT (ps)             +716.9      +716.9     
dmp_part hold WNS shift TT (ps)              +16.1       +16.1      
dmp_part setup WNS shift FF (ps)             +746.6      +746.6     
dmp_part hold WNS shift FF (ps)              +9.2        +9.2       
dmp_top  hold cells                          2,987       1,244      
dmp_top  hold cells, ``cr_``                 1,343       1,149      
dmp_top  hold cells, ``dec_``                136         47         
dmp_top  hold cells, scan                    27          26         
dmp_top  hold cells, ring                    15          15         
dmp_top  hold cells, regfile                 0           0          
dmp_top  hold cells, others                  1,466       7          
dmp_top  placed cells                        28,324      26,651     
dmp_top  standard-cell area (um2)            4,500.2     4,384.8    
dmp_top  leakage (mW)                        0.128       0.127      
dmp_top  workload power (mW)                 281.52      281.34     
dmp_top  setup WNS func SS (ps)              +57.5       +89.6      
dmp_top  hold WNS func SS (ps)               +17.7       +17.6      
dmp_top  setup WNS func TT (ps)              +170.9      +186.8     
dmp_top  hold WNS func TT (ps)               +8.7        +8.7       
dmp_top  setup WNS func FF (ps)              +228.0      +232.7     
dmp_top  hold WNS func FF (ps)               +3.9        +3.9       
dmp_top  setup WNS shift SS (ps)             +57.5       +97.7      
dmp_top  hold WNS shift SS (ps)              +17.7       +17.6      
dmp_top  setup WNS shift TT (ps)             +231.7      +264.1     
dmp_top  hold WNS shift TT (ps)              +8.7        +8.7       
dmp_top  setup WNS shift FF (ps)             +328.2      +354.5     
dmp_top  hold WNS shift FF (ps)              +3.9        +3.9       
block    hold cells (top and 8 partitions)   10,339      8,596      
block    placed cells (top and 8 partitions) 256,140     254,467    
block    standard-cell area (um2)            43,636.0    43,520.6   
block    leakage (mW, top and 8 partitions)  8.960       8.960      
block    workload power (mW)                 281.52      281.34     
======== =================================== =========== ===========

The partition is release 2.0's layout, so its rows are equal. At the top
the balanced spine raises setup at every corner and mode, by 32 to 40 ps at
SS, keeps hold at FF at +3.9 ps, and takes away 1,743 hold cells, nearly
all on the partition outputs into the spine registers (class others,
1,466 to 7). Power and leakage move by less than 0.1%.

Against release 2.0's verdicts, the 1.2 GHz configurations are now signed
off: release 2.0 left ``dmp_part_1200`` open for bench, coverage, mutants and
gatesim (the locked cases' timing at 0.833333 ns) and ``dmp_top_1200`` for
levels. On the grade's own cases the partition's bench runs 16 runs (12
tests, ``power_up`` among them), coverage is 100% of lines and 98.3% of
branches, and 28 of 30 mutants and 18 of 20 control mutants are killed.

What failed or went unchecked
-----------------------------

- Nothing failed in this run. Items that do not apply: ``frozen``,
  ``antenna`` and ``rebuilt`` at every configuration (no frozen start, no
  antenna rules for the kit, no earlier layout to rebuild), and ``levels``
  at the partitions, which have no lower level.
- What the sign-off command states that it left out or estimated (its
  notes, the same at both grades): no LVS deck for the kit, so the GDS's
  metal and vias were traced to the cells' pins and no device was
  extracted; DRC ran on 36 of the partition's 126 windows and 257 of the
  top's 1,281, and 17,281 and 337,902 markers lie in rules that stock blocks
  break too, which it does not judge; one set of RC rules serves the slow
  and the fast corner; paths, power and drop that touch the register file
  rest on its typical-only view; glitch power is left out; equivalence is
  compared with ``scan_en`` and ``test_mode`` at 0 and without the scan
  outputs; crossings are judged by structure; the top's crossings inside a
  partition are not seen; fanout is not limited; shift mode is not searched
  beyond the chains; non-default-rule nets were held to the LEF's spacing;
  the rows ``other/part_ring_rst_n`` and ``static/scan_in`` are listed with
  a reason and not verified.
- Mutant survivors: at the partition 9 (the test enable of a register
  file's write clock gate stuck at 1) and 17 (a constant bit in the front
  end's lane logic) of all mutants, and 94 (the ring node's status take
  inverted, in the dropped-records logic) and 106 (a register file's read
  address bit stuck at 1 on its read enable) of the control mutants, the
  same four as in release 2.0 (the README's open points give why no test at
  the ports catches them); at the top 4 (partition 7's configuration
  receiver reset stuck at 1, that is the receiver hold removed) and 21 (a
  front-end level bit stuck at 1 in partition 1). Survivor 4 lives because
  the top's bench has no power-up run from a random register start; the
  partition's ``power_up`` run kills the same mutant at its level, and
  ``make reset-x-hold-selftest`` fails on a synthesized partition without
  the hold.
- The gate-level runs take the simulator's own seed ahead of the run's, so
  ``power_up``'s random starts there are probably one start.
- At SS the top's own flip-flops take ``clk`` about 29 ps after the
  partitions' (513.6 against 484.2 ps mean insertion); it costs no path
  class its margin (one hold cell on a partition output).
- The partition's functional timing model reads ``ring_rst_n``'s setup
  172 ps earlier than the level at SS, within the model check's bound of 5%.
- Release 2.0's column of the comparison comes from a table, not from
  reports kept from that run.
