set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir
if {![info exists stage]} {
    set stage [file rootname [file tail $::env(STAGE_OUT)]]
}

# cells and Vt share, taps and fill aside
set counts [dict create LVT 0 SLVT 0 other 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    }
}

set summary [open $report_dir/$stage.summary w]
foreach channel [list stdout $summary] {
    puts $channel [format "stage %s" $stage]
    puts $channel [format "cells %d (LVT %d, SLVT %d, other %d), SLVT share %.1f%%" $cells \
        [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts other] \
        [expr {100.0 * [dict get $counts SLVT] / $cells}]]
    puts $channel [format "cell area %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area $tap_area $core_area [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
    puts $channel [format "setup wns %.1f ps, tns %.1f ps (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/$stage.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt
check_setup -verbose > $report_dir/$stage.check_setup.rpt
