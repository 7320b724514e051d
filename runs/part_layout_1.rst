First layouts of the partition
==============================

The partition went from the first synthesis (``part_synth_1``) through
floorplan, placement, clock tree, global and detailed routing, and was
timed by sign-off's slack, electrical and clocks checks. Two layouts were
made, and two router faults were mended between the first try and the first
routed layout.

Outline
-------

The outline is sized from the synthesized area with the scan flops swapped
in (4,487.9 um2 of cells and 1,872.6 um2 of macros) at 54% in the plan's
proportions. That gives a core of 66.96 x 176.04 um and a die of
69.12 x 178.2 um, where the plan had 64 x 170. The pin-order files were
regenerated for that die, and the partition's pins are placed from them.

Router faults
-------------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_buffer.g_bank\[2\].u_bank.u_high/rdata_out[0]
   (fakeregfile_64x64). 1648 pins have none ... 1648 pins of blocks lie on no track
   of their layer

The register file's M4 pins lie a whole number of M4 tracks (48 nm) above
its origin, and the banks stood at 121.12 um, off the grid. The banks now
stand on the track grid. The macro is 28 um high, which is no whole number
of tracks, so the upper macro of a bank cannot abut the lower one and stay
on tracks. With a 32 nm gap the route ended with four spacing markers, one
between the macros of each bank:

.. code-block:: text

   Violations left: 4 Metal Spacing on M4.
     1 at ( 1.18 149.06 ) - ( 9.34 149.09 ): pins or wires hemmed in by obstructions

The macros' M4 obstructions are wide metal and need 72 nm. The upper macro
now stands 80 nm above the lower one (the next track step), and the route
ends with no marker. The floorplan check's stacking gap was set to match.

Sign-off findings
-----------------

The first layout passed slack and clocks, and failed electrical:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
   scan_out[0], scan_out[1], scan_out[2], scan_out[8]

The scan outputs are tied low until the chains are stitched, so the port
buffers passed them by. Each now gets a BUFx2 at its port when its chain
is stitched. The port buffers, which had defaulted to a delay cell, are
BUFx2 too.

Each register file's clock pins (rclk and wclk, 25 fF each) were driven by
a BUFx4 at the macro's middle, 14 um from the pins near its top edge. At
the slow corner it gave 171 ps of slew and clocked the macro 115 ps after
the flops. It is now a BUFx12 level with the pins: 64 ps of slew and about
75 ps after the flops at the slow corner.

The second layout passed port buffers and failed slew at six hold cells,
which the route stage had added after its slew repair:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst hold4933/Y 0.3632 ns (at most 0.32)

The ECO stage mends them (``part_eco_1``).

Figures
-------

================= ========== ========== ==========
figure            layout 1   layout 2   limit
================= ========== ========== ==========
die (um)          69.12 x 178.2         
utilization       55.7%      55.8%      54 +- 3%
cells, placed     26,333     26,431     39,000
cells, routed     30,317     30,664
SLVT, routed      3.7%       1.5%       28%
overflow          0          0          0
router markers    0          0          0
WNS route (ps)    +39.4      +46.9      -48
hold route (ps)   +5.4       +4.2       0
sign-off setup    +45.4      +53.0      0
sign-off hold     +3.0       +5.1       0
clock skew (ps)   51.9
electrical        4 ports    6 slews    none
================= ========== ========== ==========

Paths
-----

The worst setup paths are in the front end's last stage (``dmp_lane``,
``distance4`` or ``gain`` to ``record_reg[16]`` to ``record_reg[30]``),
26 cells deep and 855 ps from clock to data at the slow corner, with
+39 ps left after routing. The engine loop keeps +186 ps, the output
stage's select +55 ps, and the macro read into the pair registers +400 ps.
The clock gate of ``record_reg`` clocks it 35 ps before the stage-4
registers that launch the path.

Hold repair adds about 2,500 cells, 1,950 of them on scan inputs, where
chains cross from one clock gate's flops to another's.

Not checked
-----------

Only slack, electrical and clocks of sign-off were run. DRC, LVS, the grid
and IR drop, and the four-state and scan simulations were not run on these
layouts. Figures into and out of the register file rest on its typical-only
model and are estimates.
