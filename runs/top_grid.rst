Supply grid of the top
======================

The top's grid runs M1 and M2 rails in the spine band, M7 straps across the
whole block (joined to the partitions' M6 supply pins where they cross them,
and to the rails by stacked vias), M8 straps at 21.6 um and M9 straps at
43.2 um (1.6 um wide), which carry the block's supply pins. The drop was
computed by the router's grid analysis at the fast corner (0.70 V taken as
the supply), with feed points on every M9 strap every 50 um, at y = 12.5,
62.5, 112.5 and 162.5 um, for 28 feed points a net.

============================= =========== ==========
M7 strap pitch                VDD drop    VSS drop
============================= =========== ==========
10.88 um                      1.54 %      1.95 %
5.44 um                       1.10 %      1.11 %
============================= =========== ==========

Both figures carry only the top's own cells (32 mW): the partitions' views
have no power, so their current, which enters them through the same M7 to
M9 straps, is left out, and the figures are estimates far below the load that
sign-off will apply (1.2 mW a macro and each partition's own power). The
top's share of the drop is 1.7%. With feed points only at y = 52 and 152 um
the drop at the 10.88 um pitch was 2.9%, so the result rests on feed points
inside the spine band.

Routing stayed clean at the denser M7 pitch and flat timing did not move.
