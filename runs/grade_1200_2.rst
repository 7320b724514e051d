Revision 2 at both grades
=========================

The layout of revision 2 (commit ade782f): the trial's flow and settings of
run record grade_1200_1 on the RTL with the crossing fix, which holds the
partition's configuration receiver in reset while the ring reset is seen.
Each level's one layout was judged by the whole sign-off run of both
configurations, ``dmp_part`` and ``dmp_top`` at 969.697 ps and
``dmp_part_1200`` and ``dmp_top_1200`` at 833.333 ps, each with
``--record`` (rows in ``runs/signoff.csv``).

The crossing fix
----------------

On the synthesized netlist of the RTL without the fix, the locked four-state
testbench of the partition reads ``cfg_ready`` unknown from 10.67 ns, ten
core cycles after ``rst_n`` rises, and every cycle after:

.. code-block:: text

   RESET-X FAIL dmp_part dec_valid 0 dec_block_start 0 cfg_ready x at 10670

The cause is the one given in the specification (Crossings): the core's
receiver samples the ring side's request toggle before the ring reset has
acted on it. With the fix, ``make reset-x-part-netlist`` passes on the final
netlist of revision 2, and ``make reset-x`` on the RTL of both levels. The
reset crossing runs (``make reset-cdc``, six tests from four random starts
each) pass, with the configuration within 2.2 to 4.5 ``ring_clk`` cycles of
each reset's release. They fail on the RTL without the hold (an unreset
configuration taken while the ring side is in reset) and on a hold of 16
cycles (the reset values' request lost inside the hold).

Sign-off
--------

Both levels' DEFs are byte-equal between two builds from the same sources
(partition ``f7c466c6...2550``, top ``e31dabf7...1c11``).

========================== ========= ============== ========= ==============
figure                     dmp_part  dmp_part_1200  dmp_top   dmp_top_1200
========================== ========= ============== ========= ==============
verdict                    PASS (29) OPEN (25)      PASS (30) OPEN (29)
setup, SS, func            +201.5 ps +65.1 ps       +193.8 ps +57.5 ps
setup, SS, shift           +800.0 ps +663.7 ps      +193.8 ps +57.5 ps
hold, FF                   +9.2 ps   +9.2 ps        +3.9 ps   +3.9 ps
power (workload)           28.92 mW  32.37 mW       251.6 mW  281.5 mW
static drop                0.26%     0.30%          0.48%     0.54%
========================== ========= ============== ========= ==============

The partition at 1.2 GHz is open for four items only, each on the
testbench's case-timing check of the locked cases (``signoff/pending``), and
the top at 1.2 GHz for its partition run. The top's setup in shift mode is
the reset synchronizer's release bound of one core period, which charges
the 557 ps clock insertion against it.

Two runs of the first attempt did not count. The top at 1.03125 GHz first
read the partition's 1.2 GHz report for its partition (the configuration
named no report, and the command took the newest), which made it open and
its power 279.2 mW; the configuration now names the report of its own
grade. The top's first run at both grades stopped on crossings: the
partition's ``ring_rst_n`` now reaches a ``clk`` synchronizer inside the
partition, so the spine's ring reset register into that pin is a crossing
at the top, listed with its reason. An earlier partition run failed
exceptions and record while its constraints were edited under it.

Worst setup by path class, SS (``make slack-classes``):

============================== ========== ========
class                          1.03125    1.2
============================== ========== ========
gain scaling                   201.5 ps   65.1 ps
front end, other stages        227.6 ps   91.2 ps
output stage                   218.5 ps   82.2 ps
engine select and advance      258.3 ps   121.9 ps
register-file write            400.2 ps   263.9 ps
register-file read             541.5 ps   405.2 ps
partition ``cr_`` inputs       239.0 ps   167.6 ps
top: reset synchronizer bound  193.8 ps   57.5 ps
============================== ========== ========

Own checks on this layout: flat timing at both grades (func +65.1 / +17.7 ps
at SS and +374.8 / +3.9 ps at FF at 1.2 GHz), timing models within the
bound at both grades, scan shift through 9 and 81 chains, four-state reset
of both levels on RTL and of the partition on its final netlist, reset
crossing runs, the 1.2 GHz partition bench on stretched cases, spares
(partition 37 groups within 18.25 um, top 70 within 18.66 um), SLVT 8.67%
and 11.69%, floorplan and withdrawn-macro checks.

Release 1.3 against 2.0
-----------------------

========================== ================= =================
figure                     release 1.3       2.0 at 1.03125
========================== ================= =================
partition setup            +70.8 ps          +201.5 ps
top setup                  +157.4 ps         +193.8 ps
partition hold             +9.7 ps           +9.2 ps
top hold                   +6.7 ps           +3.9 ps
SLVT (partition, top)      1.51%, 6.72%      8.67%, 11.69%
partition leakage          1.08 mW           1.10 mW
block power                251.85 mW         251.62 mW
partition, top hold cells  998, 1,500        919, 2,987
placed cells (block)       251,151           256,140
top skew                   36.8 ps           41.6 ps
========================== ================= =================

Not checked here: the correlation of the layout's timer with sign-off on
these layouts, which the whole runs' timing folders allow (``make
correlate-part correlate-top``).
