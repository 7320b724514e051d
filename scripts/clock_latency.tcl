package require json

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CLOCK_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
if {[file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    puts "clock: no parasitics at $::env(CLOCK_SPEF), wires are estimated from placement"
    estimate_parasitics -placement
}

set ::env(DMP_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# latency is read without the OCV derate, so the skew is the tree's own spread
unset_timing_derate

set handle [open $::env(CLOCK_TARGETS)]
set targets [dict get [json::json2dict [read $handle]] clock]
close $handle

set db [ord::get_db]
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]

    # mean over the level's own flip-flops
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        if {[[$db findMaster [get_property [$pin instance] ref_name]] isBlock]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        error "clock: $name reaches no flip-flop"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # minimum, maximum and skew over every sink, the macros' own latency
    # included, on the rising edge that the registers use
    unset -nocomplain report
    with_output_to_variable report [list report_clock_latency -clocks $name -include_internal_latency -digits 2]
    set start [string first "Clock $name\n" $report]
    set rising [string range $report [string first "rise -> rise" $report [expr {max($start, 0)}]] end]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $rising -> minimum maximum]
        || ![regexp -line {^\s*([-0-9.]+)\s+skew\s*$} $rising -> skew] || $start < 0} {
        error "clock: no latency or skew for $name in\n$report"
    }

    puts [format "clock %s %s: every sink %.1f to %.1f ps, skew %.1f ps; %d flip-flops %.1f to %.1f ps, mean %.1f ps" \
        $name $corner $minimum $maximum $skew [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    # the bound holds the level's own flip-flops; macros and partitions are
    # clocked apart on purpose and timed with their own latency
    set flop_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $name $corner $flop_skew]
    puts [format "FIGURE clock_sink_skew_ps_%s_%s %.1f" $name $corner $skew]
    puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $name $corner $maximum]

    foreach {key figure} [list skew_ps $flop_skew insertion_ps $maximum] {
        if {![dict exists $targets $key $name]} {
            continue
        }
        set bound [dict get $targets $key $name]
        if {$figure > $bound} {
            puts [format "clock: FAIL %s %s %s %.1f ps above %s ps" $name $corner $key $figure $bound]
            set failed 1
        }
    }
}

if {$failed} {
    exit 1
}
puts "clock: pass $level $corner"
