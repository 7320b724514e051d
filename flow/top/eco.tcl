set ::clock_tree_built 1
source flow/top/open.tcl
set_propagated_clock [all_clocks]
global_connect

set eco [file rootname $::env(STAGE_OUT)]

# parasitics of the routed wires, from the open extractor as sign-off
# extracts them
read_spef $::env(STAGE_SPEF)
set stage 5_eco_before
source flow/top/report.tcl

# repairs on the extracted wires: the clock and route stages repaired on
# estimates, so the last ends under the margin get their cells here
remove_fillers
global_route -start_incremental
source flow/clock_trim.tcl
trim_clock_leaves $::env(CLOCK_TRIM_WINDOW) $::env(CLOCK_BALANCE_SLEW) $::env(CLOCK_TRIM_QUANTILE)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) \
    {*}$::env(PNR_HOLD_ARGS)
detailed_placement
check_placement
filler_placement $::env(TOP_FILL_CELLS)
global_connect
global_route -end_incremental

detailed_route -output_drc [file dirname $::env(STAGE_OUT)]/reports/5_eco.drc.rpt \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)

# the final stage times the repaired layout on its new parasitics
write_db $::env(STAGE_OUT)
write_def $eco.def
