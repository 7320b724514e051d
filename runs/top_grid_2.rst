Supply grid of the top, with bumps
==================================

The second whole sign-off run of the top (top_final_8) failed the static
drop alone, with each partition drawing its own run's 64.9 mW:

.. code-block:: text

   fail drop/VDD: 15.859 % (at most 1.7), 111 mV at u_part7 (568.08, 114.284)
   fail drop/VSS: 11.85 % (at most 1.7), 83 mV at u_part2 (189.36, 113.9)

The drop map showed spine cells beside a feed point already 70 mV down. Each
of the 28 feed points a net carried 27 mA into a 1.6 um M9 strap of 0.25 ohm
a micrometre, so the voltage fell by about 7 mV in every micrometre next to
it. M8 (1.6 um at 21.6 um) could not spread the current sideways either.

M8 and M9 now carry 2 um straps of both nets in turn, 1 um apart, so each
net has a strap every 6 um on each layer and two thirds of each layer is
metal. The deck's maximum width on M8 and M9 (M8.W.5, M9.W.5) is 2 um, so
wider straps were not an option. At full size the via arrays would have taken
over two million cuts, so the M7 to M8 arrays are limited to six rows and the
M8 to M9 arrays to five by five cuts (under a quarter ohm a crossing). The
feed points became flip-chip bumps on 16 um pads, a square array at 42 um a
net with the two nets offset by 21 um, and each pad is taken as points on the
M9 straps of its net under it, one strap width apart. That run (top_final_9)
read 1.57% and 1.50%. The spine then averaged 1 mV, and the worst points were
the partitions:

.. code-block:: text

   u_part1  VDD  M1  113.616  114.284  0.689010   (11.0 mV)
   u_part3  VSS  M1  265.104  113.900  0.010469   (10.5 mV)

The analysis takes a partition's load at the middle of each of its 34 M6
pins. The current file showed 1.6 to 1.8 mA a pin in the last M6 segment into
that point, 2.4 um long in u_part1, from the nearest M7 strap. The M7 pitch of
5.44 um slips 0.42 um a partition against the 75.744 um partition pitch, so
partitions whose middle lay under a strap of the net (u_part7 on VDD, 6.8 mV)
were 4 mV better than the rest. The M7 pitch is now 5.41 um, a fourteenth of
the partition pitch, with a VSS and a VDD strap 0.4 um either side of every
partition's middle (top_final_10): 1.21% and 1.13%. The partitions then spread
from 5.9 to 8.5 mV, in step with the distance from their middle to the
nearest bump column of the net (4 um gave 5.9 mV, 21 um gave 8.5 mV). The
bump columns are now a quarter of the partition pitch apart (18.936 um), so
that every partition has a column of each net 9.468 um from its middle. Each
net then has 80 bumps on a 37.872 by 42 um array, and bumps of different
nets stay 28.3 um apart.

By then the partition's macro clocks had been gated (run part_gating_1), and
its own run gave 28.8 mW. The top was rebuilt on those views (top_final_11).
Its drop was also read with each partition held at 64.9 mW, in a
configuration outside the project:

============================== =========== ============ ========== ==========
run                            grid        feed         VDD        VSS
============================== =========== ============ ========== ==========
top_final_8, 64.9 mW           1.6 um      28 points    15.86%     11.85%
top_final_9, 64.9 mW           2 um / 6 um 42 um array  1.57%      1.50%
top_final_10, 64.9 mW          M7 5.41 um  42 um array  1.21%      1.13%
top_final_11, 64.9 mW          M7 5.41 um  tied array   1.08%      1.05%
top_final_11, 28.8 mW          M7 5.41 um  tied array   0.48%      0.47%
============================== =========== ============ ========== ==========

At 28.8 mW the eight partitions read 2.9 to 3.4 mV and the worst spine cells
2.7 mV.

The layout checks ran on top_final_10, whose grid is the final one: drc
(257 of the die's 1,281 windows), lvs, routing, slack and electrical passed.
No marker lay in an M8, M9 or V8 rule. The markers were in the 16 rules that
stock blocks break too, V6.M7.AUX.2 and V7.M8.AUX.2 among them, as in the
earlier runs. Setup slack was +112.9 ps and hold +10.2 ps.

The whole run on top_final_11 (``--record``) gave SIGNOFF PASS, with every
check passing or not applicable. Its figures went to ``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1620 s
   figures: ... power_mw=250.2 period_ns=0.9697 setup_slack_ns=0.14042 hold_slack_ns=0.002065
   SIGNOFF PASS dmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold at the top is +2.1 ps, against +3.7 ps in top_final_8, and is the
figure with least margin.

Unchecked: the deck's maximum-width rule, as written, flags only M8 and M9
wider than 4 um, although its text gives 2 um. The straps keep to 2 um. The
drc check samples windows, so most of the grid's crossings were not drawn
through the deck. ASAP7 gives no current limits, so the 4.5 mA a bump and
the via arrays' currents were not judged. The bump array is the block's own
assumption, and the package must give at least those bumps.
