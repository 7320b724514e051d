set ::env(CLOCK_TREE_BUILT) 1
source flow/part/open.tcl

set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir

# global route
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -guide_file [file rootname $::env(STAGE_OUT)].guide \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# repairs on the global routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_skew
set stage 5_global_route
source flow/part/report.tcl

# the decap cells carry M1 inside them, so the rows are filled before
# detailed routing, which then routes around them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -verbose 1

# the routed wires' parasitics come from the open extractor after this
# stage (flow/extract.tcl), and the next stage times on them
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
