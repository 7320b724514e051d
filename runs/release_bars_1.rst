Release bars on the frozen outlines
===================================

With the outline goals in the locked limits and the pending list empty, the
whole sign-off run was made at both levels with ``--record``, and then the
release run (``--release``), which fails on any open item, on commit
69c1abf. The layouts, the partition's views and the netlists are those built
at commit f2adc20 (equal by their hashes), and the partition's runs came
first each time, so that the top's levels check read a partition run on the
same GDS.

.. code-block:: text

   signoff run signoff/dmp_part.toml -j 8 --record
   signoff run signoff/dmp_top.toml -j 8 --record
   signoff run signoff/dmp_part.toml -j 8 --release
   signoff run signoff/dmp_top.toml -j 8 --release

Every run ended in SIGNOFF PASS with nothing open:

.. code-block:: text

   SIGNOFF PASS dmp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt

The record runs rewrote ``runs/signoff.csv`` with the same figures, so the
file did not change, and the release runs passed the record check against
it. The faults check passed at both levels: the partition's netlist build
stopped on a bank built on the withdrawn register file, and the top's on one
instance of it, each with the withdrawn-macro check's message.

The goals, from the release runs:

========== =========================== ========== ========================
level      goal                        figure     bound
========== =========================== ========== ========================
dmp_part   ``die_area_um2``            12,317     12,300 to 12,330
dmp_part   ``bench_symbols_per_cycle`` 4          at least 4
dmp_part   ``read_latency_over_k``     5          at most 6
dmp_top    ``die_area_um2``            124,230    124,100 to 124,360
dmp_top    ``bench_symbols_per_cycle`` 32         at least 32
========== =========================== ========== ========================

The main figures of the release runs:

======== ========= ======== ======== ============ ========== =====
level    setup     hold     power    synth. cells timed ends drop
======== ========= ======== ======== ============ ========== =====
dmp_part +61.6 ps  +10.5 ps 28.8 mW  24,672       30,610     0.24%
dmp_top  +140.4 ps +2.1 ps  250.2 mW 18,514       33,030     0.48%
======== ========= ======== ======== ============ ========== =====

The release bars found nothing that the plain runs had passed, and every
figure of the release runs equals that of the record runs.
DRC at the top ran on 257 of the die's 1,281 windows in every run, as the
sign-off command samples large dies, and the kit states no current-density
limits, so neither is judged in full.
