define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
    set_routing_layers -signal M2-M6 -clock M2-M6
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(MACRO_LEF)
    read_verilog $::env(PART_NETLIST)
    link_design dmp_part
}

set ::env(DMP_MODE) flow
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(PART_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires go on M5, which has under half the platform's default resistance
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE)

# the HB delay cells serve hold repair at the register file inputs
unset_dont_use HB*_ASAP7_75t_*

set block [ord::get_db_block]
