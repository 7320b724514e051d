# the partition port budgets as the flat layout uses them: for each port
# class, the delay outside the partition counted from the mean clock arrival
# at that partition's registers, as the partition's constraints count it
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -hier dmp_top

set ::clock_tree_built 1
set ::env(DMP_MODE) func
read_sdc $::env(TOP_SDC)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
read_spef $::env(FLAT_TOP_SPEF)
for {set p 0} {$p < 8} {incr p} {
    read_spef -path u_part$p $::env(FLAT_PART_SPEF)
}

set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
set uncertainty 30.0
set out [open $::env(PORT_PATHS_OUT) w]
puts $out "partition\tclass\tdirection\tpaths\tunreported\tregister_latency_ps\tworst_outside_ps\tlaunch_or_capture_latency_ps\tclock_to_output_ps\twire_and_cells_ps"

# mean clock arrival (midway between early and late) of every tenth
# register of the partition
proc mean_latency {partition} {
    set sum 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        set name [get_full_name $pin]
        if {![string match "$partition/*" $name]} continue
        if {[incr index] % 10} continue
        with_output_to_variable text {report_arrival -digits 6 $pin}
        set at [string first "(clk ^) r " $text]
        if {$at < 0} continue
        if {[scan [string range $text $at+10 end] %f:%f early late] == 2} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# launch clock latency, arrival at the launch register's output, arrival at
# the first (inputs) or last (outputs) point inside the partition, and slack
proc pin_path {pin partition} {
    with_output_to_variable text {report_checks -through $pin -path_delay max -fields {input_pins} -digits 3}
    set launch ""
    set first ""
    set inside ""
    set slack ""
    set data 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time] && $launch eq ""} {
            set launch $time
            set data 1
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set data 0
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            set slack $value
        }
        if {!$data || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time name]} continue
        if {$first eq "" && ![string match "*/CLK" $name]} {
            set first $time
        }
        if {[string match "$partition/*" $name] && ($inside eq "" || [string match "*output*" $::direction_now])} {
            set inside $time
        }
    }
    if {$launch eq "" || $first eq "" || $inside eq "" || $slack eq ""} {
        return ""
    }
    return [list $launch $first $inside $slack]
}

proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "port paths: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

foreach p {0 1 2 3 4 5 6 7} {
    set partition u_part$p
    set mean [mean_latency $partition]
    foreach {class direction pattern} {
        cr_data in cr_data* cr_control in {cr_valid cr_block_start} reset in rst_n
        dec_data out dec_data* dec_control out {dec_valid dec_block_start} cfg_ready out cfg_ready
    } {
        set ::direction_now [expr {$direction eq "out" ? "output" : "input"}]
        set pins {}
        foreach name $pattern {
            lappend pins {*}[get_pins $partition/$name]
        }
        # one pin at a time, from the timer's report of its worst path
        set worst -1e9
        set count 0
        set missing 0
        set worst_parts {}
        foreach pin $pins {
            set path [pin_path $pin $partition]
            if {$path eq ""} {
                incr missing
                continue
            }
            incr count
            lassign $path launch first inside slack
            if {$direction eq "in"} {
                set value [expr {$inside - $mean}]
                set parts [list [format %.1f $launch] [format %.1f [expr {$first - $launch}]] \
                    [format %.1f [expr {$inside - $first}]]]
            } else {
                # the required time at the partition's output as an
                # output delay from the partition's mean arrival
                set value [expr {$period + $mean - $uncertainty - ($inside + $slack)}]
                set parts [list - - -]
            }
            if {$value > $worst} {
                set worst $value
                set worst_parts $parts
            }
        }
        puts $out [join [list $partition $class $direction $count $missing [format %.1f $mean] [format %.1f $worst] {*}$worst_parts] "\t"]
        flush $out
    }
}
close $out
puts "port paths: $::env(PORT_PATHS_OUT)"
