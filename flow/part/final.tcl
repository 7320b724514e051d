set ::env(CLOCK_TREE_BUILT) 1
source flow/part/open.tcl

# the routed partition as handed on
check_placement
set final [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $final.def
write_verilog $final.v

# timing on the parasitics of the repaired layout, which this stage does not
# change; the open extractor then writes the final parasitics from the DEF
read_spef $::env(STAGE_SPEF)
set stage 6_final
source flow/part/report.tcl
