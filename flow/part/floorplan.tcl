source flow/part/open.tcl

# scan flops in place of the plain ones, ahead of the outline so that their
# area counts
source flow/part/scan_swap.tcl

set site_width 0.054
set row_height 0.27

# outline from the synthesized area, in the plan's shape
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization $::env(PART_UTILIZATION)
set aspect $::env(PART_ASPECT)
set margin $::env(PART_CORE_MARGIN)
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_needed / $aspect)}]
set core_width [expr {ceil($core_width / ($site_width * 10)) * $site_width * 10}]
set core_height [expr {ceil($core_needed / $core_width / ($row_height * 2)) * $row_height * 2}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, sized core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# the die is the outline of the pin-order file, which the block's pins and
# the top's floorplan follow; it is regenerated when the sized outline moves
# its utilization out of tolerance
set pin_file $::env(PART_PINS)
set handle [open $pin_file]
set pin_lines [split [read $handle] "\n"]
close $handle
set outline [lsearch -inline -glob $pin_lines "# outline *"]
if {$outline eq ""} {
    error "floorplan: $pin_file has no outline line"
}
lassign [lrange $outline 2 3] die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set outline_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: outline %.3f x %.3f um from %s, utilization %.1f%%" \
    $die_width $die_height $pin_file [expr {100 * $outline_utilization}]]
if {abs($outline_utilization - $utilization) > $::env(PART_UTILIZATION_TOLERANCE)} {
    error "floorplan: the outline of $pin_file misses the utilization target; regenerate it for the sized die"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the partition routes on M2 to M6 and leaves M1 to the cells' pins and rails
set_routing_layers -signal M2-M6 -clock M2-M6

# banks: two macros stacked unrotated, along the north edge; banks 0 and 2
# face each other across the west channel, banks 1 and 3 across the east one
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "floorplan: [llength $macros] macros, not 8"
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]
set channel [expr {($core_width - 4 * $macro_width) / 2}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# x and orientation of each bank; pins are on a macro's west edge in R0
set bank_place [dict create \
    0 [list $core_left MY] \
    2 [list [expr {$core_left + $macro_width + $channel}] R0] \
    1 [list [expr {$core_right - 2 * $macro_width - $channel}] MY] \
    3 [list [expr {$core_right - $macro_width}] R0]]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    if {![regexp {bank\D*?(\d+)} $name -> bank]} {
        error "floorplan: no bank index in $name"
    }
    dict lappend bank_macros $bank $inst
}

# the macro's M4 pins lie a whole number of M4 tracks above its origin, and
# the router reaches only pins on tracks; the upper macro of a bank stands on
# the next track that keeps its M4 obstruction 72 nm, the wide-metal spacing,
# from the lower one's, so the two are 80 nm apart
set m4_pitch 0.048
set m4_wide_spacing 0.072
set stack_step [expr {ceil(($macro_height + $m4_wide_spacing) / $m4_pitch - 1e-6) * $m4_pitch}]
set bank_bottom [expr {floor(($core_top - $macro_height - $stack_step) / $m4_pitch) * $m4_pitch}]

dict for {bank insts} $bank_macros {
    if {[llength $insts] != 2} {
        error "floorplan: bank $bank has [llength $insts] macros"
    }
    lassign [dict get $bank_place $bank] x orient
    set y $bank_bottom
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
        set y [expr {$y + $stack_step}]
    }
}

# pins
set die_box [$block getDieArea]
source flow/part/pins.tcl

# rows, taps and grid
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

source flow/part/pdn.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
