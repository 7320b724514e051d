Release 2.0 from a clean checkout
=================================

Release 2.0 is commit b675420: revision 2 of the RTL (frozen at ade782f) on
one layout of each level, built for the 1.2 GHz grade (run records
grade_1200_1 and grade_1200_2). It was cloned into a new folder beside the
project's checkout, so that the lock check ran against the locked limits
and testbenches, with an empty build folder, and built and judged by these
commands:

.. code-block:: text

   make -j2 signoff THREADS=6
   signoff run signoff/dmp_part.toml -j 4 --release --out build/signoff_release/dmp_part
   signoff run signoff/dmp_top.toml -j 4 --release --out build/signoff_release/dmp_top
   make handoff THREADS=8
   make hold-cells-part hold-cells-top THREADS=4

``make signoff`` ran the kit set-up, both levels from synthesis to GDS with
their views, the whole sign-off run of the four configurations (the two
grades side by side) and the project's own checks at both grades. Each
release run was started in a folder of its own as soon as ``make signoff``
had passed that level's whole run. The 1.2 GHz configurations were not run
with ``--release``, which allows nothing open, since their open items stand
in ``signoff/pending`` (below).

``make signoff`` ended without an error in 3,668 s (61 minutes), every own
check passed at both grades, the partition's release run took 991 s and the
top's 2,831 s, and ``make handoff`` wrote 33 files:

.. code-block:: text

   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN dmp_part_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF OPEN dmp_top_1200 (not signed off): 30 passed; open: levels
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt                 (--release)
   flat 1200 func slow setup wns 65.1 ps tns 0.0 ps hold wns 17.7 ps
   flat 1200 func fast setup wns 374.8 ps tns 0.0 ps hold wns 3.9 ps
   handoff-sdc: PASS 48 read-backs agree with sign-off within tolerance
   handoff: 33 files in build/handoff, commit b675420210343a1ef25aefdd06205f741f946582

The final DEFs are byte-equal to those of the development build whose
whole runs with ``--record`` give the README's figures (partition
``f7c466c6...2550``, top ``e31dabf7...1c11``), and the hold cells are the
same (919 and 2,987).

A first release attempt on commit 3fcaa89 gave the same four verdicts
(dmp_part PASS 30, dmp_top PASS 31, both 1.2 GHz configurations open for
the listed items only) and its partition ``--release`` run passed, but
``make signoff`` stopped in its own checks. Under ``make -j2`` the spare
checks of both levels ran side by side and each wrote its placed and final
DEF's spare list under the DEF's own name, which both levels share
(``2_place.def``), so the top's check compared the partition's list:

.. code-block:: text

   spares: FAIL spares of build/top/2_place.def moved, resized or removed in build/top/final/dmp_top.def

Commit cc8b315 gives each level a folder of its own, and the release was
run again from a new clone.

What stays open at 1.2 GHz
--------------------------

The partition's cases place each block start 120 core cycles after a ring
write and 200 after a ring reset, and the partition testbench stops a run
whose block start comes within 110 ns or 140 ns of such an event. At
0.833333 ns, 120 cycles are 100 ns, so the runs ``config``, ``gain_labels``
and ``scale_reset`` end on that check before the design is judged, in the
bench, the coverage and mutant runs and the gate-level runs of
``dmp_part_1200``; ``dmp_top_1200`` is open through its partition run. The
testbench and the cases are the specification's and were not changed. ``make
bench-part-1200`` runs the three on cases from the same generator with a
133-cycle write settle and passes at both periods.
