Hand-off constraints and their read-back
========================================

The committed constraints cannot go to the chip team as they are. They pick
their mode from the environment, and they take each port budget from the
mean clock arrival through a procedure of the sign-off command's installed
helper, which no other team has. ``make handoff-sdc`` therefore writes one
file a level and mode (``build/handoff/dmp_part/dmp_part_func.sdc`` and so
on) from the final database after the clock tree. The router's timer reads
the level's libraries of all three corners, the final database and its
parasitics, and the committed constraints with the mode set and the clock
tree marked as built, and writes back what it holds. Every port delay is
then a plain number against one register clock pin, the pin that the mean
arrival picked over SS, TT and FF:

.. code-block:: text

   set_input_delay 390.000000 -clock [get_clocks {clk}] -max -add_delay
       -reference_pin [get_pins {g_group[7].u_group.g_entry[6].line_data[23]$_SDFF_PP0_/CLK}] [get_ports {cr_data[0]}]

A latency folded into the number would hold at one corner only (the top's
mean arrival is 549 ps at SS and 357 ps at FF), so the reference pin stays.
The files carry no environment, path, ``source`` or Tcl of their own, and
the writer fails if one does. The driving cell loses the library name that
the writer adds, because that name belongs to the slow corner.

The hand-off files carry ``set_driving_cell`` (BUFx4_ASAP7_75t_L on every
input, clocks included) and ``set_load`` (8 fF at the partition, 5 fF at the
top). These are the drivers and loads of the sign-off configuration's port
entries, and without them the read-back does not give sign-off's figures.
The chip replaces both by its own context. The timing views are still
written without the driving cells, which would otherwise be counted into
their arcs.

Read back through the timer, the constraints equal sign-off's effective
constraints of the same mode and corner line for line, once the reference
pins are set aside. Sign-off picks its reference pin at each corner
separately. By sign-off's own latencies the hand-off pin of the top's core
clock lies 4.5 ps early at SS and 3.9 ps early at FF, that of its ring clock
within 0.8 ps, and both of the partition's within 0.1 ps.

Read-back
---------

``make handoff-sdc-check`` reads each file with the level's final netlist,
the libraries of one corner (the kit's, the register file's and, at the top,
the partition's view of that corner) and parasitics. Each level, mode and
corner is read twice, once with the level's own parasitics, as handed off,
and once with those that sign-off extracted, which leaves the constraints as
the only difference. The constraints as the timer then holds them must equal
sign-off's effective constraints but for the reference pins. The figures are
compared with the worst setup and hold in the report of the release sign-off
run (commit f2adc20), whose layout inputs are first checked against the
current build by their hashes. The sign-off figures come from the sign-off
command. The project copies none of its checks, so the read-back only
compares figures and constraints and judges no slack on its own.

The tolerance is 5 ps with sign-off's parasitics, which covers the 4.5 ps of
the reference pin. With the level's own parasitics it is 20 ps. The router
extracts them without the via resistances that sign-off sets, and with them
the same timer reads the top's mean clock arrival at SS 16 ps earlier (533
against 549 ps). The reset's release, bounded by a delay that ignores the
capture clock, gains nearly all of it (17.8 ps). A missing figure, an unparsed
read-back or a sign-off report of another layout fails the check. The
self-test (``make handoff-sdc-check-selftest``) cuts the partition's core
clock by 100 ps in a copy of its functional file, and the check fails on
the four read-backs of that file, on the constraints and on the figures:

.. code-block:: text

   handoff-sdc: FAIL dmp_part func SS signoff: 1 constraint lines differ from sign-off's
   handoff-sdc: FAIL dmp_part func SS signoff: setup -38.4 ps (sign-off 61.6), hold 28.7 ps (sign-off 30.2), tolerance 5 ps
   handoff-sdc: FAIL 4 of 16 read-backs differ from sign-off
   expect_fail: PASS 'make --no-print-directory handoff-sdc-check ...' failed as it should

Figures in ps, from ``make handoff-sdc-check`` on the current build, whose
final layouts and partition views are those of commit f2adc20. Paths into and
out of the register files rest on their typical-only view, so figures on
such paths are estimates.

======== ===== ====== ========== ======== ======== ========= ========= ===== =====
level    mode  corner parasitics sign-off sign-off read-back read-back diff  diff
                                 setup    hold     setup     hold      setup hold
======== ===== ====== ========== ======== ======== ========= ========= ===== =====
dmp_part func  SS     own        61.6     30.2     54.9      26.7      -6.7  -3.5
dmp_part func  SS     sign-off   61.6     30.2     61.6      28.7      0.0   -1.5
dmp_part func  FF     own        333.3    10.5     330.7     10.6      -2.6  0.1
dmp_part func  FF     sign-off   333.3    10.5     333.4     10.5      0.1   0.0
dmp_part shift SS     own        812.3    30.2     810.0     26.7      -2.3  -3.5
dmp_part shift SS     sign-off   812.3    30.2     812.3     28.7      0.0   -1.5
dmp_part shift FF     own        889.9    10.5     888.9     10.6      -1.0  0.1
dmp_part shift FF     sign-off   889.9    10.5     889.9     10.5      0.0   0.0
dmp_top  func  SS     own        140.4    29.9     150.5     30.6      10.1  0.6
dmp_top  func  SS     sign-off   140.4    29.9     145.3     29.9      4.9   0.0
dmp_top  func  FF     own        346.2    13.3     341.1     13.8      -5.1  0.5
dmp_top  func  FF     sign-off   346.2    13.3     342.1     13.3      -4.1  0.0
dmp_top  shift SS     own        140.4    18.1     158.2     27.3      17.8  9.1
dmp_top  shift SS     sign-off   140.4    18.1     145.3     14.0      4.9   -4.1
dmp_top  shift FF     own        433.4    2.1      448.4     8.4       15.0  6.3
dmp_top  shift FF     sign-off   433.4    2.1      437.5     -1.6      4.1   -3.7
======== ===== ====== ========== ======== ======== ========= ========= ===== =====

Two timer matters
-----------------

The read-back runs in the open timer that sign-off itself runs. The router's
timer takes a reference pin at its early arrival for setup at an output,
where sign-off's takes the late one, and it read the top's functional setup
at FF 36 ps below sign-off (310.2 against 346.2 ps).

Shift mode holds ``scan_en`` high, and with the kit's own sequential
libraries the timer then disables every clock gate's arc from clock to gated
clock, whose condition names that pin, so the gated registers lose their
clock. Sign-off times with copies of those libraries without the conditions,
and the read-back takes the project's own copies, which make writes under
the build folder without the same condition (first it took sign-off's
copies, found at parse time, which a clean build does not yet have, and the
first release run failed this check on the top's shift mode for that
reason). With the kit's own files
(``make handoff-sdc-check HANDOFF_LIBERTY=kit HANDOFF_CHECK=build/handoff_check/kit``)
the top's shift mode failed the comparison:

.. code-block:: text

   handoff-sdc: FAIL dmp_top shift SS signoff: setup 784.7 ps (sign-off 140.4), hold 37.8 ps (sign-off 18.1)
   handoff-sdc: FAIL dmp_top shift FF signoff: setup 873.6 ps (sign-off 433.4), hold 14.7 ps (sign-off 2.1)

The reset's release and the scan inputs of the gated spine registers were not
timed at all. The chip team must time shift mode with clock-gate arcs that
carry no condition, or it will see the same. The project's flat timing read
shift mode with the kit's own files too. It now reads copies of the
sequential libraries without the gate's condition (``make flat-timing``),
and its four figures stayed as they were (shift setup +775.0 ps at the slow
corner, hold +10.6 ps at the fast one), because it times paths between
registers only and none of the gated registers' paths is among its worst.

Open points
-----------

With the hand-off reference pin, the top's shift-mode hold at FF reads
-1.6 ps with sign-off's parasitics (scan_in[2] into a spine register), where
sign-off read +2.1 ps with its own pin 3.9 ps later. That input has under
4 ps of hold margin at FF, less than the spread between reference pins, so
the chip's own hold repair must cover it. The port reference rests on the
router's timer and the flow's parasitics. A pin picked on sign-off's
parasitics would sit nearer sign-off's, but the hand-off would then depend
on a sign-off run. The exceptions in the hand-off files lose the comments
that give their reasons, which stand in the committed constraints. TT was
not read back.

Hand-off folder
---------------

``make -n handoff`` lists every stage from synthesis on, because a dry run
cannot run the content stamps and takes each as changed. Every stamp still
matched its files (``sha256sum -c``), and with the stamps held as old the
dry run rebuilt nothing under ``build/part`` or ``build/top``. The top's
views were older than the final database until ``make top-views`` rebuilt
them (run record of the timing-model check). ``make handoff`` itself was not
run. The 21 files and
``MANIFEST.tsv`` were written by ``make build/handoff/MANIFEST.tsv`` with
every upstream database and view held as old (``-o``), which writes under
``build/handoff`` only. The manifest's commit carries ``-dirty`` for
changes to tracked files only.
