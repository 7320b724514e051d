# the clock stage balances on placement estimates, and routing moved single
# leaves by up to 10 ps. Here, on the routed parasitics, each leaf clock cell
# and each cell above the leaves whose registers lie outside the window takes
# the size and Vt of its own function that leaves the least arrival outside
# it, over its registers and its siblings'
proc clock_cell_family {master} {
    if {![regexp {^(BUF|ICG)[^_]*_ASAP7_75t_(L|SL|R)$} $master -> kind]} {
        return {}
    }
    set names {}
    foreach lib [get_libs *] {
        foreach cell [get_lib_cells -quiet [get_name $lib]/${kind}x*] {
            set name [get_name $cell]
            if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL)$} $name] && $kind eq "BUF"} {
                lappend names $name
            } elseif {[regexp {^ICGx[0-9]+_ASAP7_75t_(L|SL)$} $name] && $kind eq "ICG"} {
                lappend names $name
            }
        }
    }
    lsort -unique $names
}

proc clock_leaf_drivers {clock} {
    set drivers [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [$pin instance]
        if {[[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_full_name [$driver instance]]
        dict lappend drivers $cell [get_full_name $pin]
    }
    return $drivers
}

proc group_deviation {pins centre} {
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set worst [expr {max($worst, abs($arrival - $centre))}]
    }
    return $worst
}

# what the arrivals at pins lie outside window of centre, summed
proc group_excess {pins centre window} {
    set excess 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set excess [expr {$excess + max(0.0, abs($arrival - $centre) - $window)}]
    }
    return $excess
}

# the clock cell that drives inst's clock input
proc clock_cell_parent {inst} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc trim_clock_leaves {window max_slew quantile {rounds 2}} {
    set block [ord::get_db_block]
    set changed 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set drivers [clock_leaf_drivers $name]
        set arrivals [lsort -real [lmap pin [concat {*}[dict values $drivers]] {get_property [get_pins $pin] arrival_max_rise}]]
        if {[llength $arrivals] < 2} continue
        set count [llength $arrivals]
        set low [lindex $arrivals [expr {int($count * $quantile)}]]
        set high [lindex $arrivals [expr {int($count * (1.0 - $quantile))}]]
        set centre [expr {($low + $high) / 2.0}]
        puts [format "clock: %s registers %.1f to %.1f ps before the trim" $name [lindex $arrivals 0] [lindex $arrivals end]]
        # each leaf is judged with its siblings, each parent with all below it
        set parent_of [dict create]
        set below [dict create]
        dict for {cell pins} $drivers {
            set parent [clock_cell_parent [$block findInst $cell]]
            dict set parent_of $cell $parent
            if {$parent ne "" && ![dict exists $drivers $parent]} {
                dict lappend below $parent {*}$pins
            }
        }
        for {set round 0} {$round < $rounds} {incr round} {
            foreach level {parents leaves} {
                set cells [expr {$level eq "parents" ? $below : $drivers}]
                dict for {cell pins} $cells {
                    if {[group_deviation $pins $centre] <= $window} continue
                    set judged $pins
                    if {$level eq "leaves"} {
                        set parent [dict get $parent_of $cell]
                        if {[dict exists $below $parent]} {
                            set judged [dict get $below $parent]
                        }
                    }
                    set inst [$block findInst $cell]
                    set old [[$inst getMaster] getName]
                    set best $old
                    set best_error [group_excess $judged $centre $window]
                    set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
                    foreach family_name [clock_cell_family $old] {
                        if {$family_name eq $old} continue
                        replace_cell $cell $family_name
                        set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
                        if {$slew > $max_slew} continue
                        set error [group_excess $judged $centre $window]
                        if {$error < $best_error - 0.1} {
                            set best $family_name
                            set best_error $error
                        }
                    }
                    replace_cell $cell $best
                    if {$best ne $old} {
                        incr changed
                    }
                }
            }
        }
        set arrivals [lsort -real [lmap pin [concat {*}[dict values $drivers]] {get_property [get_pins $pin] arrival_max_rise}]]
        puts [format "clock: %s trimmed about %.1f ps, registers %.1f to %.1f ps" $name $centre [lindex $arrivals 0] [lindex $arrivals end]]
    }
    puts "clock: $changed clock cells trimmed"
    return $changed
}
