set ::clock_tree_built 1
source flow/top/open.tcl
set_propagated_clock [all_clocks]

# the tree's own nets keep their wires wide and apart on the upper layers
global_route -congestion_iterations 50 \
    -congestion_report_file [file dirname $::env(STAGE_OUT)]/reports/4_route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement

# fill before the detailed route, since decap cells placed after it can
# break the spacing to its wires
filler_placement {DECAP* FILLER*}
global_connect
global_route -congestion_iterations 50

detailed_route -output_drc [file dirname $::env(STAGE_OUT)]/reports/4_route.drc.rpt \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)

estimate_parasitics -global_routing
source flow/top/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
