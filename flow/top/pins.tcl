# every signal port where the pin plan puts it
set pin_width [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]
set pin_depth 0.24
set placed_pins 0
foreach line $pin_lines {
    if {[llength $line] != 5 || [lindex $line 0] eq "#"} {
        continue
    }
    lassign $line edge index port layer offset
    set width [dict get $pin_width $layer]
    switch $edge {
        south {
            place_pin -pin_name $port -layer $layer -location [list $offset [expr {$pin_depth / 2}]] \
                -pin_size [list $width $pin_depth]
        }
        west {
            place_pin -pin_name $port -layer $layer -location [list [expr {$pin_depth / 2}] $offset] \
                -pin_size [list $pin_depth $width]
        }
        default {
            error "pins: $port on the $edge edge, which the top does not use"
        }
    }
    incr placed_pins
}

set ports [llength [$block getBTerms]]
if {$placed_pins != $ports} {
    error "pins: $placed_pins pins placed from $pin_file, the design has $ports ports"
}
puts "pins: $placed_pins pins placed"
