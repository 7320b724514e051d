source flow/top/open.tcl

# a buffer at every port that switches; the delay cells that hold repair may
# use are no port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# the buffer of each south pin joins the region of the lane group above it
set joined 0
foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found || $y > 1000 || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && [string match spine* [$region getName]]} {
                    [$block findGroup [$region getName]] addInst $inst
                    incr joined
                }
            }
        }
    }
}
puts "place: $joined port buffers joined their lane group's region"

global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# spare groups in the lane groups' and the aligner's regions and beside the
# ring node, ahead of the chains that take their flops
set spare_regions [dict create]
foreach group [$block getGroups] {
    dict set spare_regions [$group getName] [$group getInsts]
}
dict set spare_regions ring {}
foreach inst [$block getInsts] {
    if {[string match u_node.* [$inst getName]]} {
        dict lappend spare_regions ring $inst
    }
}
set spare_anchors [dict keys $spare_regions]
set spare_ring ring
source flow/spares.tcl

# the regions have put each group in its place; the detailed placer keeps
# every cell out of a region that it is no member of, so they are released
# before the repairs add cells that belong to no group
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# chains by location
source flow/top/scan_stitch.tcl

# scan_en, the partition row's long nets and the chains get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

# the spares stay where they were legalized
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/top/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
