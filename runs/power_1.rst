Power by cause on release 2.1 (power_1)
=======================================

The sign-off command's workload power of release 2.1 (run record release_7)
is 251.46 mW for the block at 1.03125 GHz and 281.34 mW at 1.2 GHz. This
record splits it by group and by unit, names the largest avoidable shares
with their causes, and lists the trial runs that chose the fixes of release
2.2. The tables come from ``make power-split`` (``scripts/power_split.py``)
on release 2.1's sign-off runs, with the same activity, corner (typical) and
workload as the sign-off figure. They are in ``runs/power_1_tables.rst``,
which the script wrote and which is committed as generated.

The script reads the sign-off run's instance power and activity and the
level's final netlist. It puts each cell into one group, and each cell
without a unit name into the unit of most of its loads. Register clock pins
are the flip-flops' clock-pin energies from the typical Liberty tables at a
20 ps slew times each clock pin's toggle rate; the spare flip-flops, whose
data never changes, suggest this share is about 10% low, the rest being
counted under registers. The groups add up to the sign-off figure within
0.01 mW, or the script fails. It was seen to fail on a power report without
the front end's rows, on a missing clock-pin activity and on a netlist
without the front end.

Groups
------

====================================  ==========  ==========  ==========  ==========
group (mW)                            partition   partition   top's own   top's own
                                      1.03125     1.2         1.03125     1.2
====================================  ==========  ==========  ==========  ==========
register files, Liberty               9.289       10.224
register files, fixed per macro       9.600       11.200
clock network (buffers, gates)        2.744       3.057       7.782       8.691
register clock pins                   3.370       3.693       5.029       5.573
registers                             1.720       1.848       4.360       4.837
combinational                         2.081       2.220       2.571       2.855
hold cells                            0.071       0.075       0.263       0.306
spare cells                           0.047       0.055       0.090       0.104
total                                 28.921      32.372      20.095      22.366
====================================  ==========  ==========  ==========  ==========

Leakage is 1.104 mW a partition, of which 1.031 mW are the register files'
typical view and 0.072 mW the standard cells (SLVT 0.037 mW). At the top
the standard cells leak 0.127 mW. Threshold voltage swaps can therefore
save under 0.1 mW a level and were not pursued.

Units
-----

At 1.03125 GHz the partition's buffer (register files included) takes
19.77 mW, the engines 5.25 mW, the front end 2.67 mW, the output stage
0.90 mW and the ring 0.25 mW. At the top the spine takes 19.41 mW of the
top's own 20.10 mW.

==============  ==========  =========  ===========  ===========
unit            flip-flops  clocked %  D changes %  Q changes %
==============  ==========  =========  ===========  ===========
front end       1,462       42.9       12.4         12.4
buffer          214         65.8       10.2         10.2
engines         4,580       39.5       7.3          6.5
output stage    464         43.0       14.9         14.9
ring            255         43.0       0.2          0.2
spine (top)     6,568       61.0       28.1         26.6
aligner (top)   155         100.0      0.1          0.1
==============  ==========  =========  ===========  ===========

Clocked is the share of core clock edges that reach a unit's flip-flops;
D changes is the share of cycles on which a flip-flop's data input changes.

Largest avoidable shares
------------------------

1. Partition registers clocked while they hold (register clock pins
   3.37 mW a partition, 27 mW in the block). The source gates whole units
   (the engine's clock runs while it loads or steps), but inside a gated
   unit the engine rows, labels and columns, the front end's records, the
   ring and core-link registers and the counters are enabled registers that
   synthesis built as a multiplexer before a free-running flip-flop. The
   engines' flip-flops take 39.5% of clock edges while their data changes
   on 7.3% of cycles. 319 flip-flops take every edge and change on 1.3% of
   cycles.
2. The top's clock buffers (clock network 7.78 mW). The tree builder gave
   607 of the top's leaves a BUFx12f in SLVT, each driving six to ten
   flip-flops within 5 to 13 um (4.71 mW for 621 such cells); the clock
   slew at the registers was 31.6 ps at the typical corner against a limit
   of 60 ps. Raising the tree's slew aim to 60 and 75 ps left the leaves as
   they were (trial runs t1, t2: 681 and 656 BUFx12f).
3. The top's delay line (4.00 mW in flip-flops and 0.21 mW in clock gates
   at 1.03125 GHz, 4.43 and 0.23 mW at 1.2 GHz, before their clock trees).
   Each spine group's seven entries of 64 bits are clocked on every valid
   cycle, but only the entries below the group's delay are read. The
   workload locks with delays 3, 1, 2, 0, 3, 1, 2 and 0, so 44 of the 56
   entries (2,816 flip-flops) move data that nothing reads. The cause is in
   the RTL: each entry's clock-gate enable is the valid bit alone.
4. The partition's clock buffers (2.74 mW). The leaves are BUFx12 and
   BUFx8 driving about twenty flip-flops each, sized well above their
   loads (clock slew 23.4 ps at the typical corner).
5. The register files' clock pins (9.29 mW a partition). Each macro's write
   clock runs on 23% of cycles and its read clock on 14%; every pair is
   written as two half-words under the write mask. The accesses follow
   from the buffer's organisation, which the interface fixes, so this share
   is not avoidable within this release.

Hold cells draw 0.07 mW a partition and 0.26 mW at the top, so the layout
timer's pessimism at the top's ports costs little power. Its cause was
traced: at the ``dec_`` and scan outputs the layout's timer takes the
reference register's late clock arrival as the capture edge where sign-off
takes the early one, so the difference follows the 5% derates on the top's
insertion delay. It leaves 47 hold cells on the ``dec_`` paths (under
0.01 mW); the offsets were not re-derived in this release.

Trial runs
----------

Each trial ran the partition's flow in a folder of its own and then
``signoff run --only power,slack,clocks`` at 1.03125 GHz (setup at SS;
hold and skew as sign-off reports them).

=====  ==================================================  =========  =========  =======  =======
run    change from release 2.1                             partition  clock      setup    skew
                                                           mW         network    ns       ps
=====  ==================================================  =========  =========  =======  =======
-      release 2.1                                         28.92      2.744      0.2015   14.4
p3     tree slew aim 60 ps                                 28.92      2.738      0.1922   16.2
c3     clock buffers sized to 40 ps                        28.49      2.301      0.1686   42.0
p1     synthesis clock gates, 4 bits                       27.81      3.097      0.1808   20.4
p2     gates, 4 bits, slew aim 60 ps                       27.44      2.784      0.1679   16.1
p6     gates, 2 bits, slew aim 60, sized to 40 ps          27.53      2.803      0.1842   43.6
p5     gates, 8 bits, slew aim 60, sized to 40 ps          27.26      2.500      0.1761   46.2
p4     gates, 4 bits, slew aim 60, sized to 40 ps          27.24      2.568      0.1723   27.8
p7     gates, 4 bits, slew aim 60, sized to 50 ps          27.18      2.469      0.1759   40.2
p9     as p4, leaves sized only                            27.32      2.625      0.1712   26.9
p8     gates, 4 bits, slew aim 75, sized to 40 ps          27.49      2.755      0.1811   38.0
=====  ==================================================  =========  =========  =======  =======

Run c3 also built the top with sized clock buffers: its own cells drew
16.82 mW against 20.10 mW, the clock network 4.43 mW against 7.78 mW, with
setup +228.2 ps and hold +3.6 ps. Release 2.2 takes p4's settings, which
save nearly as much as p7 with two thirds of its skew, and the delay-line
change of RTL revision 3 at the top. p4's scan flush failed at first: the
synthesized gates come with their test enable tied low. The layout's scan
step now ties it to ``scan_en``; p4's equivalence, RTL, crossing,
structure, electrical and constraint checks passed.
