source flow/top/open.tcl

# a buffer at every port that switches; the delay cells that hold repair may
# use are no port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# global placement, then the chains by location
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
source flow/top/scan_stitch.tcl

# scan_en, the partition row's long nets and the chains get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/top/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
