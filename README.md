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

### Release 1.0

Release 1.0 is commit 1447138. A clean checkout of it, beside the locked
limits and with an empty build folder, gave SIGNOFF PASS for `dmp_part` and
`dmp_top` in `make signoff` and again in `signoff run --release` at both
levels with nothing open, every own check passed, and `make handoff` built
the hand-off views (run record release 2).

Both levels sign off, with nothing open. The locked limits hold the
outlines fixed at RTL freeze as goals, and the pending list is empty. The
RTL is frozen at commit 5ca3259. Before the release, the whole run with
`--record` and the release run passed at both levels on commit 69c1abf
(run record release bars 1).

| target | requirement | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 969.697 ps, 30 ps uncertainty | partition +61.6 ps, top +140.4 ps (reset release; first register path +154.0 ps) | sign-off slack; worst paths record |
| hold at SS and FF | 8 ps uncertainty | partition +10.5 ps, top +2.1 ps (shift, FF, `scan_in[2]`) | sign-off slack; worst paths record |
| flat timing across the hierarchy (setup / hold) | met in both modes | func +54.9 / +30.5 ps at SS, +434.9 / +10.6 ps at FF; shift +775.0 / +30.5 ps at SS, +869.1 / +10.6 ps at FF | `make flat-timing` |
| ring clock | 100 MHz, asynchronous | timed in both modes; crossings listed and proved by structure | sign-off crossings, constrained |
| port budgets | cr_ 390 ps in, dec_ 485 ps out, ring 4.5 ns | met; port skew 14.5 ps (top), 10.6 ps (partition) | sign-off sdc, slack, clocks |
| modes | func and shift at 100 MHz | both timed at SS, TT and FF | sign-off slack |
| full scan, clock gating | every flip-flop in a chain | 81 chains, every one shifts a pattern through | `make scan-shift-part scan-shift-top` |
| SLVT share | at most 28% | partition 2.3%, top 1.3% | `make vt-share-part vt-share-top` |
| outline | 69.12 x 178.2 um and 606 x 205 um, fixed at RTL freeze | 12,317 um2 and 124,230 um2 | sign-off goals |
| utilization | partitions start at 54% | 55.2% placed, 57.4% final | `make check-floorplan-part`; sign-off placement |
| channels | at most 12 um | 6.624 um | `make check-floorplan-top` |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | partition M2 to M6, top M2 to M7, M8 and M9 power only | sign-off routing; floorplan check |
| static drop | 2.5% a rail: 0.8% partition, 1.7% top | partition 0.24%, top 0.48% (0.72% in all) | sign-off ir (estimate: typical-only register file) |
| power | | partition 28.8 mW, block 250 mW on the workload, 357 mA a rail | sign-off power (estimate) |
| throughput | 32 symbols a cycle | 32 (top), 4 a partition | testbenches, workload run |
| read latency | at most K + 6 = 14 cycles | 13 (K + 5) | partition testbench |
| withdrawn 128x64 macro | in no netlist, and the build fails on it | none in any netlist; a bank of the partition or an instance in the top on it stops that level's netlist build | `make check-withdrawn`; sign-off faults |
| cells | planned size in the specification (estimates 26,000, 13,000 and 221,000) | synthesized 24,672 and 18,514; placed 27,714 and 30,409; 252,121 placed in all, 5,780 of them hold cells at the top | sign-off size and placement; `make size-units` |
| clock | balanced trees | flip-flop skew 49.0 ps (partition), 18.5 ps (top) at SS; `clk` reaches every register 438.8 to 538.6 ps after the pin at SS | `make clock-part clock-top clock-insertion` |
| timing models | within the larger of 5% and 10 ps of each level's own timing | largest difference 0.4 ps (partition), 1.3 ps (block) at SS, TT and FF | `make model-check` |
| hand-off constraints | give sign-off's worst setup and hold | within 4.9 ps on sign-off's parasitics, 17.8 ps on the flow's | `make handoff-sdc-check` |
| testbench quality | 90% lines and branches, 26 of 30 and 14 of 20 mutants | partition 100% / 98.3%, 28/30 and 18/20; top 100% / 98.9%, 29/30 and 20/20 | sign-off coverage, mutants |

Every figure above comes from the release run of commit 1447138 (its
sign-off runs and own checks), whose layouts equal those first built at
commit f2adc20. The
run table is `runs/runs.csv`, the sign-off figures are recorded in
`runs/signoff.csv`, and each run that decided something has a record in
`runs/`.

### Open points and weaknesses

- The top's shift-mode hold at FF has 2.1 ps at `scan_in[2]`. With the
  hand-off constraints, whose port reference is one register for all
  corners, that input reads -1.6 ps, so the chip's hold repair must cover
  it. The layout's timer read that end above its 15 ps hold margin when it
  repaired hold after global routing, and +8.1 ps on the final parasitics,
  so no hold cell was added there.
- The flow extracts its parasitics without the via resistances that the
  sign-off extraction sets. The handed-off SPEF and the timing models built
  from it read the top's clock 16 ps earlier at SS than sign-off does, and
  the hand-off constraints' read-back on them differs from sign-off by up to
  17.8 ps. Matching the extraction changes the partition's views and so
  restarts the top's layout, which was not done for this release.
- The top has 5,780 hold cells, because every port budget has a minimum
  delay of 0 ps against the mean clock arrival. About 2,900 of them stand on
  scan hops and partition outputs only for the layout's 15 ps hold margin,
  where sign-off reads more slack than the layout's timer. A chip minimum of
  40 ps would free about 1,700 of the port cells (integration notes).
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

`build/` holds every result and is never committed. The tools are the
sign-off command `signoff` (1.6d), the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD (stage pictures, clock and read-back timing),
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
