# outline and partition pitch from the pin plan
set plan [open views/dmp_top.pins]
while {[gets $plan line] >= 0} {
    if {[regexp {^# outline (\S+) (\S+)} $line -> die_width die_height]} {
        continue
    }
    regexp {^# partitions \S+ (\S+)} $line -> partition_pitch
}
close $plan
set margin $::env(TOP_CORE_MARGIN)

# M9 straps of both nets in turn at half the pitch, VSS first
set strap_pitch $::env(TOP_PDN_M9_PITCH)
set strap_width $::env(TOP_PDN_M9_WIDTH)
set first_strap(VSS) [expr {$margin + $::env(TOP_PDN_M9_OFFSET)}]
set first_strap(VDD) [expr {$first_strap(VSS) + $strap_pitch / 2}]
set last_strap [expr {$die_width - $margin - $strap_width / 2}]

# bump columns a quarter of the partition pitch apart, so that every
# partition has a VDD and a VSS column each 9.468 um from its middle; rows
# 21 um apart, and a bump on every other site: VDD on even rows and odd
# columns, VSS on odd rows and even columns
set column_pitch [expr {$partition_pitch / 4}]
set row_pitch    21.0
set first_x      [expr {$column_pitch / 2}]
set first_y      8.0
set pad_radius   8.0

# the pad joins every strap of its net that it covers, over the length under
# the pad; that contact is taken as points one strap width apart
proc points {net x y} {
    global pad_radius strap_pitch strap_width first_strap last_strap margin die_height
    set half [expr {$strap_width / 2}]
    set result {}
    set start [expr {max(0, int(ceil(($x - $pad_radius - $first_strap($net)) / $strap_pitch)))}]
    for {set k $start} {1} {incr k} {
        set strap [expr {$first_strap($net) + $k * $strap_pitch}]
        set outer [expr {abs($strap - $x) + $half}]
        if {$strap > $last_strap || $strap - $half > $x + $pad_radius} {
            break
        }
        if {$outer > $pad_radius} {
            continue
        }
        set chord [expr {sqrt($pad_radius ** 2 - $outer ** 2)}]
        for {set j -10} {$j <= 10} {incr j} {
            set point [expr {$y + $j * $strap_width}]
            if {abs($point - $y) + $half > $chord} {
                continue
            }
            if {$point - $half < $margin || $point + $half > $die_height - $margin} {
                continue
            }
            lappend result [format {["M9", %.3f, %.3f]} $strap $point]
        }
    }
    return $result
}

set columns [expr {int(($die_width - 2 * $first_x) / $column_pitch) + 1}]
set rows    [expr {int(($die_height - 2 * $first_y) / $row_pitch) + 1}]
set file [open $::env(BUMPS_OUT) w]
puts $file "\[power\]"
foreach net {VDD VSS} first_row {0 1} first_column {1 0} {
    set bumps 0
    set count 0
    set lines {}
    for {set row $first_row} {$row < $rows} {incr row 2} {
        for {set column $first_column} {$column < $columns} {incr column 2} {
            set x [format %.3f [expr {$first_x + $column * $column_pitch}]]
            set y [format %.3f [expr {$first_y + $row * $row_pitch}]]
            set bump [points $net $x $y]
            if {[llength $bump] == 0} {
                error "bump at $x $y has no $net strap under it"
            }
            incr bumps
            incr count [llength $bump]
            lappend lines "    # $x $y\n    [join $bump {, }],"
        }
    }
    puts $file "sources.$net = \[\n[join $lines \n]\n\]"
    puts "bumps: $net $bumps bumps, $count points"
}
close $file
