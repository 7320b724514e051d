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

### Release 1.1

Release 1.1 is commit 2193249. A clean checkout of it, beside the locked
limits and testbenches and with an empty build folder, gave SIGNOFF PASS
for `dmp_part` and `dmp_top` in `make signoff` and again in `signoff run
--release` at both levels with nothing open, every own check passed, and
`make handoff` built the hand-off views (run record release 3).

Release 1.1 recovers hold cells after release 1.0, with the layout's timing
correlated to sign-off's. The RTL is unchanged (frozen at commit 5ca3259),
and so are the port budgets, uncertainties, OCV, corners and the locked
limits. The routed stages now take their parasitics from sign-off's
extractor with its settings, the layout's timer times gate inputs as
sign-off does, every stage repairs hold to a 3 ps margin derived from the
correlation (specification, Budgets, Layout hold margins), and the top has a
repair stage on its extracted wires (run records corr_1 and hold_1).

Both levels give SIGNOFF PASS in whole runs with `--record` and in
`--release` runs on the release 1.1 layouts, with nothing open.

| target | requirement | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 ps, 30 ps uncertainty | partition +61.9 ps, top +157.1 ps (release 1.0: +61.6, +140.4) | sign-off slack |
| hold at SS and FF | 8 ps uncertainty | partition +10.4 ps, top +6.0 ps (FF, both modes, a scan hop) | sign-off slack |
| flat timing across the hierarchy (setup / hold) | met in both modes | func +61.8 / +24.1 ps at SS, +436.6 / +6.0 ps at FF; shift +808.3 / +24.1 ps at SS, +888.1 / +6.0 ps at FF | `make flat-timing` |
| layout timing against sign-off | every path class within 3 ps, or its cause | register classes within 1.0 ps (partition) and 0.2 ps (top); port classes differ by the reference register's arrival, on the safe side for hold | `make correlate-part correlate-top` |
| hold cells | top at most 2,900 | top 1,732 (release 1.0: 5,780); partition 1,022 (1,150); block 9,908 (14,980) | `make hold-cells-top hold-cells-part` |
| ring clock | 100 MHz, asynchronous | timed in both modes; crossings listed and proved by structure | sign-off crossings, constrained |
| port budgets | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 22.3 ps (top), 2.0 ps (partition) | sign-off sdc, slack, clocks |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off slack |
| full scan, clock gating | every flip-flop in a chain | 81 chains, every one shifts a pattern through | `make scan-shift-part scan-shift-top` |
| SLVT share | at most 28% | final netlists: partition 2.04%, top 5.11% (release 1.0: 2.06%, 4.62%) | `make vt-share-part vt-share-top` |
| outline | 69.12 x 178.2 um and 606 x 205 um, fixed at RTL freeze | 12,317 um2 and 124,230 um2 | sign-off goals |
| utilization | partitions start at 54% | 55.3% placed, 57.5% final | `make check-floorplan-part`; sign-off placement |
| channels | at most 12 um | 6.624 um | `make check-floorplan-top` |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition M2 to M6, top M2 to M7, M8 and M9 power only | sign-off routing; floorplan check |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.19%, top 0.49% (0.68% in all) | sign-off ir (estimate: typical-only register file) |
| power | | partition 28.96 mW, block 251.0 mW on the workload, 359 mA a rail (release 1.0: 28.81, 250.2, 357) | sign-off power (estimate) |
| area | | standard cells 4,845.2 um2 (partition), 4,324.8 um2 (top), 43,086 um2 block (release 1.0: 4,824.6, 4,593.1, 43,190) | sign-off placement |
| throughput | 32 symbols a cycle | 32 (top), 4 a partition | testbenches, workload run |
| read latency | at most K + 6 = 14 cycles | 13 (K + 5) | partition testbench |
| withdrawn 128x64 macro | in no netlist, and the build fails on it | none in any netlist; a bank of the partition or an instance in the top on it stops that level's netlist build | `make check-withdrawn`; sign-off faults |
| cells | planned size in the specification (estimates 26,000, 13,000 and 221,000) | synthesized 24,672 and 18,514; placed 27,731 and 26,422; 248,270 placed in all | sign-off size and placement; `make size-units` |
| clock | balanced trees | flip-flop skew 56.4 ps (partition), 37.1 ps (top) at SS; `clk` reaches every register 474.0 to 570.9 ps after the pin at SS | `make clock-part clock-top clock-insertion` |
| timing models | within the larger of 5% and 10 ps of each level's own timing | largest difference 0.6 ps (partition), 2.0 ps (block) at SS, TT and FF | `make model-check` |
| hand-off constraints | give sign-off's worst setup and hold, and every port meets hold | within 1.0 ps on the flow's and on sign-off's parasitics at SS, TT and FF; worst hold +6.0 ps | `make handoff-sdc-check` |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 28/30 and 18/20; top 100% / 98.9%, 29/30 and 20/20 | sign-off coverage, mutants |

Every figure above comes from the release run of commit 2193249 (its
sign-off runs and own checks), whose layouts are byte-equal to those of the
whole sign-off runs with `--record` before it. The run table is
`runs/runs.csv`, the sign-off figures are recorded in `runs/signoff.csv`,
and each run that decided something has a record in `runs/`.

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
- The partition's write-mask net (64 register-file pins) reads up to 6.7 ps
  less hold and 7.0 ps more setup in the layout's timer than at sign-off.
- 418 of the top's 1,732 hold cells lie on the paths from the partitions'
  outputs, at ends that sign-off reads at 0 to 15 ps before repair: the
  clock-tree stage repairs on placement estimates, which read those ends
  below the 3 ps margin. The partition's `cr_` hold cells rose from 123 to
  173 with the 3 ps input offset.
- Flip-flop skew rose to 56.4 ps (partition) and 37.1 ps (top) at SS, from
  49.0 and 18.5 ps; the sign-off clock checks pass.
- Power, drop and every path into or out of the register files rest on the
  kit's typical-only register-file view with a 10% derate, so they are
  estimates.
- The timing models are written in functional mode only. A Liberty arc
  cannot hold the one-period release bound of `rst_n` and `ring_rst_n`, so
  the block's model has no check at those pins, and the chip's constraints
  must apply the bound there, as the hand-off constraints do.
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
| `make ci` | the test command: self-tests of the project's checks, the case files, the four-state reset check, the function checks of the sign-off command at both levels, the partition's flow through global placement with its equivalence proof, the early sign-off of both levels, the floorplan check and the withdrawn-macro check (about 12 minutes) |
| `make bench` | both testbenches in Verilator |
| `make part-final part-views` | the partition to GDS and its abstract and timing views |
| `make top-gds top-views` | the top to GDS, merged with the partitions, and the block's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks |
| `make handoff` | every view of the block and the partition, the hand-off constraints of each mode, the pin order and the kit set-up script in `build/handoff/`, with a manifest |
| `make pictures` | the floorplan pictures of both levels from the final GDS |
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
