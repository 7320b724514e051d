# Pingyao-DMP

Pingyao-DMP is the 16-QAM to GF(256) grouped-symbol metric generator of a
400G coherent DSP. It sits between carrier recovery and the nonbinary LDPC
decoder, takes 32 symbols per cycle at 1.03125 GHz or, in its second speed
grade, at 1.2 GHz, pairs the two 16-QAM
symbols of every GF(256) code symbol through a de-interleaving buffer, and
delivers for each code symbol its K = 8 most likely field elements with 6-bit
metrics. The block is implemented on ASAP7 as eight identical hardened
partitions (`dmp_part`, each with eight 64x64 register files) under a top
(`dmp_top`) that holds the spine registers, the block-start aligner and the
register ring. It is built on the memory release that withdraws the 128x64
register file.

![dmp_top, final layout](doc/images/dmp_top.png)

The final layout of `dmp_top`, 606 x 205 um: the eight partitions in one row,
partition 0 at the west, each with its logic (blue) and its eight register
files in four banks (green), the top's own cells in the 25.92 um spine band
along the south edge (orange), and the 2,336 data pins below it (inputs cyan,
outputs pink), with the clock, reset, ring and scan pins on the west edge.
The supply grid and the wiring are left out. `make pictures` draws it from
the final GDS; the picture is of release 2.2's layout (run record
release_8).

## Status

### Release 2.2

Release 2.2 is the product: revision 3 of the RTL on one layout of each
level, built for the 1.2 GHz grade and signed off at both grades. It
recovers 8.1% of the block's workload power at both grades against release
2.1, with the same outlines, pins, pin order, register files, ports and
registers. Each level's one layout is judged by two sign-off
configurations: `dmp_part` and `dmp_top` at 1.03125 GHz, and
`dmp_part_1200` and `dmp_top_1200` at 1.2 GHz, whose limits take the
shorter period and 1.4 mW a register file. All four give SIGNOFF PASS,
with `--release` too, and nothing is listed as pending.

| target | requirement | 1.03125 GHz (`dmp_part`, `dmp_top`) | 1.2 GHz (`dmp_part_1200`, `dmp_top_1200`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS at both levels (30 and 31 checks passed), and with `--release` | PASS at both levels (30 and 31 checks passed), and with `--release` | `signoff run` |
| workload power | at least 5% below release 2.1: 238.9 and 267.3 mW | block 231.19 mW (release 2.1: 251.46, -8.1%); partition 27.46 mW (28.92); top's own cells 11.49 mW (20.10) | block 258.63 mW (281.34, -8.1%); partition 30.72 mW (32.37); top's own cells 12.85 mW (22.37) | sign-off power (estimate) |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 / 833.333 ps, 30 ps uncertainty | partition +173.8 ps, top +231.3 ps | partition +37.5 ps, top +94.9 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty, both modes | partition +8.6 ps, top +3.8 ps (FF) | the same | sign-off slack |
| flat timing (setup / hold) | met in both modes at SS and FF | func +173.7 / +19.3 ps at SS, +513.1 / +3.8 ps at FF; shift +684.8 / +19.3, +828.5 / +3.8 ps | func +37.4 / +19.3 ps at SS, +376.7 / +3.8 ps at FF; shift +548.4 / +19.3, +692.1 / +3.8 ps | `make flat-timing` |
| timing models | both modes within the larger of 5% and 10 ps | shift 0.79 / 2.81 ps, func 1.92 ps at the top; partition `ring_rst_n` setup 206 ps (within 5%) | the same | `make model-check` |
| partition port budgets | half the period less the uncertainty | 450 ps in and out | 385 ps; the spine uses up to 269.8 ps in, 176.4 ps out | `make port-paths` |
| port budgets at the block | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 23.1 ps (top), 15.0 ps (partition) | met | sign-off sdc, slack, clocks |
| SLVT share | at most 28% | partition 8.29%, top 11.86% | one layout | `make vt-share-part vt-share-top` |
| clock | balanced trees, flip-flop skew at most 60 ps | flip-flop skew 48.5 ps (partition), 42.4 ps (top) at SS; insertion 245 ps and 540 ps; slew 29.9 and 27.5 ps at TT | one layout | sign-off clocks, `make clock-part clock-top` |
| hold cells | | partition 1,822, top 1,671, block 16,247 (release 2.1: 919, 1,244, 8,596) | one layout | `make hold-cells-part hold-cells-top` |
| spare cells | every cell within 20 um of a spare of each kind, at most 2% of the cell area | partition 37 groups, 18.12 um, 0.82%; top 73 groups, 18.71 um, 1.80% | one layout | `make spares-part spares-top` |
| full scan, four-state reset | every chain shifts; no control output unknown | 9 and 81 chains; the block's nine power-up runs and the partition pass on RTL and on the final netlists | one layout | `make scan-shift-part scan-shift-top reset-x reset-x-netlist reset-x-part-netlist` |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.25%, top 0.46% | partition 0.28%, top 0.51% | sign-off ir (estimate) |
| area, cells | | standard cells 4,776.8 um2 (partition), 4,329.3 um2 (top); placed 27,515 and 27,252, 247,372 in all | one layout | sign-off placement |
| throughput, read latency | 32 symbols a cycle; at most K + 6 = 14 cycles | 32; 13 (K + 5) | the same | testbenches |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 28/30 and 18/20; top 100% / 98.9%, 28/30 and 20/20 | partition on the grade's own cases 100% / 98.3%, 28/30 and 18/20; top the same as at 1.03125 GHz | sign-off coverage, mutants |
| withdrawn 128x64 macro | in no netlist, the build fails on it | none; the fault patches stop each level's netlist build | one layout | `make check-withdrawn`; sign-off faults |
| outline, channels, layers | fixed at RTL freeze; channels at most 12 um | 12,317 um2 and 124,230 um2; 6.624 um; partition M2 to M6, top M2 to M7 | one layout | sign-off goals, routing; `make check-floorplan-part check-floorplan-top` |

Release 2.2 is commit 64db7b5. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS at
all four configurations in `make -j2 signoff` and again in `signoff run
--release`, every own check passed at both grades, and `make handoff`
built 33 files (run record release_8, which gives every figure above).
Its final DEFs are byte-equal to those of the development runs with
`--record` whose figures `runs/signoff.csv` holds. CI from a clean clone of
64db7b5 passed 32 steps, none failed (1,726 s at three threads beside the
release run). The commits after 64db7b5 change documents, run records and
the power split's handling of the synthesized gates' names, and add the
proposed top testbench with its checks (below). None changes the RTL, the
constraints or the layout scripts.

What changed from release 2.1 (commit 347c359, run record release_7), and
why (run record power_1 splits release 2.1's power by cause):

- Synthesis gives every set of four or more partition registers with a
  shared enable a clock gate of its own (675 gates for 4,398 bits), also
  behind the gates that the RTL places. Inside a gated unit the engine
  rows, labels and columns, the front end's records, the ring and
  core-link registers and the counters were enabled registers on a free
  clock: the engines' flip-flops took 39.5% of clock edges while their data
  changed on 7.3% of cycles. The layout's scan step ties the new gates'
  test enables to `scan_en`. The partition's register power falls from
  5.14 to 3.89 mW.
- After each clock tree every clock buffer is cut to the smallest that
  keeps its output slew under 40 ps at the slow corner (at the top the
  leaves only), and the partition's tree aims at 60 ps at the registers.
  The tree builder had given the top's leaves BUFx12f in SLVT for six to
  ten flip-flops within ten microns. The top's clock network falls from
  7.78 to about 3.2 mW.
- RTL revision 3 stops the top's delay-line entries at and beyond each
  group's tap while the aligner is locked. The workload's delays left 44 of
  56 entries (2,816 flip-flops, 4.0 mW) moving data that nothing reads.
  Ports, registers and cycles are unchanged (specification, Revision 3;
  design review rows D1 to D4); `make delay-line` compares revisions 2 and
  3 cycle for cycle.
- The slack given up, worst end by class at 1.2 GHz (SS, `make
  slack-classes`): in the partition gain scaling +65.1 to +37.5 ps, output
  stage +82.2 to +54.1 ps, front end +91.2 to +85.3 ps, register-file write
  +263.9 to +225.5 ps, other core paths (now the clock-gate enables) +237.7
  to +150.4 ps and ring ports +690.8 to +613.3 ps; the other classes gained.
  The top's setup went from +89.6 to +94.9 ps. The hold cells nearly
  doubled (scan hops and register paths behind the new gates in the
  partition); they draw 0.22 mW of the
  saving back (1.05 mW in all at 1.03125 GHz, against 0.83 mW in release 2.1).

### Proposed top testbench

The top testbench in `tb/` is the locked copy, and main's `tb/` stays equal
to the lock, since the sign-off command refuses a pending lock item. A
renewed copy with the run `power_up` is proposed beside it as
`tb/proposed/dmp_top_tb.sv`, with its design descriptions in
`designs/proposed/`, and awaits the lock; commit f5f70c4 holds it. The run
starts every register of the block at random, releases `rst_n` at the
earliest edge that the power-up rule allows, and holds ring resets alone
over blocks on a written configuration in every partition. In a copy of
the tree with it in place (`make candidate-function`) it kills the top's
mutant 4 at both grades: mutants 29 of 30 and 20 of 20, coverage 100% of
lines and 98.9% of branches, 24 of 24 gate-level items, each configuration
SIGNOFF PARTIAL with every item run passing (run record top_power_up_1).
When the lock takes it, the copy and its two descriptions move into `tb/`
and `designs/`, and `tb/proposed/`, `designs/proposed/`, the candidate
tree script and its CI step go.

### Earlier releases

Each release is built from its own commit: a checkout of it and `make
signoff` rebuild its layouts and sign-off runs.

| release | commit | record | content |
|---|---|---|---|
| 2.1 | 347c359 | release_7, candidate_1 | revision 2 on release 2.0's partition and a balanced top; the first release signed off at both grades (setup +201.5 / +226.0 ps, +65.1 / +89.6 ps at 1.2 GHz); block power 251.46 and 281.34 mW |
| 2.0 | b675420 | release_6, grade_1200_2 | revision 2 of the RTL (scale resets to 0x6, configuration receiver held in ring reset) on a layout built for 1.2 GHz; signed off at 1.03125 GHz (setup +201.5 / +193.8 ps), the 1.2 GHz configurations open on the locked cases' timing |
| 1.3 | 5bf1d21 | release_5, eco_1 | release 1.2's layout with ECO 1 (scale resets to 0x6) as a metal-only change through twelve spare cells; the ECO's stage script is `flow/eco1/part.tcl` at that commit |
| 1.2 | 0ce1f0d | release_4, spares_1 | spare cells at both levels, shift-mode timing models, partition clock tree without the skew of 1.1; setup +70.8 / +157.4 ps |
| 1.1 | 2193249 | release_3, hold_1 | layout timing correlated to sign-off's, hold cells recovered (1,732 at the top); setup +61.9 / +157.1 ps |
| 1.0 | 1447138 | release_2 | first signed-off layouts on the rebanked memories; setup +61.6 / +140.4 ps |

### Open points and weaknesses

- The locked top testbench has no run that catches the top's mutant 4
  (partition 7's configuration receiver never in reset), so release 2.2's
  sign-off keeps 28 of 30 at the top (run record release_8). The proposed
  copy (commit f5f70c4) catches it at both grades and awaits the lock (run
  record top_power_up_1). No legal power-up order shows the missing hold
  at the block's ports without cell delays: under the rule the ring side's
  request is reset one `clk` edge before the core leaves its reset. The
  copy's run catches it with ring resets alone over blocks on a written
  configuration. The late synchronizer sample and the ring port budget
  that the rule allows for are not simulated.
- The sign-off command's gate-level runs put each random start's seed after
  the run's own, and Verilator takes the last, so the three random starts
  of each `power_up` run there differ (run record top_power_up_1).
  The project's own gate-level command starts every register unknown with
  a fixed seed; `make power-up-netlist` runs the partition's and the
  proposed top's `power_up` on the final netlists from seeds 1 to 4, each
  from its own random start.
- The hold cells nearly doubled against release 2.1 (block 16,247 against
  8,596). In the partition they sit on scan hops and register paths whose
  capture flip-flops now lie behind the synthesized gates (scan 581, other
  register paths 620); at the top the `dec_` outputs, whose registers'
  leaves became smaller, take 246 (47 in release 2.1) and the `cr_` inputs
  1,223 (1,149). They cost 0.22 mW and no slack class its margin.
- The 1.2 GHz partition keeps +37.5 ps of setup on the gain scaling paths
  (+65.1 ps in release 2.1); the change of revision 3 is not a metal-only
  one, so a later ECO starts from this layout's spares.
- The claim that revision 3 changes no port rests on the lock-window
  argument (specification, Revision 3), its review (rows D1 to D4) and
  `make delay-line`'s random comparison of 400,000 cycles, not on a formal
  proof: no equivalence check can pair the changed delay-line registers.
- The partition's timing model gives `ring_rst_n` 206 ps less setup than
  the level's own timing at SS, within the model check's bound of 5%
  (225 ps of the 4.5 ns ring budget): the view writer drops the pin's own bound into the
  new `clk` synchronizer (the ring budget plus one core period), so the
  model is optimistic there. The top drives the pin from a spine register
  with about 4 ns to spare against either figure.
- On release 2.2's layouts the layout's timer agrees with sign-off at
  1.2 GHz within 2.5 ps on the partition's register classes and within
  0.3 ps on the top's, except the top's internal register paths at hold
  (4.5 ps pessimistic at one end). At the top the layout reads the `dec_`
  outputs up to 66.0 ps worse at setup and 40.6 ps worse at hold than
  sign-off (release 2.1: 62.7 and 33.5 ps), so it pads them with hold cells
  that sign-off does not need (246 cells, under 0.02 mW). The cause is
  traced (run record power_1): for an output the layout's timer takes the
  reference register's late clock arrival as the capture edge where
  sign-off takes its early one, so the gap follows the 5% derates on the
  top's insertion. The flow's offsets below were not re-derived from this
  layout (`make correlate-part correlate-top`, development build of
  64db7b5).
- The two timers take a port budget's reference register differently (the
  layout's as a register outside the block, sign-off's on the data path's
  own side), so the layout reads output hold worse and input hold up to
  3.7 ps better than sign-off. The flow's mode of the constraints offsets
  each port class by the difference measured on release 1.0; the offsets
  are fixed numbers, not recomputed from each layout.
- The top's `ring_clk` tree has no trunk of its own, so its upper levels
  move by tens of picoseconds with small changes of its sinks (run record
  ring_clk_1); the sign-off clock checks pass.
- At power-up the chip must release `rst_n` no earlier than the third
  `ring_clk` edge after `ring_rst_n` is asserted, with both clocks running
  (integration notes, Resets). The block's four-state testbench follows
  the rule in nine runs. On RTL a partition without the receiver hold
  passes every four-state run, since the simulator never loads an unknown
  take, so the check that fails on it runs that partition as a synthesized
  netlist (`make reset-x-hold-selftest`).
- Power, drop and every path into or out of the register files rest on the
  kit's typical-only register-file view with a 10% derate, so they are
  estimates.
- A Liberty arc cannot hold the one-period release bound of `rst_n` and
  `ring_rst_n`, so the block's models have no check at those pins, and the
  chip's constraints must apply the bound there, as the hand-off
  constraints do. The models have no arcs at `scan_en` and `test_mode`,
  which the chip holds static in each mode.
- Besides top survivor 4 above, which the proposed copy catches, the
  mutant check leaves survivors that no test at the ports can catch:
  a ring-side status copy that updates two ring cycles early, within the
  interface's bound; a stuck read select and a stuck test enable on a
  register file's clock gate, which change power and unused reads only;
  and a front-end select fault that changes no record for any of the
  65,536 symbols. Each was shown by an exhaustive or hand-applied check,
  listed in the run records.
- DRC samples windows of each die, as the sign-off command does for large
  dies. Current density is not judged, since the kit states no limits.
- Two bench checks run the core clock at 20 ns to reach crossing races that
  the nominal clock hides. The top's first block after a lock is not
  delivered, as the interface specifies.
- CI took 1,022 s from a clean clone of 0235c94 at the default eight
  threads (four a lane), with the top's function items (its mutant runs,
  749 s) in a second lane; on 64db7b5, at three threads beside the release
  run, it took 1,726 s (32 passed, with the delay-line comparison and its
  self-test added). The proposed top testbench's function items follow
  the locked top's in the second lane (597 s at four threads). From a clean
  clone of the proposal's tree at four threads, two a lane, CI passed 33 steps in
  2,296 s, the second lane being the longer. At eight threads it is
  estimated at about 1,350 s, over the 20-minute aim, and not measured
  (run record top_power_up_1). It runs the sign-off command's
  function items and early checks, not its whole runs, which `make signoff`
  does in about an hour.

## Building and testing

| command | what it does |
|---|---|
| `make kit` | removes the withdrawn register file's views from the installed ASAP7 platform (run once) |
| `make ci` | the test command: self-tests of the project's checks, the case files, the four-state reset check, the function checks of the sign-off command at both levels and both grades, every partition run at 1.2 GHz on its own cases (`make bench-part-1200`), the partition's flow through global placement (at 1.2 GHz) with its equivalence proof, the early sign-off of both levels at both grades, the floorplan check and the withdrawn-macro check; the top's function items and then the proposed top testbench's (`make candidate-function-ci`) run in a second lane beside the rest (about 22 minutes at eight threads, estimated) |
| `make bench` | both testbenches in Verilator |
| `make bench-part-1200` | every partition run at 0.833333 ns on `tests/cases/grade_1200/` |
| `make candidate-function` | a copy of the tree with the proposed top testbench and its design descriptions in place, and the sign-off command's design, bench, coverage, mutant and gate-level items there at `dmp_top` and `dmp_top_1200` (each must end SIGNOFF PARTIAL with every item passed) |
| `make power-up-netlist` | the partition's and the proposed top's `power_up` runs on the final netlists at both grades from seeds 1 to 4, each from its own random start; the start states must differ (`make power-up-netlist-selftest` sees it fail on an unknown start) |
| `make part-final part-views` | the partition to GDS and its abstract and timing views |
| `make top-gds top-views` | the top to GDS, merged with the partitions, and the block's views |
| `make -k -j2 signoff THREADS=6` | every level from a clean checkout to GDS, the sign-off command at each level and grade (the two grades side by side), then the project's own checks at both grades |
| `make handoff` | every view of the block and the partition, the hand-off constraints of each mode and grade, the pin order and the kit set-up script in `build/handoff/`, with a manifest |
| `make reset-cdc reset-x-part-netlist reset-x-netlist` | the reset crossing runs from random starts, and the four-state testbenches on the final netlists |
| `make port-paths slack-classes` | the partition port budgets as the flat layout uses them, and the worst slack by path class in each sign-off run |
| `make pictures` | the floorplan pictures of both levels from the final GDS, and the spare groups of each level |
| `make spares-part spares-top` | spare coverage by kind, area, ties, chains and placement of each level's final layout |
| `make correlate-part correlate-top` | the layout's slack against sign-off's, end by end and by path class, on the final layouts (after a whole sign-off run) |
| `make hold-cells-part hold-cells-top` | the hold cells of each level's final layout, by the class of their path |
| `make clock-tree-record` | every clock sink of both final layouts with its arrival, gate, leaf and depth, and tables of the trees and of the hold cells by the clock relation of their path (`build/paths/clock_tree/`) |
| `make power-split POWER_RUN=build/signoff/dmp_part` | the workload power of one sign-off run by group and by unit, with each unit's clocked and changing shares (`build/power/`) |
| `make delay-line` | revision 3's spine groups and aligner against revision 2's, cycle for cycle on random inputs (`make delay-line-selftest` sees it fail on a broken enable) |

`build/` holds every result and is never committed. The tools are the
sign-off command `signoff` (1.6d), the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD (parasitics of the routed stages, stage pictures, clock and read-back timing),
KLayout (GDS merge and floorplan pictures), Verilator, Yosys and ImageMagick,
with Python 3.

## Documents

- [Specification](doc/spec.rst): function, pipeline and latency, memories,
  clocks, resets and crossings, floorplan and budgets.
- [Interface](doc/interface.rst): ports, ring registers and the outcome of
  every collision.
- [Design review](doc/design_review.rst): the cases that broke the plan and
  the tests that cover them.
- [Integration notes](doc/integration.rst): the hand-off views, the pin
  order, the kit set-up script and what the chip must provide.
- [Runs](runs/runs.csv): every run that decided something, with a record
  for each in `runs/`.
