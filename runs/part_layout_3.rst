Scan chains by clock gate
=========================

After the ECO stage the partition passed sign-off's slack, electrical and
clocks checks, but hold repair had added about 3,100 cells, 2,500 of them
on scan inputs. The chains were stitched by location alone, band by band in
columns, so a chain hopped between the trees of different clock gates at
almost every step, and each hop met up to 40 ps of skew at the fast corner.

Within each band a chain now takes the flops of one clock gate after
another, west to east by their middle, each gate's flops in columns. The
chains keep their lengths (852 flops, and 162 in the ring chain).

.. code-block:: text

   before  [INFO RSZ-0032] Inserted 2218 hold buffers.    (clock tree stage)
   after   [INFO RSZ-0032] Inserted 357 hold buffers.

================== =========== ===========
figure             layout 2    layout 3
                   with ECO
================== =========== ===========
hold cells, tree   2,462       407
cells, routed      30,664      27,832
cells, final       31,347      27,985
utilization, final 59.1%       57.2%
SLVT, final        1.5%        1.9%
router markers     0           0
WNS route (ps)     +46.9       +57.6
sign-off setup     +53.0       +63.0
sign-off hold      +10.6       +11.2
clock skew (ps)    40.3        40.3
port skew (ps)     6.4         7.7
clock slew (ps)    24.0        28.1
================== =========== ===========

The placed netlist of this layout was proved equal to the RTL with
``scan_en`` held at 0. Sign-off's layout checks pass on the final GDS and
DEF:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  macros       7 of 7 items passed, 28 s
   PASS  lvs          7 of 7 items passed, 51 s
   PASS  routing      6 of 6 items passed, 106 s
   PASS  drc          3 of 3 items passed, 138 s
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
           note: 16419 markers lie in 12 rules that stock blocks break too, and are not judged

The register file has no layout, so DRC and LVS take it as its LEF pins.
Power and IR drop were not run.
