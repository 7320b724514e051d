source flow/part/open.tcl

# a buffer at every port that switches; the default would be a delay cell,
# since those are freed for hold repair
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# global placement, then the chains by location
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/part/scan_stitch.tcl
global_connect

# scan_en and long nets get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/part/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
