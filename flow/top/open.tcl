# the register files sit inside the partitions, whose views stand for them
define_corners slow fast
foreach lib [concat [lsearch -all -inline -not $::env(SLOW_LIBS) *fakeregfile*] $::env(TOP_PART_SLOW_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat [lsearch -all -inline -not $::env(FAST_LIBS) *fakeregfile*] $::env(TOP_PART_FAST_LIB)] {
    read_liberty -corner fast $lib
}

if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)

    # signals up to M7; M8 and M9 carry the grid alone
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(TOP_PART_LEF)
    read_verilog $::env(TOP_NETLIST)
    link_design dmp_top
}

set ::env(DMP_MODE) flow
read_sdc $::env(TOP_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)

source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires go on M5, which has under half the platform's default resistance
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE)

# the HB delay cells serve hold repair at the partition inputs
unset_dont_use HB*_ASAP7_75t_*

set block [ord::get_db_block]
