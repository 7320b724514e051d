# one corner a session, as sign-off times them
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# the timer links a netlist only against the abstracts
read_lef $::env(TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# the hand-off constraints alone, with nothing of the flow around them
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# recovery, removal and clock-gating checks count in sign-off's worst slack
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out $::env(CHECK_OUT)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 2 > $out.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 2 > $out.hold.rpt

# the constraints as the timer now holds them, in sign-off's units
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $out.sdc

# rows are named by the sign-off run of the constraints' grade
set fields [list $::env(CHECK_RUN) $::env(CHECK_MODE) $::env(CHECK_CORNER) $::env(CHECK_PARASITICS)]
set handle [open $out.tsv w]
puts $handle [join [concat readback $fields [format %.3f $setup] [format %.3f $hold]] \t]
close $handle
puts [format "readback %s setup %.3f ps hold %.3f ps" $fields $setup $hold]
