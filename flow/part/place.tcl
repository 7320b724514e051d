source flow/part/open.tcl

# a buffer at every port that switches; the default would be a delay cell,
# since those are freed for hold repair
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# global placement, then the chains by location
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# spare groups in each unit's region, ahead of the chains that take their flops
set unit_regions {u_front_end front u_buffer buffer u_merge merge u_output output u_ring_node ring}
set spare_regions [dict create]
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_regions $unit]} {
        dict lappend spare_regions [dict get $unit_regions $unit] $inst
    }
}
set spare_anchors {front buffer merge output ring}
set spare_ring ring
source flow/spares.tcl

source flow/part/scan_stitch.tcl
global_connect

# scan_en and long nets get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

# the spares stay where they were legalized
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/part/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
