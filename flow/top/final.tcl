set ::clock_tree_built 1
source flow/top/open.tcl
set_propagated_clock [all_clocks]
global_connect

set final_dir [file dirname $::env(STAGE_OUT)]/final
file mkdir $final_dir

# the database and the DEF before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $final_dir/dmp_top.def
write_verilog $final_dir/dmp_top.v
write_verilog -include_pwr_gnd $final_dir/dmp_top_pg.v

# timing on the parasitics of the repaired layout, which this stage does not
# change; the open extractor then writes the final parasitics from the DEF
read_spef $::env(STAGE_SPEF)

source flow/top/report.tcl
report_clock_skew > [file dirname $::env(STAGE_OUT)]/reports/5_final.skew.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3 \
        > [file dirname $::env(STAGE_OUT)]/reports/5_final.$corner.ends.rpt
}
