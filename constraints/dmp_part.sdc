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

# the register file has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
set_load 8 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# core interface: spine registers about 60 um away, each side half the
# period less the uncertainty, in steps of 5 ps (specification, Partition
# port budgets): 450 ps at 969.697 ps, 385 ps at 833.333 ps
set core_budget [expr {5 * int(($core_period / 2 - 30) / 5)}]
set core_inputs [get_ports {cr_data[*] cr_valid cr_block_start rst_n}]
set core_outputs [get_ports {dec_data[*] dec_valid dec_block_start cfg_ready}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ring interface: neighbouring ring nodes
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_edge [at_mean_arrival ring_clk]
set ring_budget 4500
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan: chains 0 to 7 on clk, chain 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$mode eq "shift"} {
    set core_scan_budget 5000
    set ring_scan_budget 5000
} else {
    set core_scan_budget $core_budget
    set ring_scan_budget $ring_budget
}
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

if {$mode eq "flow"} {
    set_input_delay {*}$core_edge -max $core_budget $test_pins
    set_input_delay {*}$core_edge -min 0 $test_pins

    # hold offsets of the layout's timing from the correlation with
    # sign-off (specification, timing section): the router's timer gives an
    # input path the common clock path's credit between the reference
    # register and the capture register, which sign-off does not (up to
    # 2.4 ps at the inputs), and times an output's reference register as a
    # capture clock, late for hold, where sign-off takes its early arrival
    # (15.1 ps or more at the decoder outputs); each offset is the measured
    # difference rounded outwards, less the 3 ps guard where it relaxes
    set_input_delay {*}$core_edge -min -3 [get_ports {cr_data[*] cr_valid cr_block_start}]
    set_input_delay {*}$core_edge -min -3 $core_scan_in
    set_input_delay {*}$ring_edge -min -3 [get_ports {scan_in[8]}]
    set_input_delay {*}$ring_edge -min -1 [get_ports {ring_in_valid ring_in_data[*]}]
    set_output_delay {*}$core_edge -min 12 [get_ports {dec_data[*] dec_valid dec_block_start cfg_ready}]

    # synthesis and layout take the two register classes with the least
    # setup slack at the faster grade, the lanes' gain scaling and the
    # output stage's select, to a bound 55 ps inside the period, so that
    # sign-off keeps the 60 ps of the specification on them (specification,
    # timing section); the layout's own repair stops 10 ps short of a bound
    set class_bound [expr {$core_period - 55}]
    set_max_delay $class_bound \
        -from [get_cells {u_front_end.g_lane*.u_lane.distance4* u_front_end.g_lane*.u_lane.gain*}] \
        -to [get_pins {u_front_end.g_lane*.u_lane.record_reg*/D}]
    # the output stage's select, to the same bound
    set_max_delay $class_bound -from [get_cells {u_output.output_next*}] -to [get_pins {u_output.select_data*/D}]
}

# clock crossings
set crossing_bound $core_period

# configuration and status cross as a toggle request with held data into
# two-flop synchronizers; the bound keeps the held data within one core cycle
# of its request, and hold does not apply between unrelated clocks
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the ring reset pin also enters the core through a two-flop synchronizer
# that holds the configuration receiver; its bound adds one core cycle to the
# pin's own budget
set_max_delay -ignore_clock_latency [expr {$ring_budget + $crossing_bound}] -from [get_ports ring_rst_n] -to [get_clocks clk]

# the acknowledge and the status snapshot cross back the same way
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
