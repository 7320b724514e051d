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
the final GDS; the picture is of the layout that this commit builds (run
record candidate_1), whose top differs from release 2.0's in the spine's
clock chain and hold cells only.

## Status

### Release 2.0

Release 2.0 is revision 2 of the RTL on a new layout of each level, built
for the 1.2 GHz grade (833.333 ps) and judged at both grades. Revision 2
carries release 1.3's function in its own sources (the scale register
resets to 0x6) and one crossing change: the partition's configuration
receiver is held in reset while the ring reset is seen, so that an
unknown ring-side request after power-up is never taken (run record
grade_1200_2, design review rows C1 to C6). The RTL of revision 2 is frozen
at commit ade782f. Every other target is release 1.3's: outline, pins and
pin order, register files, port budgets at the block's pins, uncertainties,
OCV, corners, modes, SLVT cap, drop shares and layers.

Each level's one layout (the same netlist, DEF and GDS) is judged by two
sign-off configurations: `dmp_part` and `dmp_top` at 1.03125 GHz, and
`dmp_part_1200` and `dmp_top_1200` at 1.2 GHz, whose limits take the
shorter period and 1.4 mW a register file.

| target | requirement | 1.03125 GHz (`dmp_part`, `dmp_top`) | 1.2 GHz (`dmp_part_1200`, `dmp_top_1200`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing open | PASS at both levels (29 and 30 checks) | OPEN: partition bench, coverage, mutants and gate-level runs on the locked cases' timing; top through its partition run | `signoff run` |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 / 833.333 ps, 30 ps uncertainty | partition +201.5 ps, top +193.8 ps | partition +65.1 ps, top +57.5 ps | sign-off slack |
| hold at SS and FF | 8 ps uncertainty, both modes | partition +9.2 ps, top +3.9 ps (FF) | the same | sign-off slack |
| flat timing (setup / hold) | met in both modes at SS and FF | func +201.4 / +17.7 ps at SS, +511.2 / +3.9 ps at FF; shift +703.4 / +17.7, +837.9 / +3.9 ps | func +65.1 / +17.7 ps at SS, +374.8 / +3.9 ps at FF; shift +567.0 / +17.7, +701.5 / +3.9 ps | `make flat-timing` |
| timing models | both modes within the larger of 5% and 10 ps | shift 0.36 / 2.63 ps, func 2.26 ps at the top; partition `ring_rst_n` setup 172 ps (within 5%) | the same | `make model-check` |
| partition port budgets | half the period less the uncertainty | 450 ps in and out | 385 ps; the spine uses up to 309 ps in, 143 ps out | `make port-paths` |
| port budgets at the block | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 21.7 ps (top), 4.7 ps (partition) | met | sign-off sdc, slack, clocks |
| SLVT share | at most 28% | partition 8.67%, top 11.69% (release 1.3: 1.51%, 6.72%) | one layout | `make vt-share-part vt-share-top` |
| clock | balanced trees | flip-flop skew 14.4 ps (partition), 41.6 ps (top) at SS; insertion 202 ps and 557 ps | one layout | sign-off clocks |
| hold cells | | partition 919, top 2,987, block 10,339 (release 1.3: 998, 1,500, 9,484) | one layout | `make hold-cells-part hold-cells-top` |
| spare cells | every cell within 20 um of a spare of each kind, at most 2% of the cell area | partition 37 groups, 18.25 um, 0.80%; top 70 groups, 18.66 um, 1.66%; unchanged since placement | one layout | `make spares-part spares-top` |
| full scan, four-state reset | every chain shifts; no control output unknown | 9 and 81 chains; the block and the partition pass on RTL and the partition on its final netlist | one layout | `make scan-shift-part scan-shift-top reset-x reset-x-part-netlist` |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.26%, top 0.48% | partition 0.30%, top 0.54% | sign-off ir (estimate) |
| power | | partition 28.92 mW, block 251.6 mW on the workload; leakage 1.10 mW a partition | partition 32.37 mW, block 281.5 mW (1.4 mW a register file) | sign-off power (estimate) |
| area, cells | | standard cells 4,892.0 um2 (partition), 4,500.2 um2 (top); placed 28,477 and 28,324, 256,140 in all | one layout | sign-off placement |
| throughput, read latency | 32 symbols a cycle; at most K + 6 = 14 cycles | 32; 13 (K + 5) | the same | testbenches |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 27/30 and 18/20; top 100% / 98.9%, 28/30 and 20/20 | not run at the partition (pending) | sign-off coverage, mutants |
| withdrawn 128x64 macro | in no netlist, the build fails on it | none; the fault patches stop each level's netlist build | one layout | `make check-withdrawn`; sign-off faults |
| outline, channels, layers | fixed at RTL freeze; channels at most 12 um | 12,317 um2 and 124,230 um2; 6.624 um; partition M2 to M6, top M2 to M7 | one layout | sign-off goals, routing; `make check-floorplan-part check-floorplan-top` |

Release 2.0 is commit b675420. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS for
`dmp_part` and `dmp_top` in `make signoff` and again in `signoff run
--release`, SIGNOFF OPEN for the 1.2 GHz configurations with only the listed
items open, every own check passed at both grades, and `make handoff` built
33 files (run record release_6). Its final DEFs are byte-equal to those of
the whole sign-off runs with `--record` (run record grade_1200_2) that give
every figure above. Against release
1.3, setup at 1.03125 GHz rose from +70.8 to +201.5 ps (partition) and from
+157.4 to +193.8 ps (top), because placement's repair now works against
833.333 ps; that took the SLVT share from 1.51% to 8.67% and from 6.72% to
11.69%, and partition leakage from 1.08 to 1.10 mW. Hold at the top fell
from +6.7 to +3.9 ps and its hold cells doubled: the faster partition has
23 ps less clock insertion, so its outputs reach the spine registers
earlier. Power at 1.03125 GHz is release 1.3's within 0.1%.

### Work after release 2.0 (candidate for release 2.1)

Release 2.0 stays the product. The commits after it prepare release 2.1,
which is to pass all four configurations on one layout a level. They change
the testbenches and the top's clock, not the RTL or the partition's layout
(final DEF byte-equal to release 2.0's):

- The partition has a case set for each grade. `tests/cases/` serves the
  1.03125 GHz runs and `tests/cases/grade_1200/` (write settle 132 cycles,
  ring-reset settle 200) the 1.2 GHz runs, through the renewed testbench's
  `+cases` plusarg. `make cases` checks both sets against the generator.
- A new partition bench run, `power_up`, starts from a random register
  state, releases the core reset before the ring side is reset, and fails on
  the mutant that removes the configuration receiver's hold (run record
  bench_hold_1).
- The block's four-state testbench follows the power-up rule, in nine runs
  over four `ring_clk` phases, on RTL and on the final netlists (`make
  reset-x reset-x-netlist`, run record reset_x_2).
- The top's spine columns are balanced at FF against each partition pin's
  insertion from the partition's model, which takes the top's hold cells
  from 2,987 to 1,244 (run record top_hold_cells_2).

The lock now holds the renewed testbenches (`tb/dmp_part_tb.sv`,
`tb/reset_x_tb.sv`) and the 1.2 GHz case set, so they stand in `tb/`, the
design descriptions name their runs, and `signoff/pending` lists nothing.
The release run of this tree is still to come; until its record lands,
release 2.0 is the product and the figures below are the candidate's.

**Candidate run** (run record candidate_1, commit e43d912, the same
content as this commit for everything the build and the sign-off read): a
clean clone beside the lock, with the candidate's files put in place and
an empty build folder, `make -k -j2 signoff THREADS=6`. Every configuration
fails `lock` alone, since the locked copies of `tb/dmp_part_tb.sv` and
`tb/reset_x_tb.sv` are release 2.0's; the tops list `levels` as open for
that reason. Every other item passes: 29 at each level and grade, among
them bench, coverage, mutants and gate-level runs of `dmp_part_1200` on the
grade's own cases (coverage 100% / 98.3%, mutants 28 of 30 and 18 of 20).
Every own check passed at both grades. The final DEFs are byte-equal to
the development build's (partition `f7c466c6...2550`, release 2.0's;
top `f62fa46b...6ede`).

| figure, top at SS or FF | release 2.0 | candidate |
|---|---|---|
| setup, func SS, 1.03125 / 1.2 GHz | +193.8 / +57.5 ps | +226.0 / +89.6 ps |
| setup, shift SS, 1.03125 / 1.2 GHz | +193.8 / +57.5 ps | +234.1 / +97.7 ps |
| hold, both modes FF | +3.9 ps | +3.9 ps |
| flip-flop skew, insertion at SS (sign-off clocks) | 41.6 ps, 557.1 ps | 23.4 ps, 517.9 ps |
| port skew | 21.7 ps | 11.5 ps |
| hold cells | 2,987 | 1,244 |
| placed cells, standard-cell area | 28,324, 4,500.2 um2 | 26,651, 4,384.8 um2 |
| SLVT share (layout's count) | 11.69% | 12.26% |
| block power on the workload, 1.03125 / 1.2 GHz | 251.62 / 281.52 mW | 251.46 / 281.34 mW |


### Earlier releases

Each release is built from its own commit: a checkout of it and `make
signoff` rebuild its layouts and sign-off runs.

| release | commit | record | content |
|---|---|---|---|
| 1.3 | 5bf1d21 | release_5, eco_1 | release 1.2's layout with ECO 1 (scale resets to 0x6) as a metal-only change through twelve spare cells; the ECO's stage script is `flow/eco1/part.tcl` at that commit |
| 1.2 | 0ce1f0d | release_4, spares_1 | spare cells at both levels, shift-mode timing models, partition clock tree without the skew of 1.1; setup +70.8 / +157.4 ps |
| 1.1 | 2193249 | release_3, hold_1 | layout timing correlated to sign-off's, hold cells recovered (1,732 at the top); setup +61.9 / +157.1 ps |
| 1.0 | 1447138 | release_2 | first signed-off layouts on the rebanked memories; setup +61.6 / +140.4 ps |

### Open points and weaknesses

- In release 2.0 the 1.2 GHz configurations are open, not signed off: the
  locked partition cases of that release space ring events for
  0.969697 ns, so at 0.833333 ns three runs stop on the testbench's
  case-timing check. The grade's own cases, now locked, close these items
  (run record candidate_1); the release run of this tree is to confirm it.
- The top's testbench has no power-up run from a random register start;
  the partition's `power_up` run and the block's four-state power-up runs
  cover the receiver hold.
- Release 2.0's top has 2,987 hold cells (release 1.3: 1,500), 1,460 of
  them on the paths from the partitions' outputs into the spine registers,
  because the spine's fixed clock chain followed release 1.3's longer
  partition tree. The candidate balances each spine column against the
  partition's model (1,244 hold cells, one on a partition pin).
- In release 2.0 a mutant that removes the configuration receiver's hold
  survives the sign-off mutant runs. The candidate's `power_up` run kills
  it (mutants 28 of 30 at both grades). On the gate-level runs the
  simulator's own seed comes ahead of the run's, so the run's random starts
  there are probably one start.
- The partition's timing model gives `ring_rst_n` 172 ps less setup than
  the level's own timing at SS (4,544 against 4,716 ps), within the model
  check's bound of 5%: the view writer drops the pin's own bound into the
  new `clk` synchronizer (the ring budget plus one core period), so the
  model is optimistic there. The top drives the pin from a spine register
  with about 4 ns to spare against either figure.
- On the layouts of release 2.0 the layout's timer agrees with sign-off at
  1.2 GHz within 0.4 ps on every register class of the top and within
  1.3 ps at the partition, except partition hold on internal register paths
  (4.6 ps pessimistic at one end); the port classes keep the reference
  register difference below (`make correlate-part correlate-top`).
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
  (integration notes). Release 2.0's four-state block testbench releases
  `rst_n` earlier and passes through its ring clock's phase; the
  candidate's follows the rule. On RTL a partition without the receiver
  hold passes every four-state run, since the simulator never loads an
  unknown take, so the check that fails on it runs that partition as a
  synthesized netlist (`make reset-x-hold-selftest`).
- Power, drop and every path into or out of the register files rest on the
  kit's typical-only register-file view with a 10% derate, so they are
  estimates.
- A Liberty arc cannot hold the one-period release bound of `rst_n` and
  `ring_rst_n`, so the block's models have no check at those pins, and the
  chip's constraints must apply the bound there, as the hand-off
  constraints do. The models have no arcs at `scan_en` and `test_mode`,
  which the chip holds static in each mode.
- The mutant check leaves survivors that no test at the ports can catch:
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

## Building and testing

| command | what it does |
|---|---|
| `make kit` | removes the withdrawn register file's views from the installed ASAP7 platform (run once) |
| `make ci` | the test command: self-tests of the project's checks, the case files, the four-state reset check, the function checks of the sign-off command at both levels and both grades, every partition run at 1.2 GHz on its own cases (`make bench-part-1200`), the partition's flow through global placement (at 1.2 GHz) with its equivalence proof, the early sign-off of both levels at both grades, the floorplan check and the withdrawn-macro check (about 30 minutes) |
| `make bench` | both testbenches in Verilator |
| `make bench-part-1200` | every partition run at 0.833333 ns on `tests/cases/grade_1200/` |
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
