Release 1.0 from a clean checkout
=================================

Release 1.0 is commit 1447138. It was cloned into a new folder beside the
project's checkout, so that the lock check ran against the locked limits,
with an empty build folder, and built and judged by these commands, one
after the other:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/dmp_part.toml -j 8 --release
   signoff run signoff/dmp_top.toml -j 8 --release
   make handoff THREADS=8

``make signoff`` ran the kit set-up, both levels from synthesis to GDS and
their views, the whole sign-off run at each level and the project's own
checks in 2,761 s (46 minutes), and ended without an error. The partition's
release run took 515 s, the top's 1,391 s, and ``make handoff`` 1 s, because ``make signoff``
had already built every view for its own checks. The whole sequence took
4,668 s (78 minutes).

.. code-block:: text

   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt            (--release)
   handoff: 21 files in build/handoff, commit 1447138ddf97f0c25d36b2dc6a43c96a8d3cea67

The project's own checks in ``make signoff``:

.. code-block:: text

   check_withdrawn: PASS 49 netlists, no instance of fakeregfile_128x64
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000
   vt_share: PASS SLVT share 2.34%, at most 28%
   vt_share: PASS SLVT share 1.26%, at most 28%
   check_floorplan: build/part/2_place.def, 0 items failed
   check_floorplan: build/top/2_place.def, 0 items failed
   FIGURE clock_skew_ps_clk_slow 49.0          (partition)
   FIGURE clock_skew_ps_clk_slow 18.5          (top)
   SCAN PASS 9 chains, 1792 shifts
   SCAN PASS 81 chains, 1916 shifts
   reset-x top pass
   reset-x part pass
   flat func slow setup wns 54.9 ps tns 0.0 ps hold wns 30.5 ps
   flat func fast setup wns 434.9 ps tns 0.0 ps hold wns 10.6 ps
   flat shift slow setup wns 775.0 ps tns 0.0 ps hold wns 30.5 ps
   flat shift fast setup wns 869.1 ps tns 0.0 ps hold wns 10.6 ps
   model: pass, 6 level and corner runs
   top func SS clk own.flop 6733 496.5 530.7 538.6
   FIGURE unit_cells_block_placed 252121
   handoff-sdc: PASS 16 read-backs agree with sign-off within tolerance

``make hold-cells-top``, run after the sequence in the same clone, counted
5,780 hold cells at the top, as on the development build.

The hand-off manifest (``build/handoff/MANIFEST.tsv``, sizes in bytes, the
SHA-256 column left out here):

.. code-block:: text

   dmp_top/dmp_top.gds             dmp_top   layout       -        88543830
   dmp_top/dmp_top.lef             dmp_top   abstract     -          398367
   dmp_top/dmp_top.v               dmp_top   netlist      -         7736981
   dmp_top/dmp_top_nominal.spef    dmp_top   parasitics   nominal  42341427
   dmp_top/dmp_top_{SS,TT,FF}.lib  dmp_top   timing       corner   about 6.4 MB each
   dmp_top/dmp_top_{func,shift}.sdc dmp_top  constraints  mode     about 1.1 MB each
   dmp_part/dmp_part.gds           dmp_part  layout       -        41552916
   dmp_part/dmp_part.lef           dmp_part  abstract     -           60972
   dmp_part/dmp_part.v             dmp_part  netlist      -         5558627
   dmp_part/dmp_part_nominal.spef  dmp_part  parasitics   nominal  36607741
   dmp_part/dmp_part_{SS,TT,FF}.lib dmp_part timing       corner   about 1.0 MB each
   dmp_part/dmp_part_{func,shift}.sdc dmp_part constraints mode    about 183 kB each
   common/dmp_top.pins, dmp_part.pins, kit_setup.sh

Every level gave SIGNOFF PASS, the release runs passed with nothing open,
and every own check passed. The record check passed at both levels in the
whole runs and in the release runs, so the rebuilt layouts gave the figures
of ``runs/signoff.csv`` within 2%. The faults check saw the partition's and
the top's netlist builds stop on the withdrawn register file.

Figures against the README
--------------------------

Each figure of the README's table was read again from this run, and each
equals the one in the table:

============================== ============================== ==============================
figure                         release run                    README
============================== ============================== ==============================
setup, partition and top       +61.6 ps, +140.4 ps            +61.6 ps, +140.4 ps
hold, partition and top        +10.5 ps, +2.1 ps              +10.5 ps, +2.1 ps
flat func SS / FF              +54.9 / +30.5, +434.9 / +10.6  the same
flat shift SS / FF             +775.0 / +30.5, +869.1 / +10.6 the same
die area                       12,317 and 124,230 um2         12,317 and 124,230 um2
synthesized cells              24,672 and 18,514              24,672 and 18,514
placed cells, block            252,121                        252,121
power                          28.806 and 250.2 mW            28.8 and 250 mW
SLVT share                     2.34% and 1.26%                2.3% and 1.3%
flip-flop skew at SS           49.0 and 18.5 ps               49.0 and 18.5 ps
timing models, largest diff.   0.40 and 1.32 ps               0.4 and 1.3 ps
hand-off read-back             4.9 ps and 17.8 ps at most     4.9 ps and 17.8 ps
throughput, latency            32 a cycle, K + 5              32, 13 (K + 5)
============================== ============================== ==============================

The first clean-checkout attempt, on commit fd61de0, failed one own check
after both whole runs had passed: the hand-off read-back of the top's shift
mode lost the gated registers' clocks (``handoff-sdc: FAIL 4 of 16
read-backs differ from sign-off``). Its make rule looked for the sign-off
command's copies of the sequential libraries when make read the make files,
before the clean build held them, and so fell back to the kit's own files.
The read-back now takes the project's own copies of those libraries, which
make writes as a prerequisite (commit 1447138), and the run above passed.

DRC sampled 36 of the partition's 126 windows and 257 of the top's 1,281,
as the sign-off command does for large dies, and current density is not
judged, since the kit states no limits.
