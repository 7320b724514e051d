Cell counts by unit
===================

The signed-off block places 252,121 cells against the estimate of about
221,000. Each partition places 27,714 against 26,000, and the top's own cells
are 30,409 against 13,000. K stays 8. The specification's planned size was
corrected to these counts, and the design was neither padded nor cut.

``python3 scripts/unit_cells.py`` (with ``--detail`` for the cell kinds)
counted the synthesized netlists and the final DEFs of the layouts built at
commit f2adc20. Their SHA-256 sums equal the inputs listed in both sign-off
reports. The placed totals equal the placement check's ``placed_cells``
figures, which leave out fillers, decaps, tap and edge cells and macros.

.. code-block:: text

   block, eight partitions and the top: 215,890 synthesized, 252,121 placed
   unit_cells: part 115 unnamed cells reach several units or none, 71 removed by layout
   unit_cells: top 618 unnamed cells reach several units or none, 31 removed by layout
   dmp_part size/cells: 24662 cells (at most 78000), buffers and ties aside; 52000 planned
   dmp_top size/cells: 18503 cells (at most 39000), buffers and ties aside; 26000 planned
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000

Registers, clock gates and macros keep their RTL path in the flat
netlists, and the top's spine logic keeps its lane group. Every other
synthesized cell was given to the unit whose registers, gates, macros or
output ports it drives through other unnamed cells, and where that was
several units or none, to the unit that drives it. Cells added by layout were
sorted by the names that the flow and the router give them. A second pass
with each register's own name in place of its unit gave the figures a lane
and an engine below.

========================== ======== =========== ======= =============
unit                       estimate synthesized placed  placed off by
========================== ======== =========== ======= =============
partition, front end       6,000    7,548       7,495   +25%
partition, buffer          2,500    962         959     -62%
partition, merge engines   10,000   12,571      12,566  +26%
partition, output stage    5,000    2,709       2,708   -46%
partition, ring node       1,000    868         868     -13%
partition, added by layout 3,000                3,113   +4%
partition, total           26,000   24,672      27,714  +6.6%
top, spine registers                6,594       6,594
top, aligner                        11,510      11,489
top, ring nodes                     400         400
top, added by layout                            11,926
top, total                 13,000   18,514      30,409  +134%
block                      221,000  215,890     252,121 +14%
========================== ======== =========== ======= =============

The partition's units (plan sum 27,500) differ in opposite directions. The
front end is 1,832 cells a lane, of which the metric stage's three 10 x 8
bit products and saturation take 593 (122 adder cells) and the distance,
comparison and ranking stages about 930 besides 313 flip-flops. Each merge
engine is about 730 cells with 252 flip-flops. Its row and list registers,
their selects and the row-head compare take 610, because every row bit loads,
shifts or holds and every list bit holds in a load cycle, and the rows add 97
inverters. The output stage selects one-hot (one and-or of eight inputs a
bit) and normalizes with 4 x 6 bit products, 2,709 cells in all. The buffer's
logic is 214 flip-flops, a four-way read select and 17 clock gates, since the
register files are macros. The ring node and core link are 254 flip-flops
with a load select and an inverter each.

The flip-flops that the flow may use have an inverted output only, and
synthesis keeps each register's polarity, so the partition has 5,099 inverters
for 6,975 flip-flops and the top 2,768 for 6,858. At the top the flip-flops
are as planned. The excess is the reset-to-zero gate in front of every data
bit (3,584 in the delay lines, 1,792 at the output registers, 512 at the input
registers), the tap select (1,646 and-or cells) and the output inverters
(1,792 at the ``dec_data`` pins, 512 at the partitions' inputs). Layout then
adds 11,926 cells that no estimate held: 5,780 hold cells (1,546 before the
input registers, 2,230 before the output registers, 1,116 before the ``dec_``
pins), 2,496 port buffers, 2,703 repair buffers and a clock tree of 918.

The partition's layout additions, 3,113, are close to the 3,000 planned for
hold and scan, but only 1,150 are hold cells. Of these, 236 reach the register
files' inputs and 188 reach scan inputs. The rest is a clock tree of 421,
362 port buffers, 1,060 repair cells and 111 ties.

Not checked: the rule for cells that drive several units is a choice, and it
moves 115 cells of the partition and 618 of the top. The register-name pass
gives logic shared by two registers of one unit to the register that drives
it, so the per-stage figures of a lane are approximate. The cause of the hold
cells before the top's output registers, on the paths from the partitions, was
not traced. The generator has no make target and no self-test target. It was
seen to fail, through ``scripts/expect_fail.sh``, on a missing netlist, on a
DEF whose component count disagrees with its header and on a layout cell that
no rule names (bad inputs in the build folder). The units' sum check fails
only on an error in the script's own rules.
