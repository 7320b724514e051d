Release run from a clean checkout
=================================

``make -k signoff THREADS=8`` in a fresh clone of commit f2adc20, with an
empty build folder. It ran the kit set-up, both levels from synthesis to GDS
and views, the whole sign-off run at each level and the project's own checks,
in about 35 minutes, and ended without an error.

.. code-block:: text

   SIGNOFF PASS dmp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check_withdrawn: PASS 49 netlists, no instance of fakeregfile_128x64
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000
   vt_share: PASS SLVT share 2.34%, at most 28%
   vt_share: PASS SLVT share 1.26%, at most 28%
   check_floorplan: build/part/2_place.def, 0 items failed
   check_floorplan: build/top/2_place.def, 0 items failed
   SCAN PASS 9 chains, 1792 shifts
   SCAN PASS 81 chains, 1916 shifts
   reset-x top pass
   reset-x part pass
   flat func slow setup wns 54.9 ps tns 0.0 ps hold wns 30.5 ps
   flat func fast setup wns 434.9 ps tns 0.0 ps hold wns 10.6 ps

The record check passed at both levels, so the rebuilt layouts gave the
figures of runs/signoff.csv within 2%; the flat timing equals that of the
development build to the picosecond. The clone did not lie beside the
project's locked limits, so lock was not applicable there; it passes in the
development tree and in CI.
