# Pingyao-DMP

Pingyao-DMP is the 16-QAM to GF(256) grouped-symbol metric generator of a
400G coherent DSP. It sits between carrier recovery and the nonbinary LDPC
decoder, takes 32 symbols per cycle at 1.03125 GHz, pairs the two 16-QAM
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
the final GDS.

## Status

### Head of the checkout: revision 2 for the 1.2 GHz grade

The checkout holds revision 2 of the RTL, which carries release 1.3's
function in its own sources (the scale register resets to 0x6), and its
layouts are built for a second speed grade, 1.2 GHz (833.333 ps), with
every other target unchanged. Each level's one layout is judged by two
sign-off configurations: `dmp_part` and `dmp_top` at 1.03125 GHz, and
`dmp_part_1200` and `dmp_top_1200` at 1.2 GHz. Neither grade is signed off
at the head yet; `signoff/pending` lists what is open.

Release 1.3 is built from its own commit: `git checkout 5bf1d21` and
`make signoff` rebuild release 1.2's layouts, ECO 1 on them and every
sign-off run of release 1.3. The ECO's stage script, which the next
metal-only change can follow, is `flow/eco1/part.tcl` at that commit.

### Release 1.3

Release 1.3 is release 1.2's layout with ECO 1: the partition's scale
register (ring address 0x04) resets to 0x6 in place of 0x8, so after a ring
reset the core normalizes by 6/8 (specification, ECO 1; run record eco_1).
The checkout's RTL, constraints and layout scripts are release 1.2's, and
`make` rebuilds release 1.2's routed databases from them with final DEFs
byte-equal to a clean build of commit 0ce1f0d. The change is a patch in
`eco/` that `make` applies to a copy of the sources, and a stage script on
release 1.2's final partition database that reconnects twelve spare cells
(an inverter and a NAND2 or NOR2 from each of six groups, at most 22.0 um
from the register each pair serves) and reroutes the 27 nets it touches.
The top's own layout is release 1.2's, with the ECO partition in all eight
places. Each ECO level has its own sign-off configuration with the base
level's limits and a frozen table.

Release 1.3 is commit 5bf1d21. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS
for `dmp_part`, `dmp_top`, `dmp_part_eco1` and `dmp_top_eco1` in `make
signoff` and again in `signoff run --release` at all four with nothing open,
every own check passed, and `make handoff` built release 1.3's views (run
record release 5).

| target | requirement | measured | from |
|---|---|---|---|
| frozen | base layers, pins, pin order, outline and clock tree of release 1.2 (top also netlist and placement) | 0 changes at both levels | sign-off frozen |
| cells added, removed, moved, resized | 0 | 0 at both levels | sign-off frozen |
| nets rerouted | at most 27 (partition, derived in the specification), 0 (top) | 27, 0 | sign-off frozen |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 ps, 30 ps uncertainty; no worse than 10 ps below release 1.2 (+60.8, +147.4 ps) | partition +70.8 ps, top +157.4 ps (release 1.2: +70.8, +157.4) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty, both modes | partition +9.7 ps, top +6.7 ps (FF, both modes; release 1.2 the same) | sign-off slack |
| flat timing with the ECO partitions (setup / hold) | met in both modes at both corners | func +70.8 / +27.2 ps at SS, +445.5 / +6.7 ps at FF; shift +792.5 / +27.2 ps at SS, +878.9 / +6.7 ps at FF | `make flat-timing-eco1` |
| equivalence | final netlist against the patched synthesis and the patched RTL | proved (equiv), matched (rtl) at both levels | sign-off equiv, rtl |
| tests of the change | the patched bench fails on release 1.2's final netlists and passes on the ECO's, at both levels | partition 9 of 15 runs fail on release 1.2, top 16 of 16; all pass on ECO 1 | `make eco1-bench-fails-on-release-1.2 eco1-bench-netlists` |
| testbench quality on the patched RTL | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 28/30 and 18/20; top 100% / 98.9%, 29/30 and 20/20 | sign-off coverage, mutants |
| spares after the change | taken spares named, the rest tied and in place | 12 taken (partition), 339 free; top's 648 free; coverage left in the integration notes | `make spares-part-eco1 spares-top-eco1` |
| timing models | both modes within the larger of 5% and 10 ps | 0.55 ps (partition), 2.58 ps (block) | `make model-check-eco1` |
| SLVT share | at most 28% | final netlists 1.51% and 6.72% | `make vt-share-eco1` |
| full scan, four-state reset | every chain shifts; no control output unknown | 9 and 81 chains; the block and the ordered partition run pass (the RTL check's partition testbench does not, see below) | `make scan-shift-part-eco1 scan-shift-top-eco1 reset-x-eco1` |
| power, drop | | partition 29.05 mW, block 251.85 mW on the patched workload; drop as release 1.2 (0.24%, 0.49%) | sign-off power, ir (estimate) |

Every figure above comes from the release run of commit 5bf1d21. The
hand-off constraints written from the ECO levels equal release 1.2's, and
every other figure of release 1.2 below holds for release 1.3 (run record
eco_1 compares the two by level, mode and corner).

### Release 1.2

Release 1.2 adds spare cells for metal-only changes to both levels,
timing models in shift mode beside the functional ones, and a partition
clock tree without the skew that release 1.1 read (run record spares_1).
The RTL is unchanged (frozen at commit 5ca3259), and so are the port
budgets, uncertainties, OCV, corners and the locked limits.

Release 1.2 is commit 0ce1f0d, and a checkout of that commit still builds
it. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS
for `dmp_part` and `dmp_top` in `make signoff` and again in `signoff run
--release` at both levels with nothing open, every own check passed, and
`make handoff` built the hand-off views (run record release 4).

| target | requirement | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 ps, 30 ps uncertainty; no worse than 10 ps below release 1.1 | partition +70.8 ps, top +157.4 ps (release 1.1: +61.9, +157.1) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | partition +9.7 ps, top +6.7 ps (FF, both modes) | sign-off slack |
| flat timing across the hierarchy (setup / hold) | met in both modes | func +70.8 / +27.2 ps at SS, +445.5 / +6.7 ps at FF; shift +792.5 / +27.2 ps at SS, +878.9 / +6.7 ps at FF | `make flat-timing` |
| spare cells | every cell within 20 um of a spare of each kind, at most 2% of the cell area | partition 39 groups, 17.96 um, 0.85%; top 72 groups, 18.58 um, 1.75%; every spare flip-flop in a chain, none changed since placement | `make spares-part spares-top` |
| timing models | both modes within the larger of 5% and 10 ps of each level's own timing | func 0.45 / 1.94 ps, shift 0.55 / 2.58 ps (partition / block) at SS, TT and FF | `make model-check` |
| clock | balanced trees | flip-flop skew 14.7 ps (partition, release 1.1: 56.4), 37.2 ps (top, 37.1) at SS; `clk` reaches every register 465.5 to 566.3 ps after the pin at SS | `make clock-part clock-top clock-insertion` |
| hold cells | | top 1,500 (release 1.1: 1,732), partition 998 (1,022), block 9,484 (9,908) | `make hold-cells-top hold-cells-part` |
| hand-off constraints | give sign-off's worst setup and hold, and every end meets hold | within 0.4 ps on the flow's and on sign-off's parasitics at SS, TT and FF; worst hold +6.7 ps | `make handoff-sdc-check` |
| ring clock | 100 MHz, asynchronous | timed in both modes; crossings listed and proved by structure | sign-off crossings, constrained |
| port budgets | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 18.1 ps (top), 5.8 ps (partition) | sign-off sdc, slack, clocks |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off slack |
| full scan, clock gating | every flip-flop in a chain | 81 chains, spares included, every one shifts a pattern through | `make scan-shift-part scan-shift-top` |
| SLVT share | at most 28% | final netlists: partition 1.51%, top 6.72% (release 1.1: 2.04%, 5.11%) | `make vt-share-part vt-share-top` |
| outline | 69.12 x 178.2 um and 606 x 205 um, fixed at RTL freeze | 12,317 um2 and 124,230 um2 | sign-off goals |
| channels, layers | at most 12 um; partition M1 to M6, top M1 to M7, M8 and M9 power | 6.624 um; partition M2 to M6, top M2 to M7, M8 and M9 power only | `make check-floorplan-part check-floorplan-top`; sign-off routing |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.24%, top 0.49% (0.71% in all; release 1.1: 0.19%, 0.49%) | sign-off ir (estimate: typical-only register file) |
| power | | partition 29.05 mW, block 251.9 mW on the workload (release 1.1: 28.96, 251.0); spares 0.49 mW of it | sign-off power (estimate) |
| area | | standard cells 4,872.3 um2 (partition), 4,395.0 um2 (top), 43,373 um2 block, spares 0.93% of it (release 1.1: 4,845.2, 4,324.8, 43,086) | sign-off placement |
| throughput, read latency | 32 symbols a cycle; at most K + 6 = 14 cycles | 32 (4 a partition); 13 (K + 5) | testbenches, workload run |
| withdrawn 128x64 macro | in no netlist, and the build fails on it | none in any netlist; a bank of the partition or an instance in the top on it stops that level's netlist build | `make check-withdrawn`; sign-off faults |
| cells | planned size in the specification (estimates 26,000, 13,000 and 221,000) | synthesized 24,672 and 18,514; placed 28,027 and 26,935 (27,676 and 26,287 without spares); 251,151 in all | sign-off size and placement; `make size-units` |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 28/30 and 18/20; top 100% / 98.9%, 29/30 and 20/20 | sign-off coverage, mutants |

Every figure above comes from the release run of commit 0ce1f0d (its
sign-off runs and own checks), whose layouts are byte-equal to those of the
whole sign-off runs with `--record` before it. The run table is `runs/runs.csv`, the
sign-off figures are recorded in `runs/signoff.csv`, and each run that
decided something has a record in `runs/`.

### Release 1.1

Release 1.1 is commit 2193249, and a checkout of that commit still builds
it. A clean checkout of it gave SIGNOFF PASS for both levels in `make
signoff` and in `signoff run --release` with nothing open, every own check
passed, and `make handoff` built the views (run record release 3). It
recovered hold cells after release 1.0, with the layout's timing correlated
to sign-off's (run records corr_1 and hold_1). Its figures: setup +61.9 ps
and +157.1 ps, hold +10.4 ps and +6.0 ps, 1,732 hold cells at the top and
1,022 in each partition, 248,270 placed cells, 251.0 mW.

### Release 1.0

Release 1.0 is commit 1447138, and a checkout of that commit still builds
it. A clean checkout of it, beside the locked limits and with an empty build
folder, gave SIGNOFF PASS for `dmp_part` and `dmp_top` in `make signoff` and
again in `signoff run --release` at both levels with nothing open, every own
check passed, and `make handoff` built the hand-off views (run record
release 2). Its figures: setup +61.6 ps and +140.4 ps, hold +10.5 ps and
+2.1 ps, 5,780 hold cells at the top and 1,150 in each partition, 252,121
placed cells, 250.2 mW.

### Open points and weaknesses

- The two timers take a port budget's reference register differently (the
  layout's as a register outside the block, sign-off's on the data path's
  own side), so the layout reads output hold 8.5 to 37.8 ps worse and input
  hold up to 3.7 ps better than sign-off. The flow's mode of the
  constraints offsets each port class by the difference measured on release
  1.0; the offsets are fixed numbers, not recomputed from each layout.
- On release 1.3's layouts every register class of the layout's timer lies
  within 1.3 ps of sign-off at the partition and 0.3 ps at the top (run
  record eco_1); the write-mask net's 7 ps of release 1.1 is gone. The
  port classes keep the difference above.
- 255 of the top's 1,500 hold cells lie on the paths from the partitions'
  outputs and other register paths, at ends that sign-off reads at 0 to
  15 ps before repair: the clock-tree stage repairs on placement estimates,
  which read those ends below the 3 ps margin.
- The top's flip-flop skew stays at 37.2 ps at SS: the lane-group trees of
  the two columns that hold the aligner's flip-flops come out one level
  deeper, and balancing them cost 47 ps of setup on the paths into the
  aligner, which use that late clock (run record spares_1).
- The top's `ring_clk` tree reaches its flip-flops about 54 ps later than in
  release 1.1 (run record ring_clk_1): the partition's new views moved the
  ring sinks in the top's placement, and the ring spare flip-flop then led
  the tree builder to a shallower trunk of smaller buffers. `ring_clk` has
  no trunk of its own, so its upper levels move by tens of picoseconds with
  small changes of its sinks; the sign-off clock checks pass.
- ECO 1 took twelve spares around the partition's ring node. Each partition
  keeps 339 free spares, but 2,364 cells are now farther than 20 um from a
  free inverter (at most 30.6 um), 288 from a free NAND2 and 20 from a free
  NOR2 (integration notes, Spare cells).
- The partition testbench of the four-state reset check releases the core
  reset before the partition's registered ring reset has cleared the ring
  side's toggles. On RTL that passes; on the netlists of release 1.2 and
  of ECO 1 it left `cfg_ready` unknown. With the ring reset taking effect
  first, and for the whole block, the netlists passed. From an all-unknown start
  with no reset order of its own, release 1.2's top netlist returns bit 0
  of every partition's `core_flags` read as unknown, so the netlist runs of
  the testbenches start from seeded random values, as sign-off's do.
- The four tests of the new reset value do not catch a wrong held reset
  value of the configuration sender on their own; the `reset_lengths` run
  does.
- The top ECO level's frozen check starts from release 1.2's final top DEF
  read into a database, because the sign-off command refuses a start that
  is the final layout's own file, and the top's ECO layout is that file.
- 27 of the top's hold cells lie on `dec_` paths that sign-off reads at
  50.7 ps before repair, placed by the layout's timer, which reads output
  hold worse.
- Power, drop and every path into or out of the register files rest on the
  kit's typical-only register-file view with a 10% derate, so they are
  estimates.
- A Liberty arc cannot hold the one-period release bound of `rst_n` and
  `ring_rst_n`, so the block's models have no check at those pins, and the
  chip's constraints must apply the bound there, as the hand-off
  constraints do. The models have no arcs at `scan_en` and `test_mode`,
  which the chip holds static in each mode.
- The mutant check leaves survivors that no test at the ports can catch:
  a front-end register whose lost write holds a value that gives the right
  record from the check's all-ones start; a ring-side status copy that
  updates two ring cycles early, within the interface's bound; a stuck read
  select and a stuck test enable on a register file's clock gate, which
  change power and unused reads only; and a front-end select fault that
  changes no record for any of the 65,536 symbols. Each was shown by an
  exhaustive or hand-applied check, listed in the run records.
- DRC samples 36 of the partition's 126 windows and 257 of the top's 1,281,
  as the sign-off command does for large dies. Current density is not judged, since the kit states
  no limits.
- Two bench checks run the core clock at 20 ns to reach crossing races that
  the nominal clock hides. The top's first block after a lock is not
  delivered, as the interface specifies.


## Building and testing

| command | what it does |
|---|---|
| `make kit` | removes the withdrawn register file's views from the installed ASAP7 platform (run once) |
| `make ci` | the test command: self-tests of the project's checks, the case files, the four-state reset check, the function checks of the sign-off command at both levels and both grades, the partition's flow through global placement (at 1.2 GHz) with its equivalence proof, the early sign-off of both levels at both grades, the floorplan check and the withdrawn-macro check (about 12 minutes) |
| `make bench` | both testbenches in Verilator |
| `make part-final part-views` | the partition to GDS and its abstract and timing views |
| `make top-gds top-views` | the top to GDS, merged with the partitions, and the block's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |
| `make handoff` | every view of the block and the partition, the hand-off constraints of each mode, the pin order and the kit set-up script in `build/handoff/`, with a manifest |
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
