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
the final GDS; the picture is of release 2.4's layout (run record
release_10).

## Status

### Release 2.4

Release 2.4 is the product: revision 4 of the RTL on one new layout of each
level, built for the 1.2 GHz grade and signed off at both grades. Revision
4 repairs the status crossing's reset, so that a ring read during a core
reset returns a whole snapshot (specification, Crossings and Revision 4).
Outlines, pins, pin order, register files, ports and registers stay those
of release 2.3. Each level's one layout is judged by two sign-off
configurations: `dmp_part` and `dmp_top` at 1.03125 GHz, and
`dmp_part_1200` and `dmp_top_1200` at 1.2 GHz, whose limits take the
shorter period and 1.4 mW a register file. All four give SIGNOFF PASS,
with `--release` too, and nothing is listed as pending. Two targets of
release 2.3 are missed: the block's hold cells and the top's hold cells
against release 2.2 (open points).

| target | requirement | 1.03125 GHz (`dmp_part`, `dmp_top`) | 1.2 GHz (`dmp_part_1200`, `dmp_top_1200`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS at both levels (30 and 31 checks passed), and with `--release` | PASS at both levels (30 and 31 checks passed), and with `--release` | `signoff run` |
| workload power | at most 1% above release 2.2: 233.5 and 261.2 mW | block 232.70 mW (release 2.3: 230.14); partition 27.60 mW (27.31); top's own cells 11.87 mW (11.67) | block 260.35 mW (257.52); partition 30.88 mW (30.56); top's own cells 13.28 mW (13.04) | sign-off power (estimate) |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 / 833.333 ps, 30 ps uncertainty; partition at least +60 ps at 1.2 GHz | partition +198.7 ps, top +207.4 ps | partition +68.8 ps (release 2.3: +80.2), top +71.1 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty, both modes | partition +9.8 ps, top +4.3 ps (FF) | the same | sign-off slack |
| flat timing (setup / hold) | met in both modes at SS and FF | func +205.2 / +17.6 ps at SS, +529.8 / +4.3 ps at FF; shift +609.5 / +17.6, +791.2 / +4.3 ps | func +68.8 / +17.6 ps at SS, +393.4 / +4.3 ps at FF; shift +473.1 / +17.6, +654.9 / +4.3 ps | `make flat-timing` |
| timing models | both modes within the larger of 5% and 10 ps | shift 0.89 / 2.83 ps, func 1.90 ps at the top; partition `ring_rst_n` setup 217.0 ps (within 5%) | the same | `make model-check` |
| partition port budgets | half the period less the uncertainty | 450 ps in and out | 385 ps; the spine uses up to 280.0 ps in, 172.7 ps out | `make port-paths` |
| port budgets at the block | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 15.0 ps (top), 11.6 ps (partition) | met | sign-off sdc, slack, clocks |
| SLVT share | at most 28% | partition 8.51% (release 2.3: 13.29%), top 11.92% (11.09%) | one layout | `make vt-share-part vt-share-top` |
| clock | flip-flop skew at SS at most 25 ps (partition) and 30 ps (top) | 22.3 ps (partition), 28.7 ps (top) at SS; 17.9 and 28.1 ps at FF (release 2.3: 22.6 and 24.7 ps at SS); insertion 258 ps and 546 ps; slew 34.9 and 30.4 ps at TT | one layout | sign-off clocks, `make clock-part clock-top` |
| hold cells | block at most 10,000, each level below release 2.2 | partition 1,154, top 1,715, block 10,947: missed (release 2.3: 945, 1,430, 8,990; release 2.2: 1,822, 1,671) | one layout | `make hold-cells-part hold-cells-top` |
| spare cells | every cell within 20 um of a spare of each kind, at most 2% of the cell area | partition 38 groups, 18.06 um, 0.86%; top 73 groups, 18.68 um, 1.79% | one layout | `make spares-part spares-top` |
| full scan, four-state reset | every chain shifts; no control output unknown | 9 and 81 chains; the block's nine power-up runs and the partition pass on RTL and on the final netlists | one layout | `make scan-shift-part scan-shift-top reset-x reset-x-netlist reset-x-part-netlist` |
| status crossing | held data change only while the sender is idle; a whole snapshot at every ring read | 28 partition runs and 4 top runs pass; both fail on revision 3 | one RTL | `make reset-cdc reset-cdc-top reset-cdc-selftest` |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.36%, top 0.46% | partition 0.41%, top 0.52% | sign-off ir (estimate) |
| area, cells | | standard cells 4,682.6 um2 (partition), 4,367.4 um2 (top); placed 26,707 and 27,178, 240,834 in all | one layout | sign-off placement |
| throughput, read latency | 32 symbols a cycle; at most K + 6 = 14 cycles | 32; 13 (K + 5) | the same | testbenches |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.4%, 28/30 and 19/20; top 100% / 98.9%, 28/30 and 20/20 | partition on the grade's own cases 100% / 98.4%, 28/30 and 18/20; top the same as at 1.03125 GHz | sign-off coverage, mutants |
| withdrawn 128x64 macro | in no netlist, the build fails on it | none; the fault patches stop each level's netlist build | one layout | `make check-withdrawn`; sign-off faults |
| outline, channels, layers | fixed at RTL freeze; channels at most 12 um | 12,317 um2 and 124,230 um2; 6.624 um; partition M2 to M6, top M2 to M7 | one layout | sign-off goals, routing; `make check-floorplan-part check-floorplan-top` |

Release 2.4 is commit 9a36579. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS at
all four configurations in `make -k -j2 signoff` and again in `signoff run
--release`, every own check passed at both grades, and `make handoff`
built 33 files (run record release_10, which gives every figure above).
Its final DEFs are byte-equal to those of the development runs with
`--record` whose figures `runs/signoff.csv` holds. CI from a clean clone of
9a36579 passed 36 steps, none failed (2,772 s at three threads beside the
release run). The commits after 9a36579 change documents, run records and
the layout pictures only.

What changed from release 2.3 (commit 7736612, run record release_9), and
why (run records status_crossing_1 and clock_trim_1):

- A core reset set a status sender's request and held data to their reset
  values at once, also while the ring side was about to take the held data,
  so a ring read at a partition or at the top could return a mix of two
  snapshots. Each toggle sender's reset now waits for the acknowledge of a
  request in flight, and the ring reset flushes the sender's request
  without touching its held data: at a partition through the ring reset's
  existing synchronizer in the core, at the top through a new two-flop
  synchronizer of the top's synchronized ring reset into `clk`, and at the
  configuration sender by its own reset. The flush also gives the toggles a
  known state after power-up. The reset crossing runs now check every
  sender's held data against its request, and fail on revision 3.
- The new netlists gave routed trees outside the skew bounds (33.7 ps in the
  partition, 34.4 ps at the top). The clock stage balances on placement
  estimates, so each level's ECO stage now trims, on the routed parasitics,
  the leaf clock cells and the cells above them whose registers lie more
  than 8 ps from the clock's centre, by size and Vt within their function.
- The delay-line comparison gives revision 2's aligner copy revision 4's
  flush, so that it still compares only the delay line.
- ECO 1's scripts and patch, which the layouts have not needed since
  revision 2, are kept in `eco/eco1/` outside the build and CI.

### Proposed top testbench

The top testbench in `tb/` is the locked copy, and main's `tb/` stays equal
to the lock, since the sign-off command refuses a pending lock item. A
renewed copy with the run `power_up` is proposed beside it as
`tb/proposed/dmp_top_tb.sv`, with its design descriptions in
`designs/proposed/`, and awaits the lock; commit f5f70c4 holds it. The run
starts every register of the block at random, releases `rst_n` at the
earliest edge that the power-up rule allows, and holds ring resets alone
over blocks on a written configuration in every partition. In a copy of
the tree with it in place (`make candidate-function`) it killed the top's
mutant 4 at both grades on revision 3: mutants 29 of 30 and 20 of 20,
coverage 100% of lines and 98.9% of branches, 24 of 24 gate-level items,
each configuration SIGNOFF PARTIAL with every item run passing (run record
top_power_up_1). On revision 4 the mutant survives it (28 of 30, open
points).
When the lock takes it, the copy and its two descriptions move into `tb/`
and `designs/`, and `tb/proposed/`, `designs/proposed/`, the candidate
tree script and its CI step go.

### Earlier releases

Each release is built from its own commit: a checkout of it and `make
signoff` rebuild its layouts and sign-off runs.

| release | commit | record | content |
|---|---|---|---|
| 2.3 | 7736612 | release_9, clock_tree_2 | revision 3 with balanced clock trees after the slew sizing and scan chains in the trees' order; flip-flop skew 22.6 / 24.7 ps, 8,990 hold cells, block power 230.14 and 257.52 mW, partition setup +80.2 ps at 1.2 GHz |
| 2.2 | 64db7b5 | release_8, power_1 | revision 3 (the delay line stops beyond its tap while locked) with synthesized clock gates and clock buffers sized for slew; block power 231.19 and 258.63 mW (8.1% below 2.1); flip-flop skew 48.5 / 42.4 ps, 16,247 hold cells, partition setup +37.5 ps at 1.2 GHz |
| 2.1 | 347c359 | release_7, candidate_1 | revision 2 on release 2.0's partition and a balanced top; the first release signed off at both grades (setup +201.5 / +226.0 ps, +65.1 / +89.6 ps at 1.2 GHz); block power 251.46 and 281.34 mW |
| 2.0 | b675420 | release_6, grade_1200_2 | revision 2 of the RTL (scale resets to 0x6, configuration receiver held in ring reset) on a layout built for 1.2 GHz; signed off at 1.03125 GHz (setup +201.5 / +193.8 ps), the 1.2 GHz configurations open on the locked cases' timing |
| 1.3 | 5bf1d21 | release_5, eco_1 | release 1.2's layout with ECO 1 (scale resets to 0x6) as a metal-only change through twelve spare cells; the ECO's scripts, patch and sign-off configurations are kept in `eco/eco1/` (tool rules in `tools/eco1/`), outside the build and CI, and run from a checkout of that commit |
| 1.2 | 0ce1f0d | release_4, spares_1 | spare cells at both levels, shift-mode timing models, partition clock tree without the skew of 1.1; setup +70.8 / +157.4 ps |
| 1.1 | 2193249 | release_3, hold_1 | layout timing correlated to sign-off's, hold cells recovered (1,732 at the top); setup +61.9 / +157.1 ps |
| 1.0 | 1447138 | release_2 | first signed-off layouts on the rebanked memories; setup +61.6 / +140.4 ps |

### Open points and weaknesses

- The block has 10,947 hold cells, over the 10,000 that release 2.3 set,
  and the top's 1,715 exceed release 2.2's 1,671. Revision 4's partition
  tree comes 29 ps later than release 2.3's (mean insertion at SS), and 797
  of its 1,154 hold cells lie on register paths between two clock gates'
  branches, where the capture clock comes 4.9 ps after the launch on
  average. The clock trim is not the cause: without it the partition has
  1,173 (run record clock_trim_1). The cause in the tree was not traced.
- The top's flip-flop skew keeps 1.3 ps to its bound of 30 ps at SS (28.7
  ps). The trim cannot move the spare leaf and the output stage's leaves
  of the partition nor partition 7's spine leaves at the top any closer
  without breaking the slew bound.
- The locked top testbench has no run that catches the top's mutant 4
  (partition 7's configuration receiver never in reset), so sign-off keeps
  28 of 30 at the top. The proposed copy (commit f5f70c4) caught it on
  revision 3 with ring resets alone over blocks on a written configuration,
  in which the unheld receiver took the reset values. In revision 4 a ring
  reset leaves the configuration sender's held data as they are, so the
  unheld receiver takes the configuration it already holds, and the mutant
  survives the proposed copy too (28 of 30 in CI's candidate run). It now
  matters only at power-up, when the held data are unknown; no run of
  either copy shows it, and a better test was not written. No legal
  power-up order shows the missing hold at the block's ports without cell
  delays. The late synchronizer sample and the ring port budget that the
  rule allows for are not simulated.
- The status crossing's repair rests on an edge-by-edge argument with the
  ring port budget and the minimum reset lengths (specification,
  Crossings; run record status_crossing_1), and on zero-delay runs that
  check when held data change. No run simulates the crossing with cell
  delays.
- The sign-off command's gate-level runs put each random start's seed after
  the run's own, and Verilator takes the last, so the three random starts
  of each `power_up` run there differ (run record top_power_up_1).
  The project's own gate-level command starts every register unknown with
  a fixed seed; `make power-up-netlist` runs the partition's and the
  proposed top's `power_up` on the final netlists from seeds 1 to 4, each
  from its own random start.
- The flow mode times `scan_en` against the core clock into the ring
  node's flip-flops, which draws the layout's repair into the `scan_en`
  tree (release 2.3: 1,674 SLVT buffers there, a partition SLVT share of
  13.29%; release 2.4: 8.51%). Leaving it untimed cost the tree's balance
  in release 2.3's trials (run record clock_tree_2), so it was kept.
- The top's routed trunk still reaches its west half's quarter buffers
  about 7 ps after the east half's, though both halves have the same length
  on the same layer; a double-width rule did not close it. The top's skew
  follows the partition's insertion through the spine chains, so it moved
  between 24.8 and 34.4 ps over release 2.3's trials, and was 34.4 ps on
  revision 4's first layout before the trim.
- The two register classes with the least setup slack at 1.2 GHz hold
  their 60 ps through the flow mode's bounds, not through slack of their
  own; a change to either path must keep its bound in the constraints.
- The claim that revision 3 changes no port rests on the lock-window
  argument (specification, Revision 3), its review (rows D1 to D4) and
  `make delay-line`'s random comparison of 400,000 cycles, not on a formal
  proof: no equivalence check can pair the changed delay-line registers.
- The partition's timing model gives `ring_rst_n` 217.0 ps less setup than
  the level's own timing at SS, within the model check's bound of 5%
  (225 ps of the 4.5 ns ring budget): the view writer drops the pin's own bound into the
  new `clk` synchronizer (the ring budget plus one core period), so the
  model is optimistic there. The top drives the pin from a spine register
  with about 4 ns to spare against either figure.
- The layout's output offsets were not re-derived from release 2.4's
  layout, and the correlation record was not rerun on it. On release 2.2's
  layouts the layout read the top's `dec_` outputs up to 40.6 ps worse at
  hold than sign-off, because for an output its timer takes the reference
  register's late clock arrival as the capture edge where sign-off takes
  its early one, so the top pads them with hold cells that sign-off does
  not need (349 in release 2.4, 205 in release 2.3, 246 in release 2.2).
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
  in a second lane beside the rest. From a clean clone of 9a36579 at three
  threads beside the release run it passed 36 steps in 2,772 s, the second
  lane being the longer (1,344 s for the locked top's items, 1,423 s for
  the proposed copy's; the main lane's steps add up to 1,941 s). At eight
  threads it is expected near 1,300 s, over the 20-minute aim; that was
  not measured. It runs the sign-off command's function items and early
  checks, not its whole runs, which `make signoff` does in about an hour.

## Building and testing

| command | what it does |
|---|---|
| `make kit` | removes the withdrawn register file's views from the installed ASAP7 platform (run once) |
| `make ci` | the test command: self-tests of the project's checks, the case files, the four-state reset check, the reset crossing runs of both levels and their self-test, the function checks of the sign-off command at both levels and both grades, every partition run at 1.2 GHz on its own cases (`make bench-part-1200`), the partition's flow through global placement (at 1.2 GHz) with its equivalence proof, the early sign-off of both levels at both grades, the floorplan check and the withdrawn-macro check; the top's function items and then the proposed top testbench's (`make candidate-function-ci`) run in a second lane beside the rest (about 22 minutes at eight threads, estimated) |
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
