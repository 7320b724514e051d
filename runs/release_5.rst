Release 1.3 from a clean checkout
=================================

Release 1.3 is commit 5bf1d21: release 1.2's layouts with ECO 1 (run record
eco_1). It was cloned into a new folder beside the project's checkout, so
that the lock check ran against the locked limits and testbenches, with an
empty build folder, and built and judged by these commands:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/dmp_part.toml -j 6 --release --out build/signoff_release/dmp_part
   signoff run signoff/dmp_top.toml -j 6 --release --out build/signoff_release/dmp_top
   signoff run signoff/dmp_part_eco1.toml -j 6 --release --out build/signoff_release/dmp_part_eco1
   signoff run signoff/dmp_top_eco1.toml -j 6 --release --out build/signoff_release/dmp_top_eco1
   make handoff THREADS=8
   make hold-cells-part hold-cells-top THREADS=4

``make signoff`` ran the kit set-up, release 1.2's two levels from synthesis
to GDS with their views, the whole sign-off run at each level and the
project's own checks, then ECO 1 (the patch on a copy of the sources, the
patched synthesis, the change on the final partition, its final stage, GDS
and views, the top's ECO level), the whole sign-off run of both ECO levels
and their own checks, in 5,028 s (84 minutes), and ended without an error.
Each release run was started in a folder of its own as soon as ``make
signoff`` had passed that level's whole run, one at a time beside the rest
of ``make signoff``: the partition's took 636 s, the top's 1,857 s, the ECO
partition's 615 s and the ECO top's 1,908 s.

.. code-block:: text

   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dmp_top_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt                 (--release)
   SIGNOFF PASS dmp_part_eco1: 31 passed; not applicable: antenna, rebuilt, levels          (--release)
   SIGNOFF PASS dmp_top_eco1: 32 passed; not applicable: antenna, rebuilt                   (--release)
   handoff: 31 files in build/handoff, commit 5bf1d21fb1a4d2fda5a9e7f20e3b7ad945846a4b

The project's own checks in ``make signoff``, base levels then ECO levels
(excerpt):

.. code-block:: text

   check_withdrawn: PASS 49 netlists, no instance of fakeregfile_128x64
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000
   vt_share: PASS SLVT share 1.51%, at most 28%          (final netlist, partition)
   vt_share: PASS SLVT share 6.72%, at most 28%          (final netlist, top)
   FIGURE clock_skew_ps_clk_slow 14.7                    (partition)
   FIGURE clock_skew_ps_clk_slow 37.2                    (top)
   SCAN PASS 9 chains, 1802 shifts
   SCAN PASS 81 chains, 1934 shifts
   reset-x top pass
   reset-x part pass
   flat func fast setup wns 445.5 ps tns 0.0 ps hold wns 6.7 ps
   model: pass, 12 level, mode and corner runs
   handoff-sdc: PASS 24 read-backs agree with sign-off within tolerance
   spares: PASS dmp_part: 39 groups, 351 spares, every cell within 17.96 um of each of 7 kinds (limit 20 um), area 40.9 um2 = 0.85% (limit 2%)
   spares: PASS dmp_top: 72 groups, 648 spares, every cell within 18.58 um of each of 7 kinds (limit 20 um), area 75.6 um2 = 1.75% (limit 2%)
   eco1: spare groups assigned within 22.00 um of their registers
   eco1: 12 spares taken, 27 nets to route
   eco1: patched top synthesizes to release 1.2's netlist
   vt_share: PASS SLVT share 1.51%, at most 28%          (ECO partition)
   spares: PASS dmp_part: 12 spares taken as listed, 339 free spares in place and tied, farthest cell 30.56 um from a free spare of some kind
   flat func slow setup wns 70.8 ps tns 0.0 ps hold wns 27.2 ps        (ECO partitions)
   flat func fast setup wns 445.5 ps tns 0.0 ps hold wns 6.7 ps
   flat shift slow setup wns 792.5 ps tns 0.0 ps hold wns 27.2 ps
   flat shift fast setup wns 878.9 ps tns 0.0 ps hold wns 6.7 ps
   model: pass, 12 level, mode and corner runs                          (ECO views)
   handoff-sdc-eco1: dmp_part_func.sdc of the ECO level equals release 1.2's   (and the other three)
   cases-eco1: pass, 43 files as the patched generators write them
   eco1-bench-fails-on-release-1.2: pass, every scale test fails on release 1.2 at both levels
   eco1-bench-netlists: pass, every run on build/eco1/part/final/dmp_part.v and build/top/final/dmp_top.v
   SCAN PASS 9 chains, 1802 shifts                                      (ECO netlists)
   SCAN PASS 81 chains, 1934 shifts
   reset-x block pass
   reset-x part_order pass

The final DEFs of the base levels are byte-equal to those of a clean build
of commit 0ce1f0d, release 1.2 (SHA-256 ``006f8534...fe29`` and ``95ab13e2...934c``; the top ECO level's DEF is the latter file), and the ECO
partition's DEF (``61587c08...82d0``) to that of the development build whose whole sign-off runs
with ``--record`` gave the ECO levels' rows of ``runs/signoff.csv``.
``make hold-cells-part`` and ``make hold-cells-top`` counted 998 and 1,500
hold cells, as in release 1.2; ECO 1 adds none.

``make reset-x-part-netlist-eco1``, the partition testbench of the RTL
four-state check on the ECO netlist, is not among the own checks and fails,
as on release 1.2's netlist (run record eco_1, README).

CI (``.ci/run``) on a clean clone of 5bf1d21, with an empty build folder:
29 passed, 0 failed (954 s), the ECO configurations' lock, design and bench
checks among them.

Releases 1.2 (commit 0ce1f0d), 1.1 (commit 2193249) and 1.0 (commit 1447138)
stay as they were; a checkout of any of them builds it with its own flow.
