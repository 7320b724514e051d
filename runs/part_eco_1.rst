Repairs on the routed partition
===============================

The route stage repairs slew and timing on global routes, and adds its hold
cells after its slew repair. On the second layout six of those hold cells
drove their loads with more slew than the library allows:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst hold4933/Y 0.3632 ns (at most 0.32),
   hold4934/Y 0.3614 ns (at most 0.32)

The ECO stage (``flow/part/eco.tcl``) works on the routed database. It
extracts the routed wires with the platform's rules, takes the fill out,
repairs slew, setup (10 ps margin) and hold (5 ps margin) in an incremental
global route session, fills again and routes the changed nets in detail.
The final database is written from its result.

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 683 hold buffers.
   PASS  electrical   13 of 13 items passed, 93 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 222 s

The hold margin of 5 ps is kept because hold inside a partition reads a few
picoseconds worse in flat timing than alone. It cost 683 hold buffers, 583
of them on scan inputs.

================== ========== ========== =======
figure             before     after      limit
================== ========== ========== =======
cells              30,664     31,347
slew misses (SS)   6          0          0
setup (ps, SS)     +53.0      +53.0      0
hold (ps, FF)      +5.1       +10.6      0
hold (ps, SS)                 +27.9      0
clock latency (ps)            235
clock skew (ps)               40.3
port skew (ps)                6.4        30
clock slew (ps)               24.0       60
router markers     0          0          0
================== ========== ========== =======

The setup and hold figures are sign-off's (slack, electrical and clocks
only, with its own extraction). DRC, LVS, the grid and IR drop were not run.
