set corner $::env(INSERTION_CORNER)
set mode $::env(INSERTION_MODE)

foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)

# the partition alone, or the top with each copy of the partition under its
# instance path
foreach netlist $::env(INSERTION_NETLISTS) {
    read_verilog $netlist
}
set top $::env(INSERTION_TOP)
link_design -hier $top

set ::clock_tree_built 0
set ::env(DMP_MODE) $mode
read_sdc $::env(INSERTION_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]

read_spef $::env(INSERTION_SPEF)
set copies [expr {$top eq "dmp_top" ? 8 : 0}]
for {set p 0} {$p < $copies} {incr p} {
    read_spef -path u_part$p $::env(INSERTION_PART_SPEF)
}

# latency from the pin's ideal edge without the derate, as the clock tree
# arcs of the timing models give it
unset_timing_derate

proc summary {clock group pins} {
    global corner mode
    if {![llength $pins]} {
        error "insertion: no $group clock pins on $clock"
    }
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "INSERTION %s %s %s %s %d %.1f %.1f %.1f" $mode $corner $clock $group [llength $pins] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}

foreach clock {clk ring_clk} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set where [expr {[regexp {^u_part([0-9])/} $name -> p] ? "part$p" : "own"}]
        set kind [expr {[get_property [$pin instance] ref_name] eq $::env(MACRO_NAME) ? "regfile" : "flop"}]
        dict lappend groups $where.$kind $pin
        if {$where ne "own"} {
            dict lappend groups parts.$kind $pin
        }
    }
    foreach group [lsort [dict keys $groups]] {
        summary $clock $group [dict get $groups $group]
    }
}
puts "insertion: done $mode $corner"
