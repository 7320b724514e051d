set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set style {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 5 -sort_by_slack}

set_cmd_units -time ns -capacitance fF -resistance kohm

report_checks -path_delay max -group_path_count $count {*}$style > setup.rpt
report_checks -path_delay min -group_path_count $count {*}$style > hold.rpt

# register files: read paths start at their clock pins, write paths end at
# their data pins; both carry the derate of the typical-only view
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
if {[llength $macros]} {
    report_checks -path_delay max -from $macros -group_path_count 3 {*}$style > setup_from_macro.rpt
    report_checks -path_delay max -to $macros -group_path_count 3 {*}$style > setup_to_macro.rpt
    report_checks -path_delay min -from $macros -group_path_count 3 {*}$style > hold_from_macro.rpt
    report_checks -path_delay min -to $macros -group_path_count 3 {*}$style > hold_to_macro.rpt
}
puts "worst paths: [llength $macros] register files"
