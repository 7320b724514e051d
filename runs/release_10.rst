Release 2.4 from a clean checkout
=================================

Release 2.4 is commit 9a36579: revision 4 of the RTL (the status senders'
reset waits for the request in flight and the ring reset flushes the
request, run record status_crossing_1) and the clock trim at each level's
ECO stage (run record clock_trim_1), on one new layout of each level.
``signoff/pending`` is empty. It was cloned into a new folder beside the
project's checkout, so that the lock check ran against the locked limits
and testbenches, with an empty build folder, and built and judged by these
commands:

.. code-block:: text

   signoff lock
   make -k -j2 signoff THREADS=6
   signoff run signoff/dmp_part.toml -j 6 --release --out build/signoff_release/dmp_part
   signoff run signoff/dmp_part_1200.toml -j 6 --release --out build/signoff_release/dmp_part_1200
   signoff run signoff/dmp_top.toml -j 6 --release --out build/signoff_release/dmp_top
   signoff run signoff/dmp_top_1200.toml -j 6 --release --out build/signoff_release/dmp_top_1200
   make handoff THREADS=8

The development runs had been run with ``--record`` on the development
build of the same scripts (commit 5d6188b's flow, whose later changes to
``rtl/dmp_toggle_tx.v`` and ``flow/clock_trim.tcl`` are comments only), and
``runs/signoff.csv`` was committed with their figures (run table entry
dev_record_10), so ``record`` passed here.

``lock`` gave LOCK PASS. ``make signoff`` ended without an error in
4,207 s (70 minutes, beside CI), and every own check passed at both
grades. The release runs took 769 s (``dmp_part``), 776 s
(``dmp_part_1200``), 2,278 s (``dmp_top``) and 2,236 s (``dmp_top_1200``), the two grades side by side. A CI run of
the same commit from another clean clone (``.ci/run`` at three threads) ran
beside ``make signoff``: 36 passed, 0 failed, in 2,772 s. The verdict lines
of the eight sign-off runs:

.. code-block:: text

   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dmp_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels          (--release)
   SIGNOFF PASS dmp_part_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (--release)
   SIGNOFF PASS dmp_top: 31 passed; not applicable: frozen, antenna, rebuilt                (--release)
   SIGNOFF PASS dmp_top_1200: 31 passed; not applicable: frozen, antenna, rebuilt           (--release)

The final DEFs are byte-equal to those of the development runs with
``--record``, and ``make handoff`` wrote 33 files with the manifest's commit
``9a365796d3f0723256fc3ab9bd78e4fed692dd76``. Its first run marked the
commit ``-dirty``, because ``make pictures`` had rewritten the committed
pictures in that clone; with them restored it wrote the same 33 files
clean. The committed layout
pictures are those that ``make pictures`` drew from this run's build.

The project's own checks in ``make signoff`` (excerpts):

.. code-block:: text

   flat 1031 func slow setup wns 205.2 ps tns 0.0 ps hold wns 17.6 ps
   flat 1031 func fast setup wns 529.8 ps tns 0.0 ps hold wns 4.3 ps
   flat 1200 func slow setup wns 68.8 ps tns 0.0 ps hold wns 17.6 ps
   flat 1200 func fast setup wns 393.4 ps tns 0.0 ps hold wns 4.3 ps
   model: pass, 12 level, mode and corner runs                (both grades)
   handoff-sdc: PASS 48 read-backs agree with sign-off within tolerance
   FIGURE clock_skew_ps_clk_slow 22.3 / 28.7                  (partition / top, bounds 25 / 30)
   FIGURE clock_skew_ps_clk_fast 17.9 / 28.1
   clock: pass part slow, part fast, top slow, top fast
   SCAN PASS 9 chains, 1802 shifts
   SCAN PASS 81 chains, 1950 shifts
   vt_share: PASS SLVT share 8.51% / 11.92%, at most 28%
   spares: PASS dmp_part: 38 groups, 342 spares, every cell within 18.06 um of each of 7 kinds (limit 20 um), area 39.9 um2 = 0.86% (limit 2%)
   spares: PASS dmp_top: 73 groups, 657 spares, every cell within 18.68 um of each of 7 kinds (limit 20 um), area 76.6 um2 = 1.79% (limit 2%)
   reset-x, reset-x-netlist: nine power-up runs pass on RTL and on the final netlists; reset-x part pass
   reset-cdc: 28 runs pass; reset-cdc-top: 4 runs pass; reset-cdc-selftest: both fail on revision 3's reset as they should
   power-up-netlist: 4 different start states (part, top at both grades); every run passes
   seed 1..4 DELAY-LINE PASS 100000 cycles
   block, eight partitions and the top: 202,361 synthesized, 240,834 placed

Skew, hold cells and power against release 2.3
----------------------------------------------

Release 2.3's figures are those of run record release_9.

======================================  ==============  ==============
figure                                  release 2.3     release 2.4
======================================  ==============  ==============
partition flip-flop skew, SS / FF       22.6 / 14.6 ps  22.3 / 17.9 ps
top flip-flop skew, SS / FF             24.7 / 25.2 ps  28.7 / 28.1 ps
partition clock latency (SS)            229 ps          258 ps
top clock latency (SS)                  522 ps          546 ps
partition hold cells                    945             1,154
top hold cells                          1,430           1,715
block hold cells                        8,990           10,947
partition setup, 1.03125 / 1.2 GHz      +216.6 / +80.2  +198.7 / +68.8
top setup, 1.03125 / 1.2 GHz            +229.4 / +93.1  +207.4 / +71.1
hold, partition / top (FF)              +8.2 / +3.9     +9.8 / +4.3
partition power, 1.03125 / 1.2 GHz      27.31 / 30.56   27.60 / 30.88
block power, 1.03125 / 1.2 GHz          230.14 / 257.52 232.70 / 260.35
SLVT share, partition / top             13.29 / 11.09%  8.51 / 11.92%
placed cells, partition / top           27,217 / 26,878 26,707 / 27,178
======================================  ==============  ==============

The hold cells by class, from ``make hold-cells-part hold-cells-top``:

==============================================  =========  =========  =========  =========
hold cells by the class of their path           part, 2.3  part, 2.4  top, 2.3   top, 2.4
==============================================  =========  =========  =========  =========
register to register                            551        801        7          3
scan hops and scan inputs                       94         137        15         17
register-file pins                              165        58
``cr_`` inputs                                  132        152        1,167      1,329
``dec_`` outputs                                0          0          205        349
ring ports and ``rst_n``                        3          6          36         17
all                                             945        1,154      1,430      1,715
==============================================  =========  =========  =========  =========

The block's power rose by 2.56 and 2.83 mW (1.1%), within the targets of
233.5 and 261.2 mW by 0.8 and 0.9 mW: each partition's clock network draws
0.31 mW more (2.88 against 2.57 mW at 1.03125 GHz, ``make power-split``),
with the later tree and the trim's larger leaves. The hold-cell targets of
release 2.3 (block at most 10,000, each level below release 2.2's 1,822 and
1,671) are missed at the block and at the top. Revision 4's partition tree
is 29 ps later at SS than release 2.3's; its cause was not traced (run
record clock_trim_1).

What was not checked
--------------------

- No simulation of the status crossing with cell delays; the repair rests
  on the edge-by-edge argument of run record status_crossing_1 and on
  zero-delay runs that check when held data change.
- The top's mutant 4 survives the locked and the proposed top testbench on
  revision 4 (28 of 30); the proposed copy caught it on revision 3 only.
- The correlation record and the flow's output offsets were not rerun.
- As before: the register files' typical-only view (power, drop and their
  paths are estimates), DRC on sampled windows, no current-density limits.
