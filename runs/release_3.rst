Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 2193249. It was cloned into a new folder beside the
project's checkout, so that the lock check ran against the locked limits and
testbenches, with an empty build folder, and built and judged by these
commands, one after the other:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/dmp_part.toml -j 8 --release
   signoff run signoff/dmp_top.toml -j 8 --release
   make handoff THREADS=8
   make hold-cells-part hold-cells-top THREADS=8

``make signoff`` ran the kit set-up, both levels from synthesis to GDS and
their views, the whole sign-off run at each level and the project's own
checks in 2,110 s (35 minutes), and ended without an error. The partition's
release run took 362 s, the top's 1,195 s, and ``make handoff`` 1 s. The
whole sequence took 3,668 s (61 minutes), against 4,668 s for release 1.0.

.. code-block:: text

   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt            (--release)
   handoff: 21 files in build/handoff, commit 2193249eae8f20f987eb45762cf269d462101351

The project's own checks in ``make signoff``:

.. code-block:: text

   check_withdrawn: PASS 49 netlists, no instance of fakeregfile_128x64
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000
   vt_share: PASS SLVT share 2.04%, at most 28%          (final netlist, partition)
   vt_share: PASS SLVT share 5.11%, at most 28%          (final netlist, top)
   check_floorplan: build/part/2_place.def, 0 items failed
   check_floorplan: build/top/2_place.def, 0 items failed
   FIGURE clock_skew_ps_clk_slow 56.4          (partition)
   FIGURE clock_skew_ps_clk_slow 37.1          (top)
   SCAN PASS 9 chains, 1792 shifts
   SCAN PASS 81 chains, 1926 shifts
   reset-x top pass
   reset-x part pass
   flat func slow setup wns 61.8 ps tns 0.0 ps hold wns 24.1 ps
   flat func fast setup wns 436.6 ps tns 0.0 ps hold wns 6.0 ps
   flat shift slow setup wns 808.3 ps tns 0.0 ps hold wns 24.1 ps
   flat shift fast setup wns 888.1 ps tns 0.0 ps hold wns 6.0 ps
   model: pass, 6 level and corner runs
   top func SS clk own.flop 6733 510.2 548.0 570.9
   FIGURE unit_cells_block_placed 248270
   handoff-sdc: PASS 24 read-backs agree with sign-off within tolerance

``make hold-cells-part`` and ``make hold-cells-top`` in the same clone
counted 1,022 and 1,732 hold cells. The final DEFs of both levels are
byte-equal to those of the development build whose whole sign-off runs and
own checks gave the README's figures, and every figure of the two sign-off
reports equals that build's but the simulation's run time, so the README's
table holds for this run.

CI (``.ci/run``) on a clean clone of the same commit, with an empty build
folder: 23 passed, 0 failed.

Release 1.0 (commit 1447138) stays as it was; a checkout of that commit
builds it with its own flow.
