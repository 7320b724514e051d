set cell $::env(MODEL_CELL)
set model $::env(MODEL_LIB)

# one instance of the model, its pins wired to ports of the same names
set handle [open $model]
set text [read $handle]
close $handle
set directions {}
set widths {}
foreach {match name index direction} [regexp -all -inline {pin\("(\w+)(?:\[(\d+)\])?"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    dict set directions $name $direction
    if {$index ne ""} {
        set widest [expr {[dict exists $widths $name] ? max([dict get $widths $name], $index) : $index}]
        dict set widths $name $widest
    }
}
if {![dict size $directions]} {
    error "model: no pins in $model"
}

set wrapper $::env(MODEL_WRAPPER)
set handle [open $wrapper w]
puts $handle "module ${cell}_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
    puts $handle "  $direction $range$name;"
}
puts $handle "  $cell u_model ([join [lmap name [dict keys $directions] {format .%s(%s) $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $model
read_verilog $wrapper
link_design ${cell}_wrapper

# the level's constraints as the next level up applies them: its 5% derate
# then falls on the model's delay arcs, which are written without it, and
# not on its checks, which carry it already
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(DMP_MODE) $::env(MODEL_MODE)
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]

source [file join [file dirname [info script]] model_figures.tcl]

# the clock tree arcs, as the next level reads them for its skew
foreach clock $::env(MODEL_CLOCKS) {
    unset -nocomplain report
    with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 2]
    set rising [string range $report [string first "rise -> rise" $report] end]
    if {[string first "Clock $clock\n" $report] < 0
        || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $rising -> early late]} {
        error "model: no clock tree arcs for $clock in\n$report"
    }
    figure $clock model_insertion_min $early
    figure $clock model_insertion_max $late
}
puts "model: model figures done"
