set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / 1000.0}]
set die_height [expr {[$die_box yMax] / 1000.0}]

# data pins along the south edge in the spine's order, clock in the middle
set south {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south "cr_data\[$bit\]"
}
lappend south cr_valid cr_block_start
set dec_width [llength [get_ports {dec_data[*]}]]
for {set bit 0} {$bit < $dec_width} {incr bit} {
    lappend south "dec_data\[$bit\]"
}
lappend south dec_valid dec_block_start cfg_ready rst_n
set south [linsert $south [expr {[llength $south] / 2}] clk]

set m5_pitch 0.048
set m5_offset 0.012
set south_room [expr {$die_width - 2.0}]
set south_tracks [expr {min(4, int($south_room / $m5_pitch / ([llength $south] - 1)))}]
if {$south_tracks < 2} {
    error "pins: [llength $south] south pins do not fit $die_width um"
}
set south_step [expr {$south_tracks * $m5_pitch}]
set south_start [expr {$die_width / 2 - ([llength $south] - 1) / 2 * $south_step}]
set south_start [expr {$m5_offset + round(($south_start - $m5_offset) / $m5_pitch) * $m5_pitch}]
set x $south_start
foreach port $south {
    place_pin -pin_name $port -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
    set x [expr {$x + $south_step}]
}

# ring and scan enter on the west edge and leave on the east edge, below the banks
set west {ring_clk ring_rst_n ring_in_valid}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west "ring_in_data\[$bit\]"
}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend west "scan_in\[$chain\]"
}
lappend west scan_en test_mode

set east {ring_out_valid}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east "ring_out_data\[$bit\]"
}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend east "scan_out\[$chain\]"
}

set m4_pitch 0.048
set m4_offset 0.012
set side_step [expr {8 * $m4_pitch}]
set side_middle [expr {($core_top - 2 * $macro_height) / 2}]
foreach {edge ports x} [list west $west 0.12 east $east [expr {$die_width - 0.12}]] {
    set y [expr {$side_middle - ([llength $ports] - 1) / 2 * $side_step}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    foreach port $ports {
        place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
        set y [expr {$y + $side_step}]
    }
}
