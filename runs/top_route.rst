First routes of the top
=======================

The top was placed and routed with the partition's own views (LEF and
Liberty of the routed partition, 69.12 x 178.2 um) in the committed outline of
606 x 205 um. Placement met setup with 156.8 ps to spare at the slow corner,
but global routing stopped twice before the detailed route ran clean.

West edge
---------

The committed pin plan puts the 234 west pins from 2 um to 93 um, so most of
them stand beside partition 0, which begins 3.312 um from the die edge. Every
net from those pins has to run down that strip to the spine band, together
with partition 0's own west pins.

.. code-block:: text

   [WARNING GRT-1285] 248 nets must cross the edge of the area from (0.0, 26.2)
   to (3.4, 205.0) um, but at these settings the router counts 224 tracks
   across it, so the route can't finish. Macros there: u_part0.

Giving the strip's vertical layers their whole capacity made no difference.
The top now writes its own pin plan with the committed south order and the
west pins packed into the spine band, 0.1 um apart on alternating M4 and M6
(from 1.0 um to 24.7 um). The strip then carries only partition 0's west pins.
The committed plan itself should take the same step, so that the placed top
matches it again.

Channels
--------

With the west edge cleared, the channel between partitions 3 and 4 overflowed
instead. The channels are 6.6 um wide, and the placer had put repair buffers
and the aligner's neighbours into their rows, where the partitions leave no
horizontal tracks.

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (298.7, 26.2) to
   (306.7, 205.0) um: 418 nets must cross its edge, and at these settings the
   router counts 476 tracks across it. Macros there: u_part3, u_part4.

Rows now stand only in the spine band. A band of 4.32 um along its top is left
out of the lane groups' regions for the cells of no group, which the placer
keeps out of every region.

============================ =============== ================ ==============
run                          global route    detailed route   final setup
============================ =============== ================ ==============
top_route_1 (committed pins) stopped, strip  not run
top_route_2 (packed pins)    stopped, channel not run
top_final_1 (no channel rows) clean          0 violations     +94.4 ps
============================ =============== ================ ==============

Not checked yet: the kit's DRC and LVS on the merged GDS, antennas, and the
static IR drop of the grid.
