First sign-off timing of the top
================================

The routed top (run top_final_5) went through sign-off's slack, clock and
electrical checks with the partition's own views, in both modes at the slow,
typical and fast corners.

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.001269 ns (at least 0), cr_block_start[1]
                 to g_group[1].u_group.in_block_start$_SDFF_PP0_/D; 2 of 14587 endpoints miss
   FAIL  clocks  fail port_skew/func/SS/clk: 0.059208 ns (at most 0.048485),
                 g_group[6].u_group.dec_block_start$_SDFF_PP0_/CLK at 0.5244, mean 0.5836;
                 12 of 2336 port registers over
   PASS  electrical

The port registers that took the edge early are the ungated valid and
block-start flops, whose branch buffer is faster than the clock gates of the
data flops. Two delay stages now stand ahead of each branch buffer, and the
hold margin went from 10 to 15 ps. The next run passed slack and clocks but
found two repeater inputs over the 0.32 ns slew limit on routed wires; the
route stage now repairs slew and load after global routing.

=============== ================ ============== ============= ==========
run             setup (ps)       hold (ps)      port skew     electrical
=============== ================ ============== ============= ==========
top_final_5     +87.6            -1.3           59.2 ps, fail pass
(branch delay)  +93.6            +6.1           pass          2 pins over
top_final_6     +92.9            +13.3          not rerun     pass
=============== ================ ============== ============= ==========

The clock check was not run again on top_final_6, whose tree is the same as
the run before but whose routes changed. Not run yet: drc, lvs, grid, ir,
routing, antenna and the other checks of a whole run.
