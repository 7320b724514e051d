Functional and shift timing models at scan_in[1]
================================================

The partition hands on two timing models per corner, one written in
functional mode (``dmp_part_SS.lib``) and one in shift mode
(``dmp_part_shift_SS.lib``). Both come from the same final database and
parasitics and the same constraints, so the scan input arcs are expected to
agree wherever the path and the clock tree are the same in both modes. On the
release 2.0 layout they agree at every scan input except ``scan_in[1]``.
There, at SS, the functional model's setup is 7.19 ps tighter for falling
data and 2.44 ps tighter for rising data. The offset is the same at every
entry of the 8 by 8 table. Every other scan input, and every hold arc,
matches to 0.01 ps at all three corners.

================ ========== ========== ======== ========== ========== ========
arc              SS func    SS shift   diff     TT diff    FF diff    others
================ ========== ========== ======== ========== ========== ========
setup, fall      -30.22     -37.41     -7.19    -5.70      -5.15      0.00
setup, rise      -44.45     -46.89     -2.44    -0.01      0.00       0.00
hold, fall       99.78      99.78      0.00     0.00       0.00       0.00
hold, rise       104.04     104.04     0.00     0.00       0.00       0.00
================ ========== ========== ======== ========== ========== ========

Figures are the first table entry (ideal edge at the port and at ``clk``) in
ps. The "others" column covers ``scan_in[0]`` and ``scan_in[2]`` to
``scan_in[8]`` at all corners. The figure was read by comparing the two
views' tables directly. No model-check report contains it, because ``make
model-check`` compares each model with its own level in the same mode and
never compares the two modes with each other. In addition, the functional
partition run reads only ``scan_in[0]`` and ``scan_in[8]``. In the shift run,
``build/models/1031/model_check.rst`` gives ``scan_in[1] setup_fall -37.41
-37.41 +0.00``, so the shift model agrees with its level. The run records
models_1, grade_1200_2 and release_6 do not mention ``scan_in[1]``.

The two paths
-------------

Re-timed in the router's timer at SS, the two modes give the same path, with
the same register and pin at its end, the same data delay and the same
capture clock. Only the library setup time differs:

======================== =================================== ===================================
item                     functional (scan_en 0)              shift (scan_en 1)
======================== =================================== ===================================
endpoint                 ``u_front_end.g_lane[0].u_lane.``   same register, same pin
                         ``labels2[1][6]`` SI (SDFHx1)
data, port to SI         118.60 ps (hold3342, hold3343,      118.60 ps, same cells
                         hold4017)
capture clock latency    163.04 ps through                   163.04 ps, same cells
                         ``g_lane[0]...g_gate[2].u_icg``
slew at SI, CLK (fall)   13.39 ps, 21.71 ps                  13.39 ps, 21.71 ps
D pin                    tied low (TIELOx1)                  tied low (TIELOx1)
SI setup arc in use      unconditioned                       condition ``!D*SE``
library setup, fall      14.21 ps                            7.02 ps
library setup, rise      19.99 ps                            17.56 ps
model setup, fall        -30.22 ps                           -37.41 ps
======================== =================================== ===================================

The model's setup figure is the data delay, less the capture latency, plus
the library setup time (118.60 - 163.04 + 14.21 = -30.23 ps in functional
mode). The capture side of both reports reads as follows:

.. code-block:: text

   func   21.71  0.76  996.37 ^ u_front_end.g_lane[0].u_lane.labels2[1][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   func         -14.21  952.16   library setup time
   shift  21.71  0.75 10163.04 ^ u_front_end.g_lane[0].u_lane.labels2[1][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   shift         -7.02 10126.02   library setup time

The arc listing between that register's CLK and SI pins shows which arc is
in force:

.. code-block:: text

   functional                      shift
   CLK -> SI setup                 CLK -> SI setup
     ^ -> v 13.07:14.21              ^ -> v 13.07:14.21
   CLK -> SI setup                 CLK -> SI setup
     Disabled by constant            Condition: !D*SE
     Condition: !D*SE                ^ -> v 5.79:7.02
     ^ -> v 5.79:7.02              CLK -> SI setup
   CLK -> SI setup                   Disabled by constant
     Disabled by constant            Condition: D*SE
     Condition: D*SE                 ^ -> v 13.07:14.21
     ^ -> v 13.07:14.21

Cause
-----

The difference comes from the library's conditional setup arcs and has
nothing to do with the clock tree or the path. The scan flop's SI pin has
three setup arcs to CLK: one under ``D*SE``, one under ``!D*SE``, and an
unconditioned arc that takes the worse of the two at every table entry. The
timer uses a conditional arc whose condition holds, and it falls back to the
unconditioned arc only when no condition can hold. The first register of
chain 1, ``labels2[1][6]`` of lane 0, has its D pin tied low, because bit 6
of ``labels2`` is constant. That bit is the low Gray bit of the
fourth-ranked level, which is always level 0 or level 3. In shift mode
(``scan_en`` held 1) only the ``!D*SE`` arc can hold, which is 7.19 ps
shorter for falling data at these slews. In functional mode (``scan_en``
held 0) neither condition holds, so the unconditioned arc is used.

This was confirmed by one change in a functional-mode session: with
``set_case_analysis 1`` on that register's SE pin alone, the library setup
time became 7.02 ps (fall) and 17.56 ps (rise), as in shift mode.
``scan_in[1]`` is the only scan input that differs, because chain 1 is the
only chain of the eight core chains whose first register has a constant D.
The first registers of the other chains (for example ``symbol_reg[13]`` on
chain 0 and ``near2[0][3][4]`` on chain 2) have a D that toggles, so both
conditional arcs stay in force in shift mode and the worse of them equals
the unconditioned arc. The offset is smaller at TT and FF, and for rising
data, because the gap between the two conditional tables varies with the
corner and the slews.

Effect on the top
-----------------

The difference does not affect the top. Each partition's ``scan_in[1]`` is
driven only through buffers from a top scan input (``scan_in[10]`` for
``u_part0`` up to ``scan_in[73]`` for ``u_part7``). The top's constraints
set a false path from every ``scan_in`` in functional mode, so the
functional model's arc is never timed. Shift-mode timing at the top reads
the shift models, which carry the arc of the condition that applies during
shift. If a chip times the scan inputs in functional mode anyway, the
functional arc is the more pessimistic of the two. No design, constraint or
flow change follows.

Commands
--------

The run reads the integrator's build, ``/var/cache/dmp-build``, with the
release 2.0 layout: ``build/part/final/dmp_part.odb`` and
``dmp_part.spef``, and the views in ``build/part/views``. It sets up each
session as the view script does: the SS kit libraries (in shift mode, the
sequential copies in ``build/kit/shift``), the register file view,
``build/part/views/dmp_part.sdc`` with ``DMP_MODE`` set to ``func`` or
``shift``, the timer settings of ``PNR_TIMER_TCL``, propagated clocks and
the SPEF. Each session ran with ``$PNR_CMD`` at two threads:

.. code-block:: text

   report_checks -path_delay max -rise_from|-fall_from [get_ports {scan_in[N]}] \
       -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2     (N = 0 to 7)
   report_checks -path_delay min -from [get_ports {scan_in[1]}] -format full_clock_expanded
   report_edges -from [get_pins $flop/CLK] -to [get_pins $flop/SI]
   set_case_analysis 1 [get_pins $flop/SE]                    (functional session only)

The view tables were compared arc by arc for every ``scan_in`` pin at SS,
TT and FF. The drivers of each partition's ``scan_in`` pins were traced in
``build/top/final/dmp_top.v``.

What went unchecked
-------------------

Only SS was re-timed. The TT and FF figures come from the views alone, and
the 1.2 GHz check folder (``build/models/1200``) was not looked at apart from
the views, since both grades read the same views. ``make model-check`` was
not run again. The rule by which the timer leaves out the unconditioned arc
when a conditional one holds was seen on this register only, through the
arc listing and the case-analysis change above. The same rule shortens the
shift-mode setup of internal registers with a tied D. The layout has 96 of
these besides the spares (``labels2``, ``near2``, ``second2`` and ``copy``
bits). Their shift paths run at 100 MHz with several nanoseconds of slack
and do not reach the models, so they were not examined. Keeping these
constant registers in the netlist is a separate question, and this run does
not address it. The top's own functional and shift models were not
compared.
