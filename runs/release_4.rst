Release 1.2 from a clean checkout
=================================

Release 1.2 is commit 0ce1f0d. It was cloned into a new folder beside the
project's checkout, so that the lock check ran against the locked limits and
testbenches, with an empty build folder, and built and judged by these
commands:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/dmp_part.toml -j 6 --release --out build/signoff_release/dmp_part
   signoff run signoff/dmp_top.toml -j 6 --release --out build/signoff_release/dmp_top
   make handoff THREADS=8
   make hold-cells-part hold-cells-top THREADS=4

``make signoff`` ran the kit set-up, both levels from synthesis to GDS and
their views of both modes, the whole sign-off run at each level and the
project's own checks in about 2,750 s (46 minutes), and ended without an
error. To land within the session, each release run was started in a folder
of its own as soon as ``make signoff`` had passed that level's whole run,
beside the rest of ``make signoff``: the partition's took 564 s and the
top's 1,867 s. ``make handoff`` took 6 s.

.. code-block:: text

   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt            (--release)
   handoff: 29 files in build/handoff, commit 0ce1f0d8393aac99667b4af4ff73fa7686c7f6e4

The project's own checks in ``make signoff``:

.. code-block:: text

   check_withdrawn: PASS 49 netlists, no instance of fakeregfile_128x64
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000
   vt_share: PASS SLVT share 1.51%, at most 28%          (final netlist, partition)
   vt_share: PASS SLVT share 6.72%, at most 28%          (final netlist, top)
   check_floorplan: build/part/2_place.def, 0 items failed
   check_floorplan: build/top/2_place.def, 0 items failed
   FIGURE clock_skew_ps_clk_slow 14.7          (partition)
   FIGURE clock_skew_ps_clk_slow 37.2          (top)
   SCAN PASS 9 chains, 1802 shifts
   SCAN PASS 81 chains, 1934 shifts
   reset-x top pass
   reset-x part pass
   flat func slow setup wns 70.8 ps tns 0.0 ps hold wns 27.2 ps
   flat func fast setup wns 445.5 ps tns 0.0 ps hold wns 6.7 ps
   flat shift slow setup wns 792.5 ps tns 0.0 ps hold wns 27.2 ps
   flat shift fast setup wns 878.9 ps tns 0.0 ps hold wns 6.7 ps
   model: pass, 12 level, mode and corner runs
   FIGURE unit_cells_block_placed 251151
   handoff-sdc: PASS 24 read-backs agree with sign-off within tolerance
   spares: PASS dmp_part: 39 groups, 351 spares, every cell within 17.96 um of each of 7 kinds (limit 20 um), area 40.9 um2 = 0.85% (limit 2%)
   spares: 351 spares of 2_place.def unchanged in dmp_part.def
   spares: PASS dmp_top: 72 groups, 648 spares, every cell within 18.58 um of each of 7 kinds (limit 20 um), area 75.6 um2 = 1.75% (limit 2%)
   spares: 648 spares of 2_place.def unchanged in dmp_top.def

``make hold-cells-part`` and ``make hold-cells-top`` in the same clone
counted 998 and 1,500 hold cells. The final DEFs of both levels are
byte-equal to those of the development build whose whole sign-off runs with
``--record`` and own checks gave the README's figures.

A first clean attempt, on commit fbadd5b, stopped in ``make signoff`` when
the partition's shift-mode views were made: from an empty build, make took
the functional views' pattern rule for them, because their ungated
libraries did not exist yet, and the timer could not read the libraries it
was given. CI on that commit failed its early top check for the same reason
(23 passed, 1 failed). Commit 0ce1f0d writes the views by static rules for
the three corners, and the attempt above is the second.

CI (``.ci/run``) on a clean clone of 0ce1f0d, with an empty build folder:
24 passed, 0 failed (1,074 s).

Releases 1.1 (commit 2193249) and 1.0 (commit 1447138) stay as they were;
a checkout of either builds it with its own flow.
