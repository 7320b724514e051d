# every corner of the hand-off views, so that the port reference picked
# below sits near the mean clock arrival at each of them
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(HANDOFF_${corner}_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the constraints as the flow reads them after the clock tree, at the
# caller's grade; a mode left in the caller's environment by a sign-off run
# would win over DMP_MODE
if {![info exists ::env(DMP_CORE_PERIOD)]} {
    puts "handoff_sdc: FAIL no core period given for $::env(HANDOFF_OUT)"
    exit 1
}
set grade_period $::env(DMP_CORE_PERIOD)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(DMP_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]

# the timer writes back what it holds: each port delay as a number against
# the register clock pin that the mean arrival picked
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $out.raw

# the driving cell loses its library, which names one corner, so that each
# corner's session takes its own; the register file's derate, written once
# for each corner's copy of its library, is kept once
set handle [open $out.raw]
set lines [split [string trimright [read $handle]] \n]
close $handle
set kept [list "# $::env(HANDOFF_DESIGN) constraints, mode $::env(HANDOFF_MODE), core period $grade_period ps, written by the timer from the final database after the clock tree" \
    "# times in ps and capacitances in fF, the units of the kit's libraries"]
set seen {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    lappend kept $line
}
set text [join $kept \n]

# nothing of this machine or of the constraints' own Tcl may pass
foreach pattern {/opt/ /work/ /var/ /tmp/ /home/ env( source proc foreach at_mean_arrival -library} {
    if {[string first $pattern $text] >= 0} {
        puts "handoff_sdc: FAIL $out holds '$pattern'"
        exit 1
    }
}
foreach command {create_clock set_input_delay set_output_delay set_load set_driving_cell set_timing_derate} {
    if {![regexp -line "^$command " $text]} {
        puts "handoff_sdc: FAIL $out has no $command"
        exit 1
    }
}

# the functional core clock carries the grade's period
if {$::env(HANDOFF_MODE) eq "func"} {
    if {![regexp -line {^create_clock -name clk -period (\S+) } $text -> period]
        || abs($period - $grade_period) > 0.001} {
        puts "handoff_sdc: FAIL $out has no core clock of $grade_period ps"
        exit 1
    }
}
set handle [open $out w]
puts $handle $text
close $handle
file delete $out.raw
puts "handoff_sdc: wrote $out, [llength $kept] lines"
