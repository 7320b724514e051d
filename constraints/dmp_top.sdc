# mode: func, shift, or flow (func timing with the test pins left free, so
# that layout repairs the scan paths too)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(DMP_MODE)]} {
    set mode $::env(DMP_MODE)
} else {
    set mode func
}

# clocks; the core period is the grade's: 833.333 ps at 1.2 GHz, which the
# layout is built for, or 969.697 ps at 1.03125 GHz
if {[info exists ::env(DMP_CORE_PERIOD)]} {
    set core_period $::env(DMP_CORE_PERIOD)
} else {
    set core_period 833.333
}
set shift_period 10000.0
set ring_period 10000.0

if {$mode eq "shift"} {
    create_clock -name clk -period $shift_period [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
set test_pins [get_ports {test_mode scan_en}]
if {$mode eq "func"} {
    # functional mode holds scan off
    set_case_analysis 0 $test_pins
} elseif {$mode eq "shift"} {
    # shift mode holds scan on
    set_case_analysis 1 $test_pins
}

# port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# carrier-recovery input
set core_edge [at_mean_arrival clk]
set cr_inputs [get_ports {cr_data[*] cr_valid[*] cr_block_start[*]}]
set_input_delay {*}$core_edge -max 390 $cr_inputs
set_input_delay {*}$core_edge -min 0 $cr_inputs

# decoder output
set dec_outputs [get_ports {dec_data[*] dec_valid[*] dec_block_start[*]}]
set_output_delay {*}$core_edge -max 485 $dec_outputs
set_output_delay {*}$core_edge -min 0 $dec_outputs

# register ring
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# the resets are asynchronous at the pins; each synchronizer asserts at once
# and releases on its own clock, so only the release is bounded, by one
# period of that clock, and hold does not apply
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# scan: chain i runs on ring_clk when i mod 9 is 8, on clk otherwise
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set i 0} {$i < 81} {incr i} {
    if {$i % 9 == 8} {
        lappend ring_scan_in [get_ports "scan_in\[$i\]"]
        lappend ring_scan_out [get_ports "scan_out\[$i\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$i\]"]
        lappend core_scan_out [get_ports "scan_out\[$i\]"]
    }
}
set_input_delay {*}$core_edge -max 5000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 5000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 5000 $ring_scan_in
set_input_delay {*}$ring_edge -min 0 $ring_scan_in
set_output_delay {*}$ring_edge -max 5000 $ring_scan_out
set_output_delay {*}$ring_edge -min 0 $ring_scan_out

if {$mode eq "func"} {
    # the chains still run from scan_in to scan_out while scan is held off,
    # but carry nothing; shift mode times them against its 10 ns clock
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
    # layout keeps hold on the scan ports and leaves their setup to shift
    # mode, whose clock is ten times slower
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]

    # the test pins are static in both modes; layout needs only their
    # buffer trees, which the repair of slew and load builds
    set_input_delay {*}$core_edge 0 $test_pins
    set_false_path -from $test_pins

    # hold offsets of the layout's timing from the correlation with
    # sign-off (specification, timing section): the router's timer gives an
    # input path the common clock path's credit between the reference
    # register and the capture register, which sign-off does not (up to
    # 3.7 ps at the inputs), and times an output's reference register as a
    # capture clock, late for hold, where sign-off takes its early arrival
    # (13.8 ps or more at the decoder outputs, 9.9 ps at the scan outputs);
    # each offset is the measured difference rounded outwards, less the 3 ps
    # guard where it relaxes
    set_input_delay {*}$core_edge -min -4 $cr_inputs
    set_input_delay {*}$core_edge -min -4 $core_scan_in
    set_input_delay {*}$ring_edge -min -4 $ring_scan_in
    set_output_delay {*}$core_edge -min 10 $dec_outputs
    set_output_delay {*}$core_edge -min 6 $core_scan_out
    set_output_delay {*}$ring_edge -min 6 $ring_scan_out
}

# clock crossings
set crossing_bound $core_period

# configuration and status cross as a toggle request with held data into
# two-flop synchronizers; the bound keeps the held data within one core cycle
# of its request, and hold does not apply between unrelated clocks
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the acknowledge and the status snapshot cross back the same way
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
