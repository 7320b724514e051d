Partition bench: cases per grade and the receiver's hold
=========================================================

Revision 2's RTL is unchanged (release 2.0, commit b675420). The partition
testbench gained a plusarg for its case folder and the run ``power_up``,
the generator writes a second case set for 1.2 GHz, and every bench run of
``dmp_part_1200`` reads that set. The sign-off runs were ``--only mutants``
and ``--only coverage`` of ``dmp_part`` on the committed tree before the
change and on the changed tree after it, and ``--only lock,design,bench``,
``--only gatesim``, ``--only coverage`` and ``--only mutants`` of both
partition configurations after it, each with ``-j 4`` and a folder of its
own.

Cases for 1.2 GHz
-----------------

At 833.333 ps the locked cases put a block start 100 ns after a ring write,
inside the testbench's 110 ns settle window, so the runs ``config``,
``gain_labels`` and ``scale_reset`` stopped on the case-timing check and
the bench, coverage, mutant and gate-level checks of ``dmp_part_1200`` stood
in the pending list. The generator now writes a second set in
``tests/cases/grade_1200/`` with a write window of 132 cycles and the same
200 cycles after a ring reset. The first set comes out byte-equal to the
committed files, and only config_change, noiseless_gains and scale_reset
(.stim and .exp) differ between the two sets. The settle windows and the
case-timing check of the testbench are unchanged.

The receiver's hold
-------------------

Release 2.0's partition mutant run left mutant 11 alive:

.. code-block:: text

   11,all,survived,,"rtl/dmp_core_link.v:32: u_core_link.ring_rst_sync_n stuck at 1 in
   'rst_n & ring_rst_sync_n', in the logic of u_core_link.u_config_rx.rst_n"

This mutant removes revision 2's hold of the configuration receiver. Every
existing run releases the ring reset before the core reset at power-up, so
the ring side is known before the receiver leaves reset, and none of them
can see the hold. The run ``power_up`` (plusargs ``+test=power_up
+verilator+rand+reset+2 +verilator+seed+7``) starts from random register
values and releases ``rst_n`` first. ``ring_rst_n`` is low at three ``clk``
edges before ``rst_n`` rises, as the power-up rule asks, and the ring side
is reset only at the second ``ring_clk`` edge. Two further trials repeat
that order from a known state, with a write served one edge before the ring
reset is registered, so that the ring side starts a transfer at that edge.
In each step the run fails if ``cfg_ready`` rises while ``ring_rst_n`` is
low. After the release it checks ``cfg_ready`` 14 ``ring_clk`` cycles
later, the ring registers, and one block on the reset configuration.

On a copy of the RTL with the mutant (``config_rst_n = rst_n & 1'b1``), the
run fails at both periods. From seeds 1 to 7 the power-up step fails in
five, and both trials fail in all seven:

.. code-block:: text

   BENCH FAIL cfg_ready rose while the ring reset held the configuration receiver, power-up (test power_up, cycle 12, line -1, 12000)
   BENCH FAIL cfg_ready rose while the ring reset held the configuration receiver, transfer at the reset edge, trial 0 (test power_up, cycle 1682, line 131, 1632000)
   BENCH FAIL cfg_ready rose while the ring reset held the configuration receiver, transfer at the reset edge, trial 1 (test power_up, cycle 3671, line 131, 3561000)

The same run passes on revision 2 at 0.969697 and 0.833333 ns from each of
the seven seeds.

Results
-------

=================== ================== ================== ===================
check               dmp_part before    dmp_part after     dmp_part_1200 after
=================== ================== ================== ===================
bench runs          11                 12                 12
bench               pass (release 2.0) pass, 16 of 16     pass, 16 of 16
mutants, all        27 of 30 (90%)     28 of 30 (93.3%)   28 of 30 (93.3%)
survivors, all      9, 11, 17          9, 17              9, 17
mutants, control    18 of 20 (90%)     18 of 20 (90%)     18 of 20 (90%)
survivors, control  94, 106            94, 106            94, 106
coverage, lines     100% (333)         100% (333)         100% (333)
coverage, branches  98.3% (117 of 119) 98.3% (117 of 119) 98.3% (117 of 119)
gate-level runs     pass (release 2.0) pass, 24 of 24     pass, 24 of 24
=================== ================== ================== ===================

Every mutant but number 11 has the same verdict before and after. The
mutants of ``dmp_part_1200`` were not run before, because three of its runs
stopped on the case-timing check. Its bench passes all twelve runs at
0.833333 ns, and the twelve runs on the 1.2 GHz set also pass at
0.969697 ns in a separate build of the testbench. The gate-level runs use release 2.0's synthesized and final
netlists of the partition, which serve both grades.

What failed or was not checked
------------------------------

The lock check fails for both partition configurations (``2 of 51 locked
files are missing or changed: tb/dmp_part_tb.sv, tb/reset_x_tb.sv``). Lock
items can't be listed as pending, so both verdicts are SIGNOFF FAIL until
the locked copies are renewed. ``design`` and ``bench`` pass in both.

The run does not catch the mutant in the power-up step for every random
start, only in the trials. The sign-off mutant run caught it in the trials
alone. The run checks ``cfg_ready`` and the configuration, and no status
read is made while the ring reset holds the receiver. The top's bench has no
such run.

The gate-level check adds its own random starts to each run's plusargs, and
for ``power_up`` they come before the run's ``+verilator+seed+7``. The
power-up step may therefore start from the same values in the three random
starts of that run. The trials do not depend on the start.
