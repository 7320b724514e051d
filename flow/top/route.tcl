set ::clock_tree_built 1
source flow/top/open.tcl
set_propagated_clock [all_clocks]

# every west pin above the spine and partition 0's own west pins share the
# narrow strip between the die edge and partition 0; its vertical layers are
# given their whole capacity there
set strip_right [expr {[[[$block findInst u_part0] getBBox] xMin] / 1000.0}]
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]
foreach layer {M3 M5 M7} {
    set_global_routing_region_adjustment [list 0 0 $strip_right $die_top] -layer $layer -adjustment 0
}

global_route -congestion_iterations 50 \
    -congestion_report_file [file dirname $::env(STAGE_OUT)]/reports/4_route.congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)

# only ends under the margin get hold cells here, where padding every end
# near it took 3,300 cells for 1 ps more hold slack after extraction
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) \
    {*}$::env(PNR_HOLD_ARGS)
detailed_placement
check_placement

# fill before the detailed route, since decap cells placed after it can
# break the spacing to its wires
filler_placement $::env(TOP_FILL_CELLS)
global_connect
global_route -congestion_iterations 50

detailed_route -output_drc [file dirname $::env(STAGE_OUT)]/reports/4_route.drc.rpt \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)

estimate_parasitics -global_routing
source flow/top/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
