Status crossing: a core reset while the ring side takes a snapshot
=================================================================

Release 2.3 (commit 7736612, run record release_9) reset each toggle
sender's request and held data at every edge of its reset, also while a
request was unacknowledged. Both status senders, the partition's core link
and the top's aligner, are reset by the core reset alone, while their
receivers, the ring nodes, stay out of reset and take the held data two
``ring_clk`` edges after the request toggles. A core reset whose first edge
at the sender fell less than one core period before that capture edge
changed the held data inside the window that the constraints keep free (the
crossing is bounded at one core period), so a ring read could return a
snapshot that is neither the old nor the new one, and the ring node's copies
and ``send_pending`` could go metastable. A zero-delay simulation takes one
whole value, and none of the project's testbenches checked when the held
data change against the request.

The repair
----------

``rtl/dmp_toggle_tx.v`` (commit 22b0200):

- The reset acts only while the sender is idle (request equal to the
  synchronized acknowledge). A request in flight completes first; then the
  request returns to zero and the held data to the reset values in one edge,
  which is a transfer of the reset values when the request stood at one.
- A new input, ``flush``, returns the request to zero at once and leaves the
  held data as they are. It is driven only while the receiver is held in
  reset or is entering it: at a partition by the ring reset's existing
  two-flop synchronizer in the core (``u_core_link.u_ring_rst_sync``), at
  the top by a new two-flop synchronizer of the top's synchronized ring
  reset into ``clk`` (``u_aligner.u_ring_rst_sync``), and for the
  configuration sender by its own ring reset, since the core's receiver is
  held from before that reset acts.
- The held data change only while the sender is idle, whichever reset
  acts. The configuration sender's held data are no longer reset: the
  transfer of the reset values that follows every ring reset loads them.

Without the flush, the idle test alone would leave the loop unknown after
power-up in a four-state run (an unknown request is never idle nor busy),
so the flush is also what gives the toggles a known state.

Why the flush is safe, edge by edge:

- At a partition the flush follows the pin through a path bounded at one
  ``clk`` cycle and the synchronizer, so it begins within four ``clk``
  cycles of the fall (3.9 ns at 969.697 ps, 3.3 ns at 833.333 ps). The pin
  changes at most 4.5 ns after a ``ring_clk`` edge, so the ring node's
  registered reset acts at an edge at least 5.5 ns after the fall. The node
  can take once more at that edge, when the request may have just returned
  to zero but the held data have not changed; its copies are cleared at the
  next edge anyway.
- The receiver's last-seen toggle follows the request during its reset, so
  by the fourth ``ring_clk`` edge of the reset it acknowledges zero and
  stays there. The flush ends at least one ``clk`` cycle after the pin
  rises, which is after that fourth edge; at that time the sender's
  synchronized acknowledge is either zero (idle, and nothing is pending at
  the receiver) or the tail of an earlier one (busy), never a stale zero
  that later turns to one. A sender that leaves the flush therefore never
  loads new data while the receiver still has an edge to take.
- The flush ends within four ``clk`` cycles of the pin's rise, before the
  node's registered reset releases at least 5.5 ns after it.
- At the top the node's reset asserts with the reset synchronizer, at once,
  and releases one ``ring_clk`` edge after that synchronizer; the flush
  starts at least two ``clk`` cycles after the first and ends within four
  ``clk`` cycles of the second.

The checks
----------

``make reset-cdc`` gains the run ``core_status`` (a core reset of minimum
length in each of 48 ``clk`` cycles after the status request toggles, with
``cfg_ready`` high in the snapshot) and, in every run, monitors on both
partition senders: held data may change only at an edge that follows a
falling edge at which the sender was idle, and the receiver may take only
held data that have stood still for one ``clk`` period. ``make
reset-cdc-top`` (``tests/reset_x/reset_cdc_top_tb.sv``) drives every group
so that the aligner forwards, and puts core resets (``core_status``) and
ring resets (``ring_status``) in each of 48 ``clk`` cycles of the aligner's
status transfer, with the same monitors. ``make reset-cdc-selftest`` puts
back a reset that acts while a request is in flight and requires both to
fail. All three are own checks and CI steps.

On release 2.3's RTL (the files of 46e461d, one seed):

.. code-block:: text

   RESET-CDC FAIL core_status: status held data changed from 1000000000000 to 0000000000000 with its request unacknowledged at 484.030 ns
   RESET-CDC FAIL core_status: ring node took status held data 0.325 ns after it changed at 2248.300 ns
   RESET-CDC FAIL both: ring node took status held data 0.645 ns after it changed at 4328.300 ns
   RESET-CDC FAIL ring_transfer: configuration held data changed from 9a5c3e2d4 to 610101010 with its request unacknowledged at 513.300 ns
   seed 1 RESET-CDC FAIL top core_status
   RESET-CDC FAIL core_status: aligner status held data changed from 000020000003 to 000000000000 with its request unacknowledged at 302.640 ns
   seed 1 RESET-CDC PASS top ring_status, 32 takes, 31 changes of the held data

The second and third lines are the hazard itself; the configuration sender's
change was harmless (its receiver was held) but broke the rule that the
repair now keeps everywhere. The top's ring resets never reached the old
aligner's sender.

On the repaired RTL every run passes: 28 partition runs (7 runs, seeds 1 to
4; ``core_status`` took the copy within 6.7 ``ring_clk`` cycles, inside the
24 of the specification) and 4 top runs (``core_status`` 256 takes and 92
or 93 changes of the held data, ``ring_status`` 35 and 37 takes). The
four-state runs pass on the RTL (``make reset-x``: the block's nine
power-up runs and the partition's), and the locked testbenches pass
(``make bench-part``, ``make bench-top``).
