The block's four-state reset runs under the power-up rule
=========================================================

The block's four-state testbench starts ``dmp_top`` from unknown state,
applies both resets at their minimum lengths and fails on any unknown
``dec_valid`` or ``dec_block_start`` after ``rst_n`` rises, and on any
unknown ``ring_out_*`` after ``ring_rst_n`` rises. It released ``rst_n``
four ``clk`` cycles after asserting both resets (6.305 ns), before the
first ``ring_clk`` edge of the ring reset at 7.7 ns. The power-up rule
(integration notes, Resets) requires ``rst_n`` to be released no earlier
than the third rising edge of ``ring_clk`` after ``ring_rst_n`` is asserted
at the block's pins. The run passed only because the first ring edge came
early enough for each partition's configuration receiver to be held before
its core reset ended (specification, Crossings).

Change
------

The testbench now releases ``rst_n`` a set delay after the third
``ring_clk`` edge of the ring reset. The ring reset still lasts four
``ring_clk`` edges. Three plusargs set ``ring_clk``'s first rising edge
(``ring_phase_ns``), the edge counted (``release_edge``) and the delay
(``release_ns``). ``+cr_active`` holds every lane's ``cr_valid`` and
``cr_block_start`` high from the start, so that an unknown configuration in
any partition reaches ``dec_valid``. The checks are those of the previous
version. Each run is one power-up of about 450 ns.

``make reset-x`` runs the block on RTL in nine runs, named
phase:edge:delay:inputs. The first ring edge moves over a quarter of the
core cycle at a time, and the delays of 0.05 ns and 9.95 ns put a
``ring_clk`` edge just before and just after the release.

============= ======================== ===================== ======================
first edge    release after edge 3     ring edge vs release  inputs
============= ======================== ===================== ======================
7.70 ns       0.05 ns                  edge 3 0.05 ns before idle and active
7.70 ns       9.95 ns                  edge 4 0.05 ns after  active
7.95 ns       0.05 ns and 9.95 ns      both of the above     active
8.20 ns       0.05 ns and 9.95 ns      both of the above     active
8.45 ns       0.05 ns and 9.95 ns      both of the above     active
============= ======================== ===================== ======================

``make reset-x-netlist`` runs the same nine on the final netlists of the
top and the partition (``build/top/final/dmp_top.v`` with
``build/part/final/dmp_part.v``), with the kit's cell models and no cell
delays. ``make reset-x-hold-selftest`` builds a copy of the RTL in which
the configuration receiver's reset is ``rst_n`` alone
(``assign config_rst_n = rst_n;``), synthesizes that partition and runs it
in the top's final netlist with ``rst_n`` released 0.05 ns after the second
``ring_clk`` edge. It passes only if that run fails on ``dec_valid``. Both
targets are among ``make own-checks``. CI keeps ``reset-x``, which needs no
layout.

Results
-------

All runs used two threads (``THREADS=2``, simulator ``--threads 2``).

===================================== ==================== ===============
design                                runs                 result
===================================== ==================== ===============
RTL                                   9 under the rule     9 pass
final netlists                        9 under the rule     9 pass
partition without the hold, netlist   release after edge 2 fail, as meant
partition without the hold, netlist   3 under the rule     3 pass
final netlists                        release after edge 2 pass
final netlists, earlier order         release at 6.305 ns  idle pass, active fail
===================================== ==================== ===============

Lines from the runs:

.. code-block:: text

   power-up: ring_rst_n low at 3.100 ns, ring_clk edge 3 at 27.950 ns, rst_n high at 28.000 ns
   RESET-X PASS dmp_top ring_phase_ns 7.95 release_edge 3 release_ns 0.05 cr_active 1
   reset-x-netlist top 8.45:3:9.95:active pass
   power-up: ring_rst_n low at 3.100 ns, ring_clk edge 3 at 28.450 ns, rst_n high at 38.400 ns
   reset-x-netlist top 7.70:2:0.05:active FAIL
   ERROR: tb/reset_x_tb.sv:67: RESET-X FAIL dmp_top dec_valid xxxxxxxx at 53350
   ERROR: tb/reset_x_tb.sv:71: RESET-X FAIL dmp_top dec_block_start xxxxxxxx at 53350
   expect_fail: PASS 'make --no-print-directory reset-x-netlist ...' failed as it should

The copy without the hold fails at 53.35 ns, 35.6 ns after the release,
with all eight lanes unknown. The final netlists pass the same early run,
because the hold is what covers it. The earlier order was also rerun on the
final netlists with the first ring edge at 12.7 ns
(``12.70:0:0.30``). With idle inputs it passes, although the first
partition's ``cfg_ready`` was unknown for 87 ``clk`` cycles. With active
inputs it fails at 42.68 ns. Idle inputs alone therefore cannot show a
reset order fault at the block's ports.

Not checked
-----------

* On RTL the copy without the hold passes every run, the early ones
  included. The simulator takes an unknown ``config_take`` as false in the
  ``if`` that sets ``cfg_ready``, so the unknown never appears. The
  self-test therefore runs the copy as a synthesized netlist, which is not
  laid out.
* The copy without the hold also passes under the rule. With no cell
  delays the ring side's request is reset before the receiver leaves its
  reset. The rule's margin for a synchronizer sample that resolves late,
  and the ring port budget of 4.5 ns, are not simulated.
* Only the core period of 0.97 ns was run. Neither the 1.2 GHz grade nor
  the longest core period of 5.5 ns that the rule covers was run, and
  ``ring_rst_n`` always rises after ``rst_n``.
