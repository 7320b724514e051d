# The layout's own timing of a final database, as its stages time it (both
# corners in one session, the flow's extraction), in a sign-off mode, with
# the slack of every end written out for the correlation against sign-off.
#   CORR_LEVEL  part or top
#   CORR_MODE   func or shift (the constraints' sign-off modes)
#   CORR_DB     the final database
#   CORR_SPEF   parasitics to read; "extract" extracts as the flow does
#   CORR_OUT    folder of the end lists (setup.slow.tsv, hold.fast.tsv)
set level $::env(CORR_LEVEL)
set mode $::env(CORR_MODE)
set out $::env(CORR_OUT)
file mkdir $out

# the constraints read their mode from the sign-off variable first
set ::env(SIGNOFF_MODE) $mode
set ::env(STAGE_IN) $::env(CORR_DB)
set ::env(STAGE_OUT) $out/correlate.odb
set ::env(CLOCK_TREE_BUILT) 1
set ::clock_tree_built 1
source flow/$level/open.tcl
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [expr {$level eq "part" ? $::env(PART_SDC) : $::env(TOP_SDC)}]
set_propagated_clock [all_clocks]

# trial settings of the timer and the extraction, before either runs
if {[info exists ::env(CORR_TRIAL)]} {
    eval $::env(CORR_TRIAL)
}

if {$::env(CORR_SPEF) eq "extract"} {
    if {[info exists ::env(CORR_EXTRACT_ARGS)]} {
        set extract_args $::env(CORR_EXTRACT_ARGS)
    } else {
        set extract_args {}
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_args
    write_spef $out/flow.spef
    read_spef $out/flow.spef
} else {
    read_spef $::env(CORR_SPEF)
}

# one line an end: side, check, port or not, slack in ns, end, start
proc name {object} {
    if {$object in {NULL {}}} {
        return ""
    }
    return [sta::get_full_name $object]
}
proc write_ends {file side corner} {
    set channel [open $file w]
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [$end slack]
        if {$slack > 1e10 || $slack < -1e10} {
            continue
        }
        puts $channel [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
            [format %.6f [expr {$slack * 1e9}]] [name [$end pin]] [name [get_property $end startpoint]]] \t]
        incr count
    }
    close $channel
    puts "correlate: $::level $::mode $side $corner $count ends, worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"
}
set ::mode $mode
set ::level $level
write_ends $out/setup.slow.tsv max slow
write_ends $out/hold.fast.tsv min fast
puts "correlate: done"
