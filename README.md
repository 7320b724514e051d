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
the final GDS; the picture is of release 2.3's layout (run record
release_9).

## Status

### Release 2.3

Release 2.3 is the product: revision 3 of the RTL on one layout of each
level, built for the 1.2 GHz grade and signed off at both grades. Its clock
trees are balanced again after the sizing that saved release 2.2's clock
power, its scan chains follow the trees, and it has 45% fewer hold cells,
with the same outlines, pins, pin order, register files, ports, registers
and power. Each level's one layout is judged by two sign-off
configurations: `dmp_part` and `dmp_top` at 1.03125 GHz, and
`dmp_part_1200` and `dmp_top_1200` at 1.2 GHz, whose limits take the
shorter period and 1.4 mW a register file. All four give SIGNOFF PASS,
with `--release` too, and nothing is listed as pending.

| target | requirement | 1.03125 GHz (`dmp_part`, `dmp_top`) | 1.2 GHz (`dmp_part_1200`, `dmp_top_1200`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS at both levels (30 and 31 checks passed), and with `--release` | PASS at both levels (30 and 31 checks passed), and with `--release` | `signoff run` |
| workload power | at most 1% above release 2.2: 233.5 and 261.2 mW | block 230.14 mW (release 2.2: 231.19); partition 27.31 mW (27.46); top's own cells 11.67 mW (11.49) | block 257.52 mW (258.63); partition 30.56 mW (30.72); top's own cells 13.04 mW (12.85) | sign-off power (estimate) |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 / 833.333 ps, 30 ps uncertainty; partition at least +60 ps at 1.2 GHz | partition +216.6 ps, top +229.4 ps | partition +80.2 ps (release 2.2: +37.5), top +93.1 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty, both modes | partition +8.2 ps, top +3.9 ps (FF) | the same | sign-off slack |
| flat timing (setup / hold) | met in both modes at SS and FF | func +216.6 / +17.9 ps at SS, +532.7 / +4.0 ps at FF; shift +625.4 / +17.9, +801.5 / +4.0 ps | func +80.2 / +17.9 ps at SS, +396.3 / +4.0 ps at FF; shift +489.1 / +17.9, +665.2 / +4.0 ps | `make flat-timing` |
| timing models | both modes within the larger of 5% and 10 ps | shift 0.81 / 2.77 ps, func 1.68 ps at the top; partition `ring_rst_n` setup 192.2 ps (within 5%) | the same | `make model-check` |
| partition port budgets | half the period less the uncertainty | 450 ps in and out | 385 ps; the spine uses up to 292.7 ps in, 187.3 ps out | `make port-paths` |
| port budgets at the block | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 12.9 ps (top), 4.1 ps (partition) | met | sign-off sdc, slack, clocks |
| SLVT share | at most 28% | partition 13.29% (release 2.2: 8.29%), top 11.09% (11.86%) | one layout | `make vt-share-part vt-share-top` |
| clock | flip-flop skew at SS at most 25 ps (partition) and 30 ps (top) | 22.6 ps (partition), 24.7 ps (top) at SS; 14.6 and 25.2 ps at FF (release 2.2: 48.5 and 42.4 ps at SS); insertion 229 ps and 522 ps; slew 34.0 and 30.2 ps at TT | one layout | sign-off clocks, `make clock-part clock-top` |
| hold cells | block at most 10,000, each level below release 2.2 | partition 945, top 1,430, block 8,990 (release 2.2: 1,822, 1,671, 16,247) | one layout | `make hold-cells-part hold-cells-top` |
| spare cells | every cell within 20 um of a spare of each kind, at most 2% of the cell area | partition 35 groups, 18.09 um, 0.79%; top 71 groups, 18.63 um, 1.75% | one layout | `make spares-part spares-top` |
| full scan, four-state reset | every chain shifts; no control output unknown | 9 and 81 chains; the block's nine power-up runs and the partition pass on RTL and on the final netlists | one layout | `make scan-shift-part scan-shift-top reset-x reset-x-netlist reset-x-part-netlist` |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.34%, top 0.46% | partition 0.39%, top 0.51% | sign-off ir (estimate) |
| area, cells | | standard cells 4,677.9 um2 (partition), 4,333.7 um2 (top); placed 27,217 and 26,878, 244,614 in all | one layout | sign-off placement |
| throughput, read latency | 32 symbols a cycle; at most K + 6 = 14 cycles | 32; 13 (K + 5) | the same | testbenches |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 28/30 and 18/20; top 100% / 98.9%, 28/30 and 20/20 | partition on the grade's own cases 100% / 98.3%, 28/30 and 18/20; top the same as at 1.03125 GHz | sign-off coverage, mutants |
| withdrawn 128x64 macro | in no netlist, the build fails on it | none; the fault patches stop each level's netlist build | one layout | `make check-withdrawn`; sign-off faults |
| outline, channels, layers | fixed at RTL freeze; channels at most 12 um | 12,317 um2 and 124,230 um2; 6.624 um; partition M2 to M6, top M2 to M7 | one layout | sign-off goals, routing; `make check-floorplan-part check-floorplan-top` |

Release 2.3 is commit 7736612. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS at
all four configurations in `make -j2 signoff` and again in `signoff run
--release`, every own check passed at both grades, and `make handoff`
built 33 files (run record release_9, which gives every figure above).
Its final DEFs are byte-equal to those of the development runs with
`--record` whose figures `runs/signoff.csv` holds. CI from a clean clone of
7736612 passed 34 steps, none failed (2,416 s at three threads beside the
release run). The commits after 7736612 change documents and run records
only.

What changed from release 2.2 (commit 64db7b5, run record release_8), and
why (run record clock_tree_1 reads release 2.2's trees as built; run
record clock_tree_2 gives the fixes and the trials that chose them):

- Release 2.2 cut every clock buffer to the smallest size that holds 40 ps
  of slew at its output. That lost the balance that the tree builder had
  reached (10.4 ps in the partition), since each branch's delay then
  depended on how far its buffers shrank, and the partition's flip-flop
  skew rose to 48.5 ps. A second pass now follows the sizing: from the
  root down, each clock buffer takes the smallest size that brings the
  middle of its registers' arrivals within 2 ps of the clock's median. The
  sizing's power saving stays.
- The chains were ordered at placement, before the tree, so nearly every
  scan hop joined two clock gates and needed hold cells. Each chain now
  keeps its flip-flops and ports and takes them in the tree's order after
  the tree: the partition's scan hold cells fell from 581 to 94.
- The partition's register files take the clock about a buffer before its
  flip-flops, since their pins ask 50 ps of hold and the write paths that
  give up that time keep over 200 ps at 1.2 GHz: 165 hold cells at their
  pins instead of 431.
- With the tree balanced, the lanes' gain scaling and the output stage's
  select kept about 40 ps at 1.2 GHz. The constraints' flow mode, which
  only synthesis and layout read, bounds both 55 ps inside the period, so
  that synthesis builds them faster; sign-off times them against the
  period.
- At the top every spine chain loses the same number of stages, since
  column-by-column rounding had set whole columns a stage apart, and the
  trunk's feed runs 40 rows below its branches, where its west half no
  longer comes 20 ps after its east half once routed.
- No RTL changed. The partition's netlist is new (the flow mode's bounds);
  sign-off's equiv and rtl checks prove both netlists, and CI's equivalence
  proof passes.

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
| 2.2 | 64db7b5 | release_8, power_1 | revision 3 (the delay line stops beyond its tap while locked) with synthesized clock gates and clock buffers sized for slew; block power 231.19 and 258.63 mW (8.1% below 2.1); flip-flop skew 48.5 / 42.4 ps, 16,247 hold cells, partition setup +37.5 ps at 1.2 GHz |
| 2.1 | 347c359 | release_7, candidate_1 | revision 2 on release 2.0's partition and a balanced top; the first release signed off at both grades (setup +201.5 / +226.0 ps, +65.1 / +89.6 ps at 1.2 GHz); block power 251.46 and 281.34 mW |
| 2.0 | b675420 | release_6, grade_1200_2 | revision 2 of the RTL (scale resets to 0x6, configuration receiver held in ring reset) on a layout built for 1.2 GHz; signed off at 1.03125 GHz (setup +201.5 / +193.8 ps), the 1.2 GHz configurations open on the locked cases' timing |
| 1.3 | 5bf1d21 | release_5, eco_1 | release 1.2's layout with ECO 1 (scale resets to 0x6) as a metal-only change through twelve spare cells; the ECO's scripts, patch and sign-off configurations are kept in `eco/eco1/` (tool rules in `tools/eco1/`), outside the build and CI, and run from a checkout of that commit |
| 1.2 | 0ce1f0d | release_4, spares_1 | spare cells at both levels, shift-mode timing models, partition clock tree without the skew of 1.1; setup +70.8 / +157.4 ps |
| 1.1 | 2193249 | release_3, hold_1 | layout timing correlated to sign-off's, hold cells recovered (1,732 at the top); setup +61.9 / +157.1 ps |
| 1.0 | 1447138 | release_2 | first signed-off layouts on the rebanked memories; setup +61.6 / +140.4 ps |

### Open points and weaknesses

- The locked top testbench has no run that catches the top's mutant 4
  (partition 7's configuration receiver never in reset), so release 2.3's
  sign-off keeps 28 of 30 at the top (run record release_9). The proposed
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
- The partition's SLVT share rose from 8.29% to 13.29% (within the 28%
  limit), and leakage with it by under 0.01 mW. The cause is in the flow
  mode's timing of `scan_en`: timed against the core clock, its crossing
  into the ring node's flip-flops draws the layout's repair into the
  `scan_en` tree, which holds 1,674 SLVT buffers (release 2.2: 627).
  Leaving `scan_en` untimed there took the share to 2.0%, but the tree of
  that layout had shallow free branches that the balance pass cannot slow
  by sizing (36.0 ps of skew; 26.1 ps with delay buffers on early leaves),
  so it was not taken (run record clock_tree_2).
- 551 of each partition's 945 hold cells lie on register paths between two
  clock gates' branches, where the capture clock comes 3.6 ps after the
  launch on average and the 5% derate acts below the common point.
- The top's routed trunk still reaches its west half's quarter buffers
  about 7 ps after the east half's, though both halves have the same length
  on the same layer; a double-width rule did not close it. The top's skew
  follows the partition's insertion through the spine chains, so it moved
  between 24.8 and 34.4 ps over the trials' partitions.
- The two register classes with the least setup slack at 1.2 GHz hold
  their 60 ps through the flow mode's bounds, not through slack of their
  own; a change to either path must keep its bound in the constraints.
- The claim that revision 3 changes no port rests on the lock-window
  argument (specification, Revision 3), its review (rows D1 to D4) and
  `make delay-line`'s random comparison of 400,000 cycles, not on a formal
  proof: no equivalence check can pair the changed delay-line registers.
- The partition's timing model gives `ring_rst_n` 192.2 ps less setup than
  the level's own timing at SS, within the model check's bound of 5%
  (225 ps of the 4.5 ns ring budget): the view writer drops the pin's own bound into the
  new `clk` synchronizer (the ring budget plus one core period), so the
  model is optimistic there. The top drives the pin from a spine register
  with about 4 ns to spare against either figure.
- The layout's output offsets were not re-derived from release 2.3's
  layout, and the correlation record was not rerun on it. On release 2.2's
  layouts the layout read the top's `dec_` outputs up to 40.6 ps worse at
  hold than sign-off, because for an output its timer takes the reference
  register's late clock arrival as the capture edge where sign-off takes
  its early one, so the top pads them with hold cells that sign-off does
  not need (205 in release 2.3, 246 in release 2.2, under 0.02 mW).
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
- CI runs the top's function items and then the proposed top testbench's
  in a second lane beside the rest. From a clean clone of 7736612 at three
  threads beside the release run (two in the second lane) it passed 34
  steps in 2,416 s, the second lane being the longer (1,231 s for the
  locked top's items, 1,182 s for the proposed copy's). At the default
  eight threads, four a lane, it took 1,022 s before the proposed copy's
  step (on 0235c94), so it is expected near 1,300 s, over the 20-minute
  aim; that was not measured. It runs the sign-off command's function items
  and early checks, not its whole runs, which `make signoff` does in about
  an hour.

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
| `make reset-cdc reset-cdc-top reset-x-part-netlist reset-x-netlist` | the reset crossing runs of the partition and of the top's status crossing from random starts, each checking that a sender's held data change only while it is idle and that a receiver takes them only after a core period of rest (`make reset-cdc-selftest` sees both fail on a sender whose reset acts while a request is in flight), and the four-state testbenches on the final netlists |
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
