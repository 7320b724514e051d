set ::env(CLOCK_TREE_BUILT) 1
source flow/part/open.tcl

set eco [file rootname $::env(STAGE_OUT)]

# parasitics of the routed wires, as sign-off extracts them
read_spef $::env(STAGE_SPEF)
set stage 6_eco_before
source flow/part/report.tcl

# repairs on the routed wires: the route stage repaired on global routes,
# and its hold cells went in after its slew repair
remove_fillers
global_route -start_incremental
source flow/clock_trim.tcl
trim_clock_leaves $::env(CLOCK_TRIM_WINDOW) $::env(CLOCK_BALANCE_SLEW) $::env(CLOCK_TRIM_QUANTILE)
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental

detailed_route -output_drc [file dirname $::env(STAGE_OUT)]/reports/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -verbose 1

# the final stage times the repaired layout on its new parasitics
write_db $::env(STAGE_OUT)
write_def $eco.def
