Trial at 1.2 GHz
================

The first layout of revision 2 at the 1.2 GHz grade (commit 4cdbe43): the
RTL of release 1.3 with ECO 1 folded in, the constraints at a core period of
833.333 ps, and the flow's settings of release 1.2 unchanged (``make
part-final part-views top-gds THREADS=8``). Both levels were then timed by
the sign-off command at both grades (``signoff run ... --only
slack,clocks,electrical,sdc,constrained``) and the slack of every end was
split into path classes (``scripts/slack_classes.py`` on the sign-off
timing folders).

Synthesis and layout
--------------------

Synthesis at 833.333 ps reads the partition's worst path 57.8 ps short with
ideal clocks and wires by fan-out, with 6,484 ps of TNS, and the top's 23.0
ps short. Its own estimate of the layout (FLOW-040) has the partition met by
1 ps. The worst path is the gain-scaling multiply of the front end's stage 5,
from a lane's gain register through a carry chain of full adders to the
record register.

Placement's timing repair (sizing and SLVT) met the period at every stage:

======================== ========== ========== ========== ==========
stage (layout's timer)   part setup part hold  top setup  top hold
======================== ========== ========== ========== ==========
placement                +67.0      -10.2      +120.3     -12.0
clock tree               +26.2      +6.7       +22.6      +4.5
global or detailed route +33.1      +7.2       +53.0      +2.3
ECO (extracted)          +43.7      +4.1       +62.8      -6.4
final                                          +88.8      +3.3
======================== ========== ========== ========== ==========

The SLVT share rose from 1.5% (release 1.3) to 8.3% at the partition and
from 6.7% to 15.7% at the top, within the 28% limit. The partition has
28,458 cells after routing (release 1.3: 27,967), the top 27,202 (26,935).

Sign-off timing at both grades
------------------------------

Every check of the groups run passed at all four configurations: slack,
clocks, electrical, sdc and constrained.

============ ============= ============= ============= =============
level        setup 1.03125 setup 1.2     hold (FF)     skew
============ ============= ============= ============= =============
``dmp_part`` +180.1 ps     +43.7 ps      +9.4 ps       18.2 ps
``dmp_top``  +222.2 ps     +85.8 ps      +3.8 ps       32.7 ps
============ ============= ============= ============= =============

Worst setup slack by path class at SS, in ps:

============================= ===== ======== ======== ====================================
class                         ends  1.03125  1.2      worst end at 1.2 GHz
============================= ===== ======== ======== ====================================
gain scaling                  248   180.1    43.7     lane 1 ``gain[3]`` to ``record_reg[28]``
engine select and advance     7420  249.8    113.5    engine ``row`` to ``entry``
register-file read            34    536.9    400.5    ``u_high`` to ``pair_records``
register-file write           1120  354.9    218.5    ``record_high`` to ``wmask_in``
``cr_`` inputs (partition)    107   260.6    189.2    ``cr_data[43]``
``dec_`` outputs (partition)  227   269.4    198.0    ``dec_data[41]``
front end, other stages       1209  238.5    102.2    ``coord1`` to ``near2``
merge engines, other          1144  320.7    184.3    ``engine_load`` to ``row``
output stage                  466   201.9    65.5     ``output_next`` to ``select_data``
crossings (partition)         90    819.8    683.5    ring side to ``cfg_gain``
top: reset synchronizer bound 4     288.3    152.0    ``rst_n``
top: ``cr_`` inputs           536   222.2    85.8     ``cr_data[384]``
top: ``dec_`` outputs         1808  295.8    159.4    ``dec_data[1337]``
top: aligner block counter    31    231.8    95.4     ``delay[21]`` to ``aligned_blocks``
top: aligner, other           278   253.5    117.1    ``in_block_start`` to ``delay``
top: spine                    6112  246.3    109.9    ``delay[0]`` to ``aligned_block_start``
============================= ===== ======== ======== ====================================

The gain-scaling path at 1.2 GHz, split by the sign-off timer:

.. code-block:: text

   slack +43.7 ps, gain[3] -> record_reg[28]; launch 262.2, capture 225.5,
     skew -36.6, cells 726.7 in 21, wires 3.1, uncertainty 30.0,
     library 16.3, crpr 23.1

Placement's repair cut the chain from 26 cells to 21 and takes 726.7 ps of
cell delay against 822 ps in release 1.0. The capture register's clock
arrives 36.6 ps before the launch's, which costs more than the remaining
slack would gain from useful skew.

The top's reset synchronizer bound charges the clock insertion (553 ps at
SS) against the period and keeps +152.0 ps at 1.2 GHz on this tree. Its
``cr_`` inputs, with the absolute 390 ps budget, are the top's worst class.

Decision
--------

Every path class meets 1.2 GHz with the RTL's pipeline, the flow's repair
and an SLVT share well under the limit, so revision 2 takes no change of a
stage boundary, no restructured multiply and no useful skew for timing.
The worst class, gain scaling, keeps 43.7 ps, and the next ones (output
stage, front end) 65 ps and more. The only RTL change of revision 2 beyond
ECO 1 is the crossing fix of the four-state reset miss (run record
grade_1200_2).

Not checked in this run: the sign-off function, layout, power and drop
groups, and the own checks; these follow on the layout of revision 2.
The partition's 1.2 GHz bench runs config, gain_labels and scale_reset stop
on the testbench's own case-timing check (block starts 100 ns after a ring
write, against its 110 ns window), listed in ``signoff/pending``.
