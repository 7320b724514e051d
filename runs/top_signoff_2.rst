First whole sign-off runs of the top
====================================

The top of run top_final_7 (balanced lane-group trees, see the clock
record) went through every sign-off check for the first time. Four checks
failed:

.. code-block:: text

   FAIL  crossings  fail unlisted/func: 119 crossings with no [[crossing]] entry
   FAIL  slack      fail hold/func/FF: -0.000317 ns (at least 0), cr_data[171]
                    to g_group[2].u_group.in_data[43]$_SDFF_PP0_/D; 2 of 14587
                    endpoints miss, by 0.000474 ns in all
   FAIL  levels     fail dmp_part: .../report.json says PARTIAL
   ERROR record     error run: runs/signoff.csv has no row for dmp_top

The crossings were the aligner's status toggle to the top's ring node, its
held status word, and the top's scan inputs into the partitions' scan
inputs, which are inert in func mode. They are now listed in the sign-off
configuration with their schemes. The hold miss is described in the clock
record: the router's timer read the carrier-recovery inputs 8 to 14 ps
better than sign-off, and the flow mode of the constraints now pads them
against an earlier edge (run top_final_8). The partition's own whole run
was not PASS, so levels stays open until it is. The record check needs a
run with ``--record``, which the second run was.

The drop analysis took its sources from the configuration: feed points on
the M9 straps in four rows, 28 a net (specification, Power grid). In the
first run the partitions carried no power of their own, and the drop was
1.25% on VDD and 1.16% on VSS. By the second run the partition's own run
had measured 64.9 mW, which each copy now draws:

.. code-block:: text

   FAIL  ir    fail drop/VDD: 15.859 % (at most 1.7), 111 mV at u_part7 (568.08, 114.284)
               fail drop/VSS: 11.85 % (at most 1.7), 83 mV at u_part2 (189.36, 113.9)

   Total power      : 5.38e-01 W
   Average IR drop  : 8.86e-02 V

The top's own cells in the spine see up to 108 mV, so the drop is that of
the grid as a whole and not of the points where the partitions draw. All
0.77 A of the block reaches the partitions over the top's M7 to M9 straps,
which sign-off takes at 0.4 ohm a square: a 1.6 um M9 strap has 0.25 ohm a
micrometre, and each strap is fed only every 100 um. The grid of M8 and M9
(1.6 um straps at 21.6 and 43.2 um) was sized for the top's own 20 mW. It
needs much wider M8 and M9 straps, where no signal runs, and probably more
feed points; that change was not made in these runs.

======================== ============== ==============
figure                   top_final_7    top_final_8
======================== ============== ==============
setup, worst (ps)        +107.5         +110.8
hold, worst (ps)         -0.3           +3.7
crossings                119 unlisted   pass
IR drop VDD / VSS        1.25% / 1.16%  15.9% / 11.9%
partition power counted  none           64.9 mW each
======================== ============== ==============

In the first run the flip-flop skew was 30.5 ps and the port skew 13.7 ps,
and in the second 31.6 ps and 14.3 ps. The second run failed ir alone: drc,
lvs, routing, mutants and levels passed (the partition's own run had passed
by then, and all levels count 217,079 cells), and record wrote the top's
first row.
