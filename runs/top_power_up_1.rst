Top testbench: the run power_up and random starts on netlists
=============================================================

Release 2.2 (commit 64db7b5, run record release_8) left the top's mutant 4
alive. The locked top testbench stays in ``tb/``, because the sign-off
command refuses a pending lock item. The renewed copy is proposed beside it
as ``tb/proposed/dmp_top_tb.sv``, with the run ``power_up``, and its design
descriptions as ``designs/proposed/dmp_top.json`` and
``dmp_top_1200.json``. ``make candidate-function`` writes a copy of the
tree with these files in place (``scripts/candidate_tree.sh``, its build
folder linked to the development build of release 2.2) and runs the
sign-off command's design, bench, coverage, mutant and gate-level items
there, each configuration in its own folder, at four threads:

.. code-block:: text

   make candidate-function THREADS=4
   signoff run signoff/dmp_top.toml --only design,bench,coverage,mutants,gatesim -j 4 --out build/infra/ci/candidate/signoff/dmp_top
   signoff run signoff/dmp_top_1200.toml --only design,bench,coverage,mutants,gatesim -j 4 --out build/infra/ci/candidate/signoff/dmp_top_1200

The "before" columns below are release 2.2's development runs of the same
commit (run record release_8), on the locked testbench.

The mutant
----------

.. code-block:: text

   4,all,survived,,rtl/dmp_core_link.v:32: u_part7.u_core_link.u_config_rx.rst_n stuck at 1

Partition 7's configuration receiver is never in reset: it takes the held
data whenever its synchronized request differs from its last-seen toggle,
during the core reset and during the ring reset alike. The specification
holds the receiver while the ring reset is seen (Crossings), and the
interface specification says that a ring reset during a transfer lets the
core take nothing more until the reset ends. The partition's ``power_up`` run kills
the same fault at the partition (run record bench_hold_1) by releasing the
core reset before the ring side is reset, which the top's power-up rule
does not allow.

Power-up at the block's ports
-----------------------------

No legal power-up order at the block's ports shows the missing hold in a
simulation without cell delays. The rule releases ``rst_n`` no earlier than
the third rising ``ring_clk`` edge after ``ring_rst_n`` falls. By that edge
the ring side's request has been reset, and the core's release takes one
``clk`` edge more to reach the core than the request's last change takes to
reach the receiver. The case below is the mutated partition 7 on RTL from
random seed 1 at 969.697 ps, with ``rst_n`` released 0.05 ns after the
third edge. The random start left the partition's registered ring reset
high and the sender idle with a transfer pending.

=========== ======= ===========================================================
time (ns)   edge    event at partition 7
=========== ======= ===========================================================
0           none    both resets fall at the block's pins
8.300       ring 1  the top's spine register takes the ring reset, the pins fall
10.185      clk     the core's synchronized ring reset falls (the hold would begin)
18.300      ring 2  the ring side registers its reset, and the sender, not yet
                    reset, starts a transfer of unreset held data
20.855      clk     the mutant takes it, while the core reset holds ``cfg_ready``
28.300      ring 3  the sender's request returns to zero, held data to the
                    reset values
28.350      none    ``rst_n`` rises at the block's pins
28.615      clk 1   first stage of the top's reset synchronizer, and the
                    receiver's synchronizer takes the request
29.585      clk 2   reset synchronizer output high, and the synchronized
                    request differs from the last-seen toggle
30.555      clk 3   spine register high, and the mutant takes the reset
                    values with ``cfg_ready`` held low by the core reset
31.525      clk 4   the partition registers the release: the core leaves reset
=========== ======= ===========================================================

From then on the request holds until the ring reset ends, so the core
takes nothing that a held receiver would not also have taken. A later
release, or a ``clk`` edge between the third ring edge and the release,
only widens that margin of one edge. The rule's margins for a
synchronizer sample that resolves late and for the ring port budget are
not simulated. The power-up step therefore stays as a check of the rule
(no block forwarded while the ring reset holds every receiver), and the
run kills mutant 4 with a ring reset alone, which may come at any time.

The run
-------

``power_up`` (plusargs ``+test=power_up +then=gains
+verilator+rand+reset+2 +verilator+seed+7``):

1. Every register of the top and of the eight partitions starts at random
   values from the run's seed. The run prints the start state as the ports
   show it before the first clock edge.
2. Both resets are low from time 0. ``rst_n`` rises 0.05 ns after the third
   rising ``ring_clk`` edge, and ``ring_rst_n`` 30 ``ring_clk`` cycles
   later. Two blocks sent in between must not be forwarded.
3. The ring reads every partition's reset configuration, and four blocks
   on it are checked against the model on all 32 lanes (the first two may
   be forwarded or not, since the aligner can lock during the ring reset).
4. Three trials. Each writes the alternate configuration to every
   partition, one register a round across all partitions and 20
   ``ring_clk`` cycles apart, so that each write is one transfer, and reads
   it back. Blocks then run back to back on it, and a ring reset alone is
   held for 40 ``ring_clk`` cycles over three to four block starts, which
   must keep the alternate configuration. Two blocks 20 ``ring_clk``
   cycles after the release must take the reset values. Trial 2 writes
   gain 0 once more than trial 1, so that the sender's request is high at
   the reset in one of the two (each transfer inverts it, and the ring
   reset returns it to zero). Trial 0 follows the power-up.
5. The top's registers, and every partition's counters and ``cfg_ready``,
   end the run.

The bench takes twelve runs at most, so ``gains`` follows ``power_up`` in
the same run after both resets at minimum length, as the ECO 1 tests follow
``ring_registers``. Every other run is unchanged. On RTL the twelve runs
take 3.2 s, ``power_up`` with ``gains`` 0.7 s.

With the mutant the ring side's request falls at the third ring edge of the
reset, and the receiver takes the reset values 375 ns before the release
(mutated partition 7 on RTL, trial 0):

.. code-block:: text

   5865.116 ns  ring_rst_n falls at the block's pins
   5869.955 ns  partition 7's synchronized ring reset falls
   5888.300 ns  the sender's request falls, held data to the reset values
   5890.325 ns  cfg_gain 0x10101010, cfg_scale 6 taken
   6264.632 ns  ring_rst_n rises

The blocks that start in between are scaled with the reset values:

.. code-block:: text

   BENCH FAIL power_up: cycle 6279, ring cycle 609: group 7 block 8 (case 8, alternate configuration) line 0 element 0 candidate 2: element 79 metric 11, expected element 79 metric 19

With no limit on the errors printed, blocks 8 to 10 of trial 0 and 22 to 24
of trial 2 fail at 969.697 ps (8 to 11 and 24 to 27 at 833.333 ps), and
trial 1 passes (seed 7). From seeds 1, 2 and 3 the same blocks of trial 0
fail first. A synthesized
partition whose receiver is held by the core reset alone (the netlist of
``make reset-x-hold-selftest``) fails the run in the top's final netlist
from seeds 1 and 2. The run passes on the RTL and on the final netlists.

Results
-------

====================  ====================  ====================  ====================  ====================
check                 dmp_top before        dmp_top after         dmp_top_1200 before   dmp_top_1200 after
====================  ====================  ====================  ====================  ====================
bench runs            12                    12                    12                    12
bench items           16 of 16              16 of 16              16 of 16              16 of 16
mutants, all          28 of 30 (93.3%)      29 of 30 (96.7%)      28 of 30 (93.3%)      29 of 30 (96.7%)
survivors, all        4, 21                 21                    4, 21                 21
mutants, control      20 of 20              20 of 20              20 of 20              20 of 20
coverage, lines       100% (480)            100% (480)            100% (480)            100% (480)
coverage, branches    98.9% (184 of 186)    98.9% (184 of 186)    98.9% (184 of 186)    98.9% (184 of 186)
gate-level items      24 of 24              24 of 24              24 of 24              24 of 24
verdict               SIGNOFF PASS          SIGNOFF PARTIAL       SIGNOFF PASS          SIGNOFF PARTIAL
====================  ====================  ====================  ====================  ====================

The "before" verdicts are those of release 2.2's whole sign-off runs, and
the "after" verdicts those of the function items alone (``--only``), whose
runs took
650 s at 1.03125 GHz and 667 s at 1.2 GHz.

The mutant draw is the same 55 mutants before and after, and every verdict
but number 4's is unchanged at both grades. Mutant 4 is caught by
``test=power_up,then=gains,verilator+rand+reset+2,verilator+seed+7``.
Survivor 21 (a front-end level bit stuck at 1 in partition 1) is one that
no test at the ports catches (README, open points). The branches left are
``rtl/dmp_buffer.v:65`` (the dropped-record counter's saturation) and
``rtl/dmp_engine.v:68``, as before. The gate-level item ran every run on
the top's synthesized and final netlists from three random starts and from
all ones (``power_up`` 6.0 s a start on the final netlist).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 648 s
   all pass 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL dmp_top (not signed off): 5 passed; not run: lock, size, equiv, ...

Random starts on netlists
-------------------------

The sign-off command's gate-level item runs each bench run from three
random starts and from all ones, and puts its own seed after the run's
plusargs (a gate-level command of the 1.2 GHz run):

.. code-block:: text

   bench +verilator+seed+1 +test=power_up +then=gains +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.833333 +verilator+rand+reset+2 +verilator+seed+2

Verilator takes the last ``+verilator+seed+`` of its command line, so
the leading seed 1 gives way to the run's seed 7 on RTL, and the run's seed
gives way to each start's own seed on the netlists. A test module of one
register printed the same start for ``+verilator+seed+7 ...
+verilator+seed+1`` as for ``+verilator+seed+1`` alone. The partition's
gate-level commands of release 2.2 have the same order. So the three random
starts of ``power_up`` on the sign-off command's netlists were already
three starts, and not one as run record bench_hold_1 had supposed. The
start lines of the proposed top's gate-level logs show it, the same at both
grades. The locked partition testbench prints no start state, so for the
partition's sign-off runs the order of the command line is the evidence.

================ =================================== ===================================
start            synthesized netlist                 final netlist
================ =================================== ===================================
seed1            e4ade72e, ring_out_data 99d2e691    208fc5b3, ring_out_data 6ebfd891
seed2            e2e40797, ring_out_data f3fb25bf    7f08ea1d, ring_out_data ca5efa09
seed3            30cb26b2, ring_out_data cbdcfd78    ddf7ba81, ring_out_data db272041
ones             ff00007f, ring_out_data ffffffff    ff00007f, ring_out_data ffffffff
RTL (seed 7)     721283dd, ring_out_data e89bd6c3
================ =================================== ===================================

The project's own gate-level command (``sim_netlist`` in the tools'
include) fixed its seed at 1 and started every register unknown, whatever
the seed, so a power-up run through it had one start and could not run from
random values at all. The partition's ``power_up`` fails from that start
(``core_flags reads 000X``). ``sim_netlist_random`` now starts every
sequential cell at random values drawn from the run's own seed, and ``make
power-up-netlist`` runs the partition's ``power_up`` on the final partition
netlist and the proposed top's on the final netlists of the top and the
partitions, at both grades, from seeds 1 to 4. All sixteen runs pass, and
the start states differ from seed to seed:

.. code-block:: text

   1 dmp_part start state: outputs folded cf9927ff, ring_out_data 66de17c8, cfg_ready 0
   2 dmp_part start state: outputs folded 8a8f2b5e, ring_out_data 18e3ce7b, cfg_ready 1
   3 dmp_part start state: outputs folded 2fa36741, ring_out_data 37b6e697, cfg_ready 1
   4 dmp_part start state: outputs folded b0085223, ring_out_data 89546171, cfg_ready 0
   1 power_up start state: outputs folded 0d19e8c9, ring_out_data 3f4c1cae, dec_valid 11010100
   2 power_up start state: outputs folded 7f883511, ring_out_data 95601437, dec_valid 10100100
   3 power_up start state: outputs folded 912d77b0, ring_out_data 42a2cc7f, dec_valid 01011000
   4 power_up start state: outputs folded c0d59155, ring_out_data 0c791ed5, dec_valid 10011011
   power-up-netlist: 4 different start states (build/checks/power_up/part_starts.txt)

The partition's start lines come from ``tests/power_up/part_start_tb.sv``,
which holds the clocks and resets low and prints the partition's outputs.
``make power-up-netlist-selftest`` runs the same with the unknown start of
the fixed-seed command and sees it fail (``FAIL start states unknown,
missing or equal``). The locked partition testbench needed no change.

Continuous integration
----------------------

CI runs the candidate's design, bench, coverage and mutant items at
1.03125 GHz and its design and bench items at 1.2 GHz (``make
candidate-function-ci``) in the second lane, after the locked top's
function items. The gate-level item needs the layouts, which CI does not
build. In the development tree the step took 597 s at four threads, each
configuration SIGNOFF PARTIAL with every item passed.

A CI run of a clean clone of the proposal's tree before it joined the main
line (``make ci THREADS=4``, two threads a lane) passed 33 steps, none
failed, in 2,296 s. The main lane took 992 s. The second lane took 1,148 s
for the locked top's function items and 1,148 s for the candidate's, whose
mutant item caught mutant 4 there too. The clone had no lock beside it, so
its lock items were not applicable. At CI's default of eight threads, four
a lane, the second lane would take about 749 s for the locked top (run
ci_lanes_1) and 600 s for the candidate, so CI is estimated at about
1,350 s against 1,022 s before, over the 20-minute aim. That figure was not
measured.

What failed or was not checked
------------------------------

- The lock item was not run in the candidate's tree, which has no lock
  beside it. With the proposed copy and its two descriptions put in place
  in the project's own tree for one check, ``signoff lock`` failed on that
  file alone, and passed again once they were restored:

  .. code-block:: text

     fail files: 1 of 84 locked files are missing or changed: tb/dmp_top_tb.sv
     LOCK FAIL

  ``signoff lock`` passes on main, and ``signoff/pending`` is empty.
- The first ``make candidate-function-top`` failed its design item
  (``13 runs (at most 12)``), since ``power_up`` had been added as a
  thirteenth run, and was stopped. ``gains`` now follows ``power_up`` in
  the same run, after both resets at minimum length rather than from time
  0, so its mutant catches are listed under
  ``test=power_up,then=gains,...``.
- The top's gate-level item runs the partitions from their RTL (the
  top's macro has no model), so ``power_up``'s partitions on the top's
  netlists are RTL there. ``make power-up-netlist`` runs the final
  netlists of both levels together.
- CI at its default of eight threads was not run; its time above is an
  estimate from the step times.
- No legal power-up order shows the missing hold at the block's ports
  without cell delays (above). The late synchronizer sample and the ring
  port budget that the rule allows for were not simulated, so the
  power-up step of the run does not check them.
- The mutated copies used to find the failing blocks (partition 7 alone on
  RTL, and the synthesized partition without the hold) are not committed;
  the sign-off mutant run is the record of the kill.
