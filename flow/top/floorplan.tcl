source flow/top/open.tcl

# outline and partition row as the pin plan states them
set pin_file $::env(TOP_PINS)
set handle [open $pin_file]
set pin_lines [split [read $handle] \n]
close $handle
foreach line $pin_lines {
    if {[lindex $line 0] ne "#"} {
        continue
    }
    switch [lindex $line 1] {
        outline {
            lassign [lrange $line 2 3] die_width die_height
        }
        partitions {
            lassign [lrange $line 2 5] part_first part_pitch plan_width plan_height
        }
    }
}
if {![info exists die_width] || ![info exists part_first]} {
    error "floorplan: $pin_file gives no outline or partition row"
}

set partitions {}
for {set p 0} {$p < 8} {incr p} {
    set inst [$block findInst u_part$p]
    if {$inst eq "NULL"} {
        error "floorplan: no instance u_part$p"
    }
    lappend partitions $inst
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / 1000.0}]
set part_height [expr {[$part_master getHeight] / 1000.0}]
if {abs($part_width - $plan_width) > 0.001 || abs($part_height - $plan_height) > 0.001} {
    error "floorplan: the partition is $part_width x $part_height um, the pin plan has $plan_width x $plan_height"
}

# the partitions stand on the spine band; their origin is on every routing
# track and row of the top, so their pins meet the top's tracks
set spine_height $::env(TOP_SPINE_HEIGHT)
foreach grid {0.192 0.27} {
    if {abs($spine_height / $grid - round($spine_height / $grid)) > 1e-6} {
        error "floorplan: spine height $spine_height is not a multiple of $grid um"
    }
}
if {$spine_height + $part_height > $die_height} {
    error "floorplan: spine and partitions need [expr {$spine_height + $part_height}] um of $die_height"
}
set channel [expr {$part_pitch - $part_width}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, spine %.3f um" \
    $die_width $die_height $part_width $part_height $channel $spine_height]

set margin $::env(TOP_CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions in one row, partition 0 at the west, unrotated
set part_x {}
for {set p 0} {$p < 8} {incr p} {
    set inst [lindex $partitions $p]
    set x [expr {$part_first + $p * $part_pitch}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * 1000)}] [expr {round($spine_height * 1000)}]
    $inst setPlacementStatus FIRM
    lappend part_x $x
    puts [format "floorplan: u_part%d at %.3f %.3f" $p $x $spine_height]
}

# spine: each lane group's cells under its own partition, up to the middle
# of the channels on either side; names keep the netlist's escapes. A band
# along the top of the spine stays free for the cells of no group (ring
# node, resets, west pin buffers), since the placer keeps those out of
# every region
set halo $::env(TOP_MACRO_HALO)
set spine_top [expr {$spine_height - $halo}]
set region_top [expr {$spine_top - $::env(TOP_FREE_BAND)}]
for {set p 0} {$p < 8} {incr p} {
    set x [lindex $part_x $p]
    set left [expr {$p == 0 ? $margin : $x - $channel / 2}]
    set right [expr {$p == 7 ? $die_width - $margin : $x + $part_width + $channel / 2}]
    set region [odb::dbRegion_create $block spine$p]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * 1000)}] [expr {round($margin * 1000)}] \
        [expr {round($right * 1000)}] [expr {round($region_top * 1000)}]
    set group [odb::dbGroup_create $region spine$p]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp {^g_group\\?\[(\d)\\?\]\.} [$inst getName] -> lane] && $lane == $p} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no cells of lane group $p"
    }
    puts [format "floorplan: spine region %d from %.3f to %.3f um, %d cells" $p $left $right $members]
}

# the aligner's forward decision goes out to every group and its inputs come
# back from every group in one cycle, so its logic sits in the middle of the
# spine; the delay of group p is read only by group p's tap select, so that
# register sits in group p's region
set aligner_width $::env(TOP_ALIGNER_WIDTH)
set aligner_left [expr {$die_width / 2 - $aligner_width / 2}]
set region [odb::dbRegion_create $block aligner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($aligner_left * 1000)}] [expr {round($margin * 1000)}] \
    [expr {round(($aligner_left + $aligner_width) * 1000)}] [expr {round($region_top * 1000)}]
set aligner_group [odb::dbGroup_create $region aligner]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_aligner\.delay\\?\[(\d+)\\?\]} $name -> bit]} {
        [$block findGroup spine[expr {$bit / 3}]] addInst $inst
    } elseif {[string match u_aligner.* $name]} {
        $aligner_group addInst $inst
        incr members
    }
}
puts [format "floorplan: aligner region from %.3f to %.3f um, %d cells" \
    $aligner_left [expr {$aligner_left + $aligner_width}] $members]

# pins
source flow/top/pins.tcl

# scan flops in place of the plain ones
source flow/top/scan_swap.tcl

# rows only in the spine band: the channels carry the ring, scan and supply
# wires across to the neighbours, and cells there block their few tracks
set removed_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > round($spine_top * 1000)} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "floorplan: $removed_rows rows above the spine band removed"

# rows, taps and grid
tapcell -distance $::env(TOP_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

source flow/top/pdn.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
