# one corner and one mode a session, as sign-off times them
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)

# the top's netlist and the partition's, linked into one flat design
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -hier dmp_top

set ::clock_tree_built 1
set ::env(DMP_MODE) $mode
read_sdc $::env(TOP_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]

# port budgets count from the mean clock arrival at the top's own
# registers, which the top's sign-off measures; read flat, the mean would
# take in every partition's flops, so only paths between registers, within
# and across the partitions, are judged here
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# the register files inside the partitions have a typical view only, so they
# take twice the derate, as in the partition's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# each copy of the partition gets its own parasitics under its instance path
read_spef $::env(FLAT_TOP_SPEF)
for {set p 0} {$p < 8} {incr p} {
    read_spef -path u_part$p $::env(FLAT_PART_SPEF)
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

report_checks -path_delay max -group_path_count 10 -format end > $out.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out.hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out.hold.rpt

set summary [format "flat %s %s setup wns %.1f ps tns %.1f ps hold wns %.1f ps" $mode $corner $setup $tns $hold]
set handle [open $out.summary w]
puts $handle $summary
close $handle
puts $summary
if {$setup < 0 || $hold < 0} {
    puts "flat: FAIL $mode $corner"
    exit 1
}
