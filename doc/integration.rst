Integration notes
=================

Pingyao-DMP is delivered as one routed block, ``dmp_top``, that the chip
instantiates four times along the DSP's datapath spine. This note lists what
the chip team receives, how the block is clocked, reset and fed, and what it
expects of its neighbours. The function and the ports are defined in the
specification and the interface specification.

Deliverables
------------

Every view is rebuilt from this repository by ``make``. Nothing under
``build/`` is committed.

======================================= ==========================================================
view                                    where ``make`` writes it
======================================= ==========================================================
block layout (GDS, DEF, netlist, SPEF)  ``build/top/final/dmp_top.{gds,def,v,spef}`` (``make top-gds``)
block abstract and timing models        ``build/top/views/dmp_top.lef``, ``dmp_top_{SS,TT,FF}.lib``
                                        (``make top-views``)
block constraints                       ``constraints/dmp_top.sdc`` (mode from ``DMP_MODE``)
partition layout                        ``build/part/final/dmp_part.{gds,def,v,spef}`` (``make part-final``)
partition abstract and timing models    ``build/part/views/dmp_part.lef``, ``dmp_part_{SS,TT,FF}.lib``
                                        (``make part-views``)
pin order of the block and partition    ``views/dmp_top.pins``, ``views/dmp_part.pins`` (committed,
                                        written by ``scripts/pin_order.py``)
kit set-up script                       ``scripts/kit_setup.sh``
======================================= ==========================================================

Each timing model is written in a session of its own, with only its corner's
libraries loaded and from the constraints without ``set_driving_cell``, so the
fast model carries fast clock-to-output delays and no driver delay is counted
into its arcs. The register file's Liberty is typical only, and every timing
that rests on it is an estimate with a 10% derate.

Memory release
--------------

The block is built on the memory release that withdraws the 1R1W 128x64
register file. Run ``scripts/kit_setup.sh`` (``make kit``) once on the
installed ASAP7 platform before any build. It removes the withdrawn macro's
LEF, Liberty and Verilog, is safe to run twice, and changes nothing else.
``make check-withdrawn`` fails if any netlist of either level instantiates the
withdrawn macro.

Outline and pins
----------------

The block is 606 x 205 um, with its two wide interfaces on the south edge in
the neighbours' order: lane group 0 at the west end, and within each group
the 64 ``cr_data`` bits, ``cr_valid``, ``cr_block_start``, the 224
``dec_data`` bits, ``dec_valid`` and ``dec_block_start``, ascending eastward,
on M5. Clock, reset, ring and scan pins are on the west edge, on M4 and M6.
``views/dmp_top.pins`` gives every pin's edge, layer and offset.

The block routes signals on M2 to M7. M8 and M9 carry power only, and the
supply pins are the M9 straps. The block's drop was signed off with
flip-chip bumps on 16 um pads over its whole area, each net on an array of
37.872 by 42 um with its columns tied to the partition pitch (specification,
Power grid), so the package must give it at least those bumps.

Clocks and resets
-----------------

``clk`` is 969.697 ps in functional mode and 10 ns in shift mode. ``ring_clk``
is 10 ns and asynchronous to ``clk``. Both enter at the west edge. Port
budgets count from the mean clock arrival at the port registers, so the
chip's own timing must use the same reference (the timing models already do).

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must each be
asserted for at least 4 cycles of their own clock. Apply ``ring_rst_n`` at
power-up no later than ``rst_n`` is released. The block accepts ``cr_``
input only after its aligner has locked and every partition holds its
configuration, so the first block after a core reset is used to lock and is
not delivered.

Register ring
-------------

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*``, both on
``ring_clk``, 10 cycles apart. The chip's ring master addresses the top's node
with hop 0 and partition p with hop 1 + p. Register maps are in the interface
specification.

Test
----

The block has 81 scan chains (``scan_in[80:0]``, ``scan_out[80:0]``): the
top's own at indices 0 to 8 and partition p's at 9 + 9p to 17 + 9p. In each
group of nine, the ninth chain is on ``ring_clk`` and the others on ``clk``.
Shift mode holds ``test_mode`` and ``scan_en`` high with both clocks at 10 ns.
