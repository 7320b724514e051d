set_cmd_units -time ns -capacitance fF -resistance kohm

# every hold end within reach of the minimum delays under study
set reach [expr {[info exists ::env(HOLD_REACH)] ? $::env(HOLD_REACH) : 0.1}]
report_checks -path_delay min -slack_max $reach -group_path_count 1000000 -endpoint_path_count 1 \
    -format full -fields {input_pins fanout} -digits 5 > hold_ends.rpt
puts "hold budget: [llength [sta::find_timing_paths -path_delay min -slack_max $reach -group_path_count 1000000 -endpoint_path_count 1]] ends"
