set ::env(CLOCK_TREE_BUILT) 1
source flow/part/open.tcl

# the routed partition as handed on
check_placement
set final [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $final.def
write_verilog $final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
