# every signal port where the pin-order file puts it, so that the partition
# lines up with the block's pins below it
set tech [ord::get_db_tech]
set pin_depth 0.24
set die_width [expr {[$die_box xMax] / 1000.0}]
set placed_pins 0

foreach line $pin_lines {
    if {[llength $line] != 5 || [string index [lindex $line 0] 0] eq "#"} {
        continue
    }
    lassign $line edge index port layer offset
    if {[$block findBTerm $port] eq "NULL"} {
        error "pins: $port in $pin_file is no port of the netlist"
    }
    set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
    switch $edge {
        south {
            set location [list $offset [expr {$pin_depth / 2}]]
            set size [list $width $pin_depth]
        }
        west {
            set location [list [expr {$pin_depth / 2}] $offset]
            set size [list $pin_depth $width]
        }
        east {
            set location [list [expr {$die_width - $pin_depth / 2}] $offset]
            set size [list $pin_depth $width]
        }
        default {
            error "pins: $port on the $edge edge, which the partition does not use"
        }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr placed_pins
}

set ports [llength [$block getBTerms]]
if {$placed_pins != $ports} {
    error "pins: $placed_pins pins placed from $pin_file, the netlist has $ports ports"
}
puts "pins: $placed_pins pins placed from $pin_file"
