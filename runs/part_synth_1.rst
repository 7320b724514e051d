First synthesis of the partition
================================

The real RTL of ``dmp_part`` was synthesized at the slow corner with LVT and
SLVT cells, registers kept by name and polarity, and the instantiated clock
gates kept. The run decides the cell count against the plan and whether K
stays at 8.

.. code-block:: text

   Note: [FLOW-040] 24840 cells, 6975 of them registers, area 5814.0; the clock
   of 970 ps is met with 2 ps to spare, by an estimate of the layout
   worst slack -65.0580
   total negative slack -2020.6043
   vt_share: 24832 standard cells, SLVT 612, LVT 24220, RVT 0, SRAM 0

Cells by unit
-------------

The flat netlist has 24,840 cells with the 8 macros. A count with the units'
boundaries kept (a separate run, which optimizes less across them) gives
26,855 in all:

============== ======= ========= ======================
unit           cells   registers plan (cells)
============== ======= ========= ======================
merge engines  14,444  4,580     10,000
front end      7,782   1,462     6,000
output stage   2,800   464       5,000
buffer         955     214       2,500 with the macros
ring node      584     161       1,000 with the crossings
core link      276     92
top            14      2
============== ======= ========= ======================

The registers are counted in the flat netlist. The engines are larger than
planned (each of the 16 holds 96 row bits and 112 list bits), and the output
stage smaller. The total is within 5% of the specification's 26,000, so K
stays at 8. Scan swapping adds 73 nm2 a flop, 508 um2 in all.

Long paths
----------

The worst paths are all in the front end's last stage
(``dmp_lane``, ``gain`` and ``distance4`` to ``record_reg[16]`` to
``record_reg[30]``): the 10 by 8 bit product and its saturation in one
cycle, 26 to 28 cells deep. Synthesis reads -65 ps on it with ideal clocks
and wires by fan-out, and its own layout estimate reads +2 ps. It is handed
to the RTL's owner. The RTL is unchanged here.

Not checked
-----------

The synthesis slack is not a layout figure; the placed and routed runs
(``part_layout_1``) give those.
