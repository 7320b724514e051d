Partition sign-off 2
====================

The whole sign-off of ``dmp_part`` on the final layout of the partition flow
at commit 768ecc9 (GDS streamed from the final database, ECO stage for slew,
sign-off configuration with the toggle crossings, the scan and shift-mode port
budgets and the unread ``test_mode`` listed). Run with ``--record``, which
wrote runs/signoff.csv.

The first whole run (sign-off 1, on the layout before the ECO stage) failed
crossings, sdc and structure on configuration items alone, lvs and drc because
the GDS was streamed before fill, and electrical on six hold cells whose
output slew reached 0.363 ns against 0.32 ns. The configuration entries, the
GDS step and the ECO stage mended all of them.

::

    PASS  slack        36 of 36 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  ir           2 of 2 items passed, 517 s
    PASS  gatesim      20 of 20 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 532 s
    SIGNOFF PASS dmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ============ ============
figure                              sign-off 1   sign-off 2
=================================== ============ ============
verdict                             FAIL, 7      PASS
slew misses (worst, ns)             6 (0.363)    0
setup slack, func SS (ps)           passed       +63.0
hold slack, func FF (ps)            passed       +11.2
placed cells                        not kept     27,985
utilization (%)                     not kept     57.2
static drop (%, limit 0.8)          passed       0.61
power (mW, workload)                passed       64.9
clock skew / latency, SS (ps)       passed       40 / 237
mutants caught, all / control (%)   passed       96.7 / 95
=================================== ============ ============

Sign-off 1's figures were not kept: its report was overwritten by the next
run, and only its log lines remain.

Power and drop rest on the register file's typical-only view and the
1.2 mW per macro that the specification states, so both are estimates.
