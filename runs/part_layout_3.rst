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
``scan_en`` held at 0. DRC, LVS, the grid and IR drop were not run.
