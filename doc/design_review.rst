Design review
=============

The plan was reviewed before design work against the requirements by reviews
that had no part in it. Each row gives the failing case that was shown, its
severity, the fix taken into the specification, and the test or run that
covers it. Rows S1 to S4 come from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Block b completes, block b+1 is cut short after a few records. If the
       fill half alternated at every block start, block b+2 would fill block
       b's half while b drains, and b's output would be overwritten before
       it is read.
     - serious
     - The fill half changes only when a block completes 512 records. The
       next block refills an abandoned block's half (specification,
       De-interleaving buffer).
     - Partition bench run ``short_blocks``: a short block right after a full
       one, abandoned at 4, 64, 260 and 508 records, with the draining
       block checked in full. Records arrive four per cycle, so counts of 1
       and 511 cannot occur.
   * - R2
     - Skew 7 and a core reset released between group 7's and group 0's
       block starts. Locking on each group's first block start after reset
       sees a skew of 121 and reports an error or fails to lock.
     - serious
     - A lock needs all eight starts within 8 cycles of the first one seen.
       A failed attempt retries on the next block, and the first attempt
       after a reset sets no error bit (interface, Block-start alignment).
     - Top bench run ``reset_in_window``, and the skew 0, 7 and beyond-7
       runs.
   * - R3
     - Toggle crossings after a one-sided reset: no edge after an even
       number of writes, stale gains after a ring reset, a false edge after
       a core reset.
     - serious
     - The receiver's last-seen toggle follows its synchronizer in reset and
       is the acknowledge. The core asks for a copy after its reset, and the
       ring side sends the reset values after its reset (specification,
       Crossings).
     - Partition bench run ``cdc_resets`` (each reset alone after an odd and
       an even number of writes, swept over a transfer, at minimum length,
       together); top bench reset runs.
   * - R4
     - K = 10 gives 280 output bits per partition against a 224-bit port;
       K = 6 leaves 56 bits undefined.
     - serious
     - The output is 28K bits per partition. K = 8 was kept after the first
       synthesis, so the 1,792 bits hold.
     - Sign-off size check on the final netlist: 24,672 cells at K = 8,
       within the specification's size check (run record sizes 1), and the
       bench's candidates-per-element figure of 8 in every whole sign-off
       run.
   * - R5
     - Clock gates closed by low valids with synchronous reset: a core reset
       in mid-drain leaves ``dec_valid`` high and stale data; gated
       registers stay unknown through reset at power-up.
     - serious
     - Every clock gate's enable includes its domain's reset, and valid and
       block-start flip-flops are never gated.
     - Partition bench run ``core_reset``, top bench run ``core_reset``;
       the four-state reset simulation at both levels (``make reset-x``).
   * - R6
     - Status crossing without acknowledge: counter updates less than about
       three ring cycles apart are lost or caught while changing.
     - minor
     - Status has its own request and acknowledge, and the core holds its
       snapshot until acknowledged.
     - Partition bench runs ``workload`` and ``long_missing``: status reads
       during sustained traffic against the model's counters.
   * - R7
     - A scale written during traffic takes effect at the next input block
       start while the previous block's outputs are still leaving.
     - minor
     - The scale is stored with the block's buffer half and travels with its
       first pair.
     - Partition bench run ``config``, every output block checked against
       one scale.
   * - R8
     - The unit estimates add to 24.5k cells, storage alone needs about
       5.7k flip-flops, and the hold buffers at the macro inputs are
       missing from the count.
     - minor
     - The plan carries about 28k cells and 5.8k flip-flops per partition.
       The cell limit is unchanged.
     - Planned size corrected by unit from the final netlists and layouts
       (run record sizes 1, specification, Parameters and sizes); the final
       partition places at 55.2% and routes at 57.4% (sign-off placement
       check).
   * - R9
     - Eight macros rotated to face south fit two across 64 um, and the
       upper rows' pins must cross the row below on M5 alone.
     - minor
     - Each bank is two unrotated macros stacked; banks 0 and 2 face each
       other across a channel of about 15 um, and banks 1 and 3 likewise.
     - Final partition layout: global route without overflow, the fullest
       cell at 103% of what detailed routing can fill, on 0.1% of the die;
       detailed routing and sign-off routing and DRC clean (run record
       partition gating 1, whole sign-off runs).
   * - S1
     - Symbols scaled by the lane gain but compared with unscaled
       constellation points: at gain 2 a noiseless +1 lands midway to +3,
       and at gain 3 on +3.
     - serious
     - Labels and their order come from the unscaled distance, and the gain
       scales only the relative metrics (specification, Symbol front end).
     - Partition bench run ``gain_labels``: noiseless symbols keep their
       labels at every gain.
   * - S2
     - A request swallowed by the receiver's reset is never acknowledged:
       the ring's post-reset transfer lands while the core is in reset, and
       the core then waits forever for its copy.
     - serious
     - The receiver's last-seen toggle is the acknowledge, in reset too, and
       the core's request for a copy stays pending until a transfer
       completes (specification, Crossings).
     - Partition bench runs ``reset_lengths`` (``ring_rst_n`` released
       100 ns before ``rst_n``, and the reverse) and ``cdc_resets``.
   * - S3
     - After a core reset, partitions finish their configuration copies up
       to a ring cycle apart, and the aligner's next block start reaches
       some partitions before they accept input.
     - serious
     - Each partition has a registered ``cfg_ready`` output, and the aligner
       forwards nothing until all eight are set, then starts on a whole
       block.
     - Top bench run ``core_reset``.
   * - S4
     - New gains and scale reach the core while block N fills. If block N+1
       follows without a gap, block N's first pair takes the new scale; after
       a long gap it takes the old one.
     - minor
     - A block's gains and scale are those held when its start is accepted;
       the scale is stored with its buffer half (specification,
       Configuration use).
     - Partition bench run ``config``: back-to-back and long-gap cases.

The crossing change of revision 2 (the core's configuration receiver held
in reset while the partition's ring reset is seen, for the four-state miss
of the partition's netlist) was reviewed before the layout of revision 2 by
a review that had only the specification and the change. It found no lost
transfer. Rows C1 to C6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The power-up rule stated in nanoseconds can be met before
       ``ring_clk`` runs: ``rst_n`` released 50 ns after power-up with
       ``ring_clk`` starting at 100 ns leaves the partition's ring reset
       pin at its power-up value, and an unreset ring side can send
       unreset held data that the core takes.
     - medium
     - The rule counts clock edges with both clocks running: ``rst_n`` is
       released no earlier than the third ``ring_clk`` edge after
       ``ring_rst_n`` is asserted at the top, and at a partition
       ``ring_rst_n`` is low at three ``clk`` edges before ``rst_n`` rises
       (specification, Reset behaviour; interface, Ports of dmp_part).
     - ``make reset-x`` (the renewed block testbench's nine power-up runs
       and the locked four-state testbenches on RTL), ``make
       reset-x-netlist`` and ``make reset-x-part-netlist`` (on the final
       netlists); ``make reset-cdc`` run ``power_up``.
   * - C2
     - With the core reset released long before the ring reset, the copy
       that the core asks for arrives only with the reset values, about
       100 ``ring_clk`` cycles later, against the 24-cycle bound.
     - medium
     - The 24-cycle bound holds when the ring side is out of reset;
       otherwise the reset values arrive within 14 ``ring_clk`` cycles of
       the ring reset's release (specification, Reset behaviour).
     - ``make reset-cdc`` runs ``core_alone`` and ``core_transfer``.
   * - C3
     - The ECO 1 text justified the held data's reset value by a receiver
       that takes the held reset values, which the configuration receiver
       no longer does.
     - low
     - Reworded: the held data always equals the registers' reset values.
     - Documentation.
   * - C4
     - A transfer that the ring side starts at the edge that also launches
       the ring reset's fall can land before the hold begins, so the core
       does not always keep its configuration until the reset values
       arrive.
     - low
     - Reset behaviour names that case; the interface's row for a ring
       reset during a transfer already allows it.
     - ``make reset-cdc`` run ``ring_transfer`` (the reset asserted in each
       of 48 ``clk`` cycles of a transfer).
   * - C5
     - The clocks and budgets tables gave only 969.697 ps, and the new bound
       repeated the ring budget as a number.
     - low
     - Both grades in the tables; the constraints name the ring budget once.
     - Sign-off ``sdc`` and ``exceptions`` at both grades.
   * - C6
     - The interface described ``ring_rst_n`` as a ring-clock input only and
       stated no power-up order.
     - low
     - The port table and the partition's port section give both.
     - Documentation.

The delay-line change of revision 3 (entries at and beyond the tap stop
while the aligner is locked, for power) was reviewed before its layout by a
review that had only the specification, the interface and the change. It
found no cycle in which the tap or the aligned register reads a stopped
entry: at the lock edge the gates take the enable from the unlocked cycle
before it, a relock's delay is at most its window offset, a mismatch keeps
the delay, a failed attempt stays unlocked, and a group with delay 0 reads
its input register. Rows D1 to D4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The 3,584 delay-line registers take a new next state, so no
       equivalence check of revision 3 against revision 2 can pass, and the
       claim that the ports are unchanged cycle for cycle needs another
       proof.
     - medium
     - A comparison of revision 3's spine groups and aligner with revision
       2's at every output, cycle for cycle, on random inputs that lock at
       the window's first cycle and at offset 7, fail, mismatch, relock at
       longer delays and reset while locked (specification, Revision 3).
     - ``make delay-line`` (four seeds of 100,000 cycles) and ``make
       delay-line-selftest``, which fails on entries that also stop while
       unlocked; the locked top testbench's twelve runs on revision 3.
   * - D2
     - ``locked`` and the delays now drive 56 clock-gate enables along the
       spine, and the gates take the clock before the aligner's registers,
       so the path loses that insertion. No budget of the specification
       names it.
     - low
     - Timed as a register path at both grades; a registered stop mask,
       one edge late and still safe, stays the fallback if the path fails.
     - Sign-off slack at 833.333 ps (run record release_8).
   * - D3
     - A group's own reset (each group has a copy of the core reset, one
       edge behind the aligner's) could leave entries stopped.
     - low
     - While a group is in reset ``~rst_n`` opens every gate, so all
       entries clear as before; the rule that every clock gate's enable
       includes its domain's reset still holds.
     - ``make delay-line`` (reset pulses on both copies) and the top
       testbench's reset runs.
   * - D4
     - The specification's clock-gate paragraph and the RTL comment did not
       state why a longer delay after a relock reads valid data.
     - low
     - Clocks and resets names the stop, Revision 3 gives the window
       argument, and the comment says that a lock's delay is at most its
       window offset while the line runs throughout the window.
     - Documentation.

Cases found by runs
-------------------

Row G1 was found by the sign-off run of release 2.0 at the 1.2 GHz grade
(run record release_6), row G2 by the top's mutant run of release 2.2
(run record release_8), and row G3 by an event-driven run of release 2.3's
partition RTL with core resets walked over the phases of a status transfer,
not by a review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The partition cases placed each block start 120 core cycles after a
       ring write and 200 after a ring reset, and the partition testbench
       stops a run whose block start comes within 110 ns or 140 ns of such
       an event. At 0.833333 ns, 120 cycles are 100 ns, so the runs
       ``config``, ``gain_labels`` and ``scale_reset`` stopped on the
       testbench's case-timing check before the design was judged, and
       bench, coverage, mutants and gate-level runs of the 1.2 GHz grade
       stayed open.
     - medium
     - A case set for each grade: ``tests/cases/`` for 1.03125 GHz and
       ``tests/cases/grade_1200/`` (write settle 132 cycles, ring-reset
       settle 200) for 1.2 GHz, from the same generator; the partition
       testbench takes the folder from the plusarg ``cases`` (Testbench
       cases, Cases for the 1.2 GHz grade).
     - The sign-off bench, coverage, mutant and gate-level runs of
       ``dmp_part_1200`` on ``tests/cases/grade_1200/`` (design
       description ``dmp_part_1200``) and ``make bench-part-1200``. In run record release_7 all pass: bench 16 of
       16 items, coverage 100% of lines and 98.3% of branches, mutants 28 of
       30 and 18 of 20, gate-level runs 24 of 24 items, and
       ``dmp_part_1200`` SIGNOFF PASS, with ``--release`` too.
   * - G2
     - Partition 7's configuration receiver never in reset (the top's
       mutant 4) passes every run of the locked top testbench. At power-up
       under the rule the ring side's request is reset one ``clk`` edge
       before the core leaves its reset, so the receiver takes nothing
       that a held one would not. In a ring reset alone the receiver takes
       the reset values when the request returns to zero at the reset's
       third ``ring_clk`` edge, not after the release, but no locked run
       starts a block during a ring reset with a configuration other than
       the reset values.
     - medium
     - No design change: the hold is specified (Crossings) and present. The
       proposed top testbench's run ``power_up`` starts every register at
       random, releases ``rst_n`` at the earliest edge that the rule
       allows, and holds three ring resets alone over blocks on the
       alternate configuration of every partition, the sender's request
       high at the reset in at least one of them (run record
       top_power_up_1).
     - The sign-off mutant runs of the candidate tree at both grades on
       revision 3 (mutant 4 caught, 29 of 30), ``make candidate-function``
       and ``make power-up-netlist``. On revision 4 a ring reset leaves
       the configuration sender's held data as they are, the unheld
       receiver takes the configuration it holds, and the mutant survives
       (28 of 30); not covered.
   * - G3
     - A core reset whose first edge at a status sender falls less than one
       core period before the ring side's capture edge changes the held
       data inside the crossing's bound, because the sender's reset acted
       while its request was unacknowledged. A ring read could return a
       mix of two snapshots, and the ring side's copies could go
       metastable. A zero-delay run takes one whole value and hides it.
     - high
     - Revision 4: a sender's reset waits for the acknowledge, and the
       ring reset flushes its request without touching its held data
       (specification, Crossings and Revision 4).
     - ``make reset-cdc`` (run ``core_status`` and the held-data monitors
       in every run), ``make reset-cdc-top`` and ``make
       reset-cdc-selftest``, which fail on revision 3 (run record
       status_crossing_1).
