set ::clock_tree_built 1
source flow/top/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# the layout's own view of the port paths at the fast corner, beside sign-off's
set style {-path_delay min -corner fast -format end -group_path_count 5}
puts "flow view: scan inputs"
report_checks {*}$style -from [get_ports scan_in*]
puts "flow view: carrier-recovery inputs"
report_checks {*}$style -from [get_ports cr_*]
puts "flow view: decoder outputs"
report_checks {*}$style -to [get_ports dec_*]
puts "flow view: partition outputs"
report_checks {*}$style -from [get_cells u_part*]
puts "flow view: scan_in\[2\]"
report_checks -path_delay min -corner fast -from [get_ports {scan_in[2]}] -format full_clock_expanded -fields {input_pins} -digits 2
puts "flow view: worst [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
