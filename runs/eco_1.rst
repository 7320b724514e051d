ECO 1: the scale register resets to 0x6 (run eco_1)
====================================================

ECO 1 changes the reset value of the partition's scale register (ring
address 0x04) from 0x8 to 0x6, and with it the scale field of the
configuration sender's held reset value, as a metal-only change on release
1.2's final partition database. The top's layout is release 1.2's, with the
ECO partition in all eight places. Release 1.3 is that layout. The
specification's ECO 1 section gives the plan and the targets; this record
gives what was run and what it gave, on the layouts that ``make`` builds
from the checkout (release 1.2's, final DEFs byte-equal to those of a clean
build of commit 0ce1f0d: ``dmp_part.def`` SHA-256 006f8534...fe29,
``dmp_top.def`` 95ab13e2...934c).

Cones
-----

``make synth-part-eco1`` synthesizes the patched copy with the partition's
own script. ``scripts/eco_cones.py`` prints each changed register's
next-state gate in both netlists (``_06935_`` is the registered ring
reset's output, the active-high reset; ``_07905_`` and ``_07904_`` its
inverse):

.. code-block:: text

   release 1.2 synthesis
   scale[1]   AO32x1  (A1=_08059_, A2=ring_in_data[1], A3=_07905_, B1=_08063_, B2=_08061_)
   scale[2]   AO32x1  (A1=_08059_, A2=ring_in_data[2], A3=_07905_, B1=_08065_, B2=_08061_)
   scale[3]   OA33x2  (A1=_08067_, A2=_08059_, A3=_08059_, B1=_08061_, B2=_06935_, B3=ring_in_data[3])
   hold[33]   AO32x1  (A1=_21617_, A2=_07905_, A3=_08063_, B1=_18864_, B2=_21616_)
   hold[34]   AO32x1  (A1=_21617_, A2=_07905_, A3=_08065_, B1=_18866_, B2=_21616_)
   hold[35]   AO221x1 (A1=_21616_, A2=_18868_, B1=_08067_, B2=_21617_, C=_06935_)

   patched synthesis
   scale[1]   AO221x1 (A1=_08061_, A2=_08059_, B1=ring_in_data[1], B2=_08056_, C=_06935_)
   scale[2]   AO221x1 (A1=_08063_, A2=_08059_, B1=ring_in_data[2], B2=_08056_, C=_06935_)
   scale[3]   AO32x1  (A1=_08057_, A2=ring_in_data[3], A3=_07904_, B1=_08065_, B2=_08059_)
   hold[33]   AO221x1 (A1=_21778_, A2=_19042_, B1=_08061_, B2=_21779_, C=_06935_)
   hold[34]   AO221x1 (A1=_21778_, A2=_19044_, B1=_08063_, B2=_21779_, C=_06935_)
   hold[35]   AO32x1  (A1=_21779_, A2=_07904_, A3=_08065_, B1=_19046_, B2=_21778_)

A bit that resets to 0 is an AND term with the inverse reset (``A3``), and a
bit that resets to 1 an OR term with the reset (``C`` or ``B2``). The patch
swaps the two kinds on exactly the three bits of each register whose reset
value changes, and leaves ``scale[0]`` and ``hold[32]`` as they were. On the
routed database each changed register therefore keeps its cone, and a spare
pair between the cone and the D pin adds the missing term: ``NAND2(INV(D),
reset_n)`` for the bits that now reset to 1, ``NOR2(INV(D), reset)`` for
those that now reset to 0.

Spares and reconnection
-----------------------

``flow/eco1/part.tcl`` finds the six registers and the reset register by
name, walks the reset's buffers and inverters for the nets of each
polarity, lists the free spares (every input on the group's tie-low net,
output open), takes the inverter and the gate of one group for each
register, reconnects them off the tie net, and routes the touched nets with
the incremental global route and a detailed route.

The first version took the nearest free spare of each kind on its own. It
split four of the six pairs over two groups, so an inverted cone crossed
between groups, and its farthest spare stood 26.7 um from its register.
Taking both from one group, nearest pair first, gave 26.1 um. The kept
version gives the groups to the registers by the assignment whose farthest
spare is nearest (a bipartite matching under a rising bound), 22.0 um:

========================================= ================== ============= =================
register                                  group              inverter (um) gate (um)
========================================= ================== ============= =================
``u_ring_node.scale[3]``                  ``spare_front_9``  14.85         NOR2, 14.01
``u_ring_node.scale[2]``                  ``spare_front_3``  21.76         NAND2, 22.00
``u_ring_node.scale[1]``                  ``spare_buffer_1`` 17.82         NAND2, 18.33
``u_ring_node.u_config_tx.data_hold[35]`` ``spare_output_1`` 21.17         NOR2, 22.00
``u_ring_node.u_config_tx.data_hold[34]`` ``spare_ring_0``   9.72          NAND2, 9.21
``u_ring_node.u_config_tx.data_hold[33]`` ``spare_output_0`` 10.31         NAND2, 11.15
========================================= ================== ============= =================

Distances are from the spare's centre to the register's, along x plus y.
The NAND2s of ``scale[2:1]`` join ``net399`` and those of
``data_hold[34:33]`` join ``net398`` (both buffered ``reset_n``), and both
NOR2s join ``_08127_`` (the reset, inverted once more from ``net398``), each
the net of its polarity with a pin nearest the gate. No cell is left without a load.

The stage took 19 s at 8 threads. The detailed route reported no
violation, and routed exactly the 27 nets that the script listed
(``build/eco1/part/reports/eco1_nets.txt``):

.. code-block:: text

   cones        _08064_ _08066_ _08068_ _21683_ _21684_ _21685_
   new          eco1_scale_{1,2,3}_cone_n eco1_scale_{1,2,3}_next
                eco1_data_hold_{33,34,35}_cone_n eco1_data_hold_{33,34,35}_next
   reset        _08127_ net398 net399
   tie nets     spare_buffer_1_low spare_front_3_low spare_front_9_low
                spare_output_0_low spare_output_1_low spare_ring_0_low

Frozen check
------------

``signoff run signoff/dmp_part_eco1.toml --only frozen`` and the same at
the top:

.. code-block:: text

   dmp_part_eco1  base_layers, pins, pin_order, outline, clock_tree: 0 changes
                  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27
   dmp_top_eco1   base_layers, pins, pin_order, outline, clock_tree, netlist, placement: 0 changes
                  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The top's first configuration took release 1.2's final DEF itself as the
start, since the top's ECO layout is a copy of it, and the command stopped
with ``error run: frozen.start is the final layout itself``. The start is
now that DEF read into a database by the open layout tool
(``flow/eco1/start_db.tcl``), which the check compares cell by cell and net
by net with the ECO level's DEF. The partition's start is release 1.2's
final DEF.

No sign-off check flagged a cell of the change, so no listed case was
needed: structure, equivalence (against the patched synthesis) and rtl
(against the patched RTL) pass with the base level's entries.

Tests of the change
-------------------

The patch (``eco/eco1.patch``, written by ``make eco1-patch`` from an edited
copy) sets the model's reset scale to 6, the testbenches' reset values
(``RESET_CONFIG`` 36'h610101010 at the partition, ``SCALE_RESET`` 6 in the
top's reads and in its write that restores the reset configuration), the
cases that the patched generators write (``one_block``, ``one_block_gain``,
``ring_reset``, ``top_expected.hex``), and new cases and tests. Four tests at
each level show the new value: ``scale_reset_read`` (a ring read after a ring
reset returns 0x6), ``scale_reset_block`` (blocks on the reset configuration
give the patched model's metrics), ``scale_reset_traffic`` (a write of scale
and a ring reset in traffic, then blocks, with the written value before the
reset and 0x6 after it) and ``scale_reset_first`` (a read in the first ring
cycle after the reset, the second ``ring_clk`` edge at a partition and the
fourth at the top, returns 0x6, and a write on the edges before it is lost).
Sign-off allows at most 12 bench runs a level, so the partition's design
description runs the four together as ``+test=scale_reset`` (11 runs), and
the top's, which already had 12, runs them after ``ring_registers``
(``+test=ring_registers +then=scale_reset``). The make targets also run each
test alone.

On release 1.2's final netlists the patched bench fails, and on the ECO
netlists it passes (``make eco1-bench-fails-on-release-1.2
eco1-bench-netlists``, the kit's cell models, registers started at seeded
random values as sign-off's gate-level runs start; a crash or time-out counts
as broken, not as a failure):

========= ========================== ============================================== ==========
level     netlists                   runs that fail                                 on ECO 1
========= ========================== ============================================== ==========
dmp_part  release 1.2 partition      9 of 15: ``short_blocks``, ``ring_reset``,     15 pass
                                     ``reset_lengths``, ``cdc_resets``,
                                     ``scale_reset`` and the four tests alone
dmp_top   release 1.2 top and 8      16 of 16 (every run leaves reset on the reset  16 pass
          release 1.2 partitions     configuration)
========= ========================== ============================================== ==========

The partition's ``workload``, ``long_missing``, ``config``, ``gain_labels``,
``core_reset`` and ``ring_regs`` write their own scale before any block, so
they pass on both. ``make eco1-bench-selftest`` sees the release check fail
when the ECO partition stands in for release 1.2's and when the runs time
out.

In the ECO levels' whole sign-off runs the bench passes on the patched RTL,
and gate simulation on the patched synthesis and on the ECO final netlist.
Coverage and mutants on the patched RTL keep the base levels' figures:

========= ================= ================ =========================
level     lines / branches  mutants, all     mutants, control logic
========= ================= ================ =========================
dmp_part  100% / 98.3%      28 of 30         18 of 20
dmp_top   100% / 98.9%      29 of 30         20 of 20
========= ================= ================ =========================

The survivors are those of release 1.2 (partition 9, 17, 94 and 106, top
21; the README lists them). A planted ``CONFIG_RESET`` of 0x8 beside the
register reset of 0x6 is caught by the ``reset_lengths`` run, not by the
four new tests.

The scan shift through every chain passes on the ECO netlists (``make
scan-shift-part-eco1 scan-shift-top-eco1``: 9 chains in 1,802 shifts, 81 in
1,934), with release 1.2's chain lists, since the change moves no flip-flop.
The four-state reset check on the ECO netlists (``make reset-x-eco1``)
passes for the block (top netlist and eight ECO partitions, the block's
testbench) and for the ECO partition alone with its ring reset taking effect
before the core reset's release (``tests/reset_x/reset_x_part_order_tb.sv``,
seen to fail on a partition whose ``dec_valid`` is never reset). The
partition testbench of the RTL check, which releases the core reset six
``clk`` edges after both resets fall and so before the partition's
registered ring reset has cleared the ring side's toggles, leaves
``cfg_ready`` unknown on the netlists of release 1.2 and of ECO 1 alike
(``make reset-x-part-netlist-eco1`` fails). On RTL an unknown condition
counts as false and hides it. That run stands as a listed miss.

Sign-off of both ECO levels
---------------------------

Whole runs with ``--record`` on the layouts above (``signoff run
signoff/dmp_part_eco1.toml -j 6 --record``, then the top's with ``-j 12``):

.. code-block:: text

   SIGNOFF PASS dmp_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS dmp_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

``record`` is not applicable in a ``--record`` run, which writes the ECO
levels' rows of ``runs/signoff.csv``. The base levels' whole runs on the same
build gave SIGNOFF PASS with their record check passing against release
1.2's rows, and the ECO levels' own checks (``make own-checks-eco1``) pass:
flat timing with the ECO partitions func +70.8 / +27.2 ps at SS and +445.5 /
+6.7 ps at FF, shift +792.5 / +27.2 ps and +878.9 / +6.7 ps (setup / hold),
SLVT 1.51% and 6.72% of the final netlists, the models within 0.55 ps
(partition) and 2.58 ps (block) of each level's own timing, the clock checks
on the unchanged trees, and the hand-off constraints written from the ECO
levels equal to release 1.2's.

Release 1.2 against release 1.3, from the whole sign-off runs of the base
and ECO levels and each layout's hold cells (``make eco1-compare``, which
writes this table; the top's layout, and so its hold cells, is the same in
both):

======== =================================== =========== ===========
level    figure                              release 1.2 release 1.3
======== =================================== =========== ===========
dmp_part hold cells                          998         998        
dmp_part hold cells, ``cr_``                 146         146        
dmp_part hold cells, ``dec_``                0           0          
dmp_part hold cells, scan                    102         102        
dmp_part hold cells, ring                    1           1          
dmp_part hold cells, regfile                 456         456        
dmp_part hold cells, others                  293         293        
dmp_part placed cells                        28,027      28,027     
dmp_part standard-cell area (um2)            4,872.3     4,872.3    
dmp_part leakage (mW)                        1.077       1.077      
dmp_part workload power (mW)                 29.05       29.05      
dmp_part setup WNS func SS (ps)              +70.8       +70.8      
dmp_part hold WNS func SS (ps)               +29.8       +29.8      
dmp_part setup WNS func TT (ps)              +284.8      +284.8     
dmp_part hold WNS func TT (ps)               +16.6       +16.6      
dmp_part setup WNS func FF (ps)              +335.8      +335.9     
dmp_part hold WNS func FF (ps)               +9.7        +9.7       
dmp_part setup WNS shift SS (ps)             +818.7      +818.6     
dmp_part hold WNS shift SS (ps)              +29.8       +29.8      
dmp_part setup WNS shift TT (ps)             +866.2      +866.2     
dmp_part hold WNS shift TT (ps)              +16.6       +16.6      
dmp_part setup WNS shift FF (ps)             +892.0      +892.0     
dmp_part hold WNS shift FF (ps)              +9.7        +9.7       
dmp_top  hold cells                          1,500       1,500      
dmp_top  hold cells, ``cr_``                 1,160       1,160      
dmp_top  hold cells, ``dec_``                27          27         
dmp_top  hold cells, scan                    30          30         
dmp_top  hold cells, ring                    28          28         
dmp_top  hold cells, regfile                 0           0          
dmp_top  hold cells, others                  255         255        
dmp_top  placed cells                        26,935      26,935     
dmp_top  standard-cell area (um2)            4,395.0     4,395.0    
dmp_top  leakage (mW)                        0.086       0.086      
dmp_top  workload power (mW)                 251.93      251.85     
dmp_top  setup WNS func SS (ps)              +157.4      +157.4     
dmp_top  hold WNS func SS (ps)               +27.1       +27.1      
dmp_top  setup WNS func TT (ps)              +311.3      +311.3     
dmp_top  hold WNS func TT (ps)               +13.9       +13.9      
dmp_top  setup WNS func FF (ps)              +362.9      +362.9     
dmp_top  hold WNS func FF (ps)               +6.7        +6.7       
dmp_top  setup WNS shift SS (ps)             +180.0      +180.0     
dmp_top  hold WNS shift SS (ps)              +27.1       +27.1      
dmp_top  setup WNS shift TT (ps)             +363.3      +363.3     
dmp_top  hold WNS shift TT (ps)              +13.9       +13.9      
dmp_top  setup WNS shift FF (ps)             +464.1      +464.1     
dmp_top  hold WNS shift FF (ps)              +6.7        +6.7       
block    hold cells (top and 8 partitions)   9,484       9,484      
block    placed cells (top and 8 partitions) 251,151     251,151    
block    standard-cell area (um2)            43,373.3    43,373.3   
block    leakage (mW, top and 8 partitions)  8.699       8.699      
block    workload power (mW)                 251.93      251.85     
======== =================================== =========== ===========

The only figures that move are the partition's setup at FF by +0.1 ps and
in shift mode at SS by -0.1 ps, and the workload power of the top's own
cells by -0.08 mW: the patched workload normalizes by 6/8 after its reset, so
the metrics and the top's spine registers switch a little less.

Correlation on the ECO layouts
------------------------------

``make correlate-eco1`` compares the layout's timer with the ECO levels'
sign-off runs end by end, as the correlation record does for release 1.1.
The largest difference of each class, the layout's slack minus sign-off's,
in functional mode (shift mode gives the same classes within 0.1 ps, and at the top adds its
scan ports: inputs +4.9 ps at setup and -4.9 ps at hold, outputs -69.6 and
-36.8 ps):

======== ===== ======================= ================ ================
level    check class                   release 1.1 (ps) release 1.3 (ps)
======== ===== ======================= ================ ================
dmp_part setup ``cr_`` inputs          -0.8             +0.1
dmp_part setup ``dec_`` outputs        -23.8            -27.1
dmp_part setup ring ports              -6.1             -5.9
dmp_part setup scan inputs             -0.8             -0.2
dmp_part setup scan outputs            -23.7            -27.0
dmp_part setup scan hops               -0.1             +0.1
dmp_part setup register-file pins      +7.0             -1.3
dmp_part setup resets                  -0.7             -0.3
dmp_part setup internal register paths -0.9             -1.3
dmp_part hold  ``cr_`` inputs          +1.7             -0.2
dmp_part hold  ``dec_`` outputs        -15.6            -15.3
dmp_part hold  ring ports              -3.3             -3.7
dmp_part hold  scan inputs             +1.7             +0.2
dmp_part hold  scan outputs            -15.7            -15.4
dmp_part hold  scan hops               -0.1             +0.1
dmp_part hold  register-file pins      -6.7             +0.9
dmp_part hold  resets                  +1.6             +0.2
dmp_part hold  internal register paths -1.0             -1.3
dmp_top  setup ``cr_`` inputs          +1.6             +4.6
dmp_top  setup ``dec_`` outputs        -66.8            -69.5
dmp_top  setup ring ports              -24.2            -22.4
dmp_top  setup scan hops               -0.1             -0.1
dmp_top  setup partition outputs       -0.2             -0.2
dmp_top  setup resets                  -3.1             +4.8
dmp_top  setup internal register paths -0.2             -0.3
dmp_top  hold  ``cr_`` inputs          -1.8             -2.8
dmp_top  hold  ``dec_`` outputs        -37.8            -36.8
dmp_top  hold  ring ports              -13.1            -5.2
dmp_top  hold  scan hops               +0.1             -0.1
dmp_top  hold  partition outputs       +0.1             +0.1
dmp_top  hold  internal register paths +0.2             +0.2
======== ===== ======================= ================ ================

24 of the partition's 36 classes and 14 of the top's 30 are within 3 ps.
Every register class is within 1.3 ps at the partition and 0.3 ps at the
top, against 1.0 and 0.2 ps in release 1.1. The partition's register-file
pins, where release 1.1 read the write-mask net 7.0 ps apart, are now within
1.3 ps: release 1.2's branch buffer for the register files' clock buffers
changed that net's neighbourhood, and the difference went with it. The port
classes keep the timers' different treatment of the reference register
(specification, Layout hold margins): the decoder and scan outputs read up to
27.1 ps (partition) and 69.5 ps (top) less setup and 15.4 and 36.8 ps less
hold in the layout. The top's ring ports at FF hold moved from -13.1 to
-5.2 ps and its reset inputs at setup from -3.1 to +4.8 ps with the later
``ring_clk`` tree of release 1.2 (run record ring_clk_1), which the
correlation record did not see.

The later ring_clk tree
-----------------------

The top's ``ring_clk`` tree of release 1.2, which ECO 1 keeps, reaches its
flip-flops about 54 ps later than release 1.1's. Run record ring_clk_1
traces it to the top's clock tree stage, where the partition's new views
moved the ring sinks and the ring spare flip-flop then led the tree builder
to a shallower trunk of smaller buffers.

Not checked
-----------

- Holding every other net's wiring by making it special and splicing the
  changed nets into the DEF was not needed: the incremental route rerouted
  exactly the listed nets.
- The partition testbench of the four-state RTL check fails on the netlists
  (see above); the block's run and the ordered partition run stand in.
- The correlation's port-class offsets of the flow's constraints were not
  recomputed from these layouts.
- The new scale tests alone do not catch a wrong held reset value of the
  configuration sender.
