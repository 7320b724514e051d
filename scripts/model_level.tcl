foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_DB)

# the view's own constraints in the model's mode, with port delays taken
# from the ideal clock edge at the pin, which is where the model's arcs start
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(DMP_MODE) $::env(MODEL_MODE)
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# arcs hold no uncertainty, and the model was written with no load outside
# its pins
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]

source [file join [file dirname [info script]] model_figures.tcl]

# insertion without the derate, as the clock tree arcs of the model hold it;
# flip-flops and macros (register files, or partitions at the top) apart
unset_timing_derate
set db [ord::get_db]
foreach clock $::env(MODEL_CLOCKS) {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[[$db findMaster [get_property [$pin instance] ref_name]] isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops]} {
        error "model: $clock reaches no flip-flop"
    }
    foreach {group pins} [list flop $flops macro $macros] {
        if {![llength $pins]} {
            continue
        }
        set early [lmap pin $pins {get_property $pin arrival_min_rise}]
        set late [lmap pin $pins {get_property $pin arrival_max_rise}]
        figure $clock ${group}_insertion_min [tcl::mathfunc::min {*}$early]
        figure $clock ${group}_insertion_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        figure $clock ${group}_insertion_max [tcl::mathfunc::max {*}$late]
    }

    # every sink, the macros' own clock tree arcs included
    unset -nocomplain report
    with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 2]
    set rising [string range $report [string first "rise -> rise" $report] end]
    if {[string first "Clock $clock\n" $report] < 0
        || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $rising -> early late]} {
        error "model: no latency for $clock in\n$report"
    }
    figure $clock sink_insertion_min $early
    figure $clock sink_insertion_max $late
}
puts "model: level figures done"
