# the tree builder sizes clock buffers far above their loads: leaves that
# drive eight flip-flops within ten microns came out as BUFx12f in SLVT.
# Each clock buffer up to max_level (0 for the leaves), leaves first,
# becomes the smallest of CLOCK_SIZES that keeps the slew at its output
# under CLOCK_SIZE_SLEW at the slow corner, so the tree spends its energy on
# the flip-flops' clock pins and wires rather than on the buffers themselves
proc clock_buffer_level {inst} {
    set net [[$inst findITerm Y] getNet]
    set level 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf* [$load getName]]} {
            set level [expr {max($level, [clock_buffer_level $load] + 1)}]
        }
    }
    return $level
}

proc size_clock_buffers {pattern sizes max_slew {max_level 99}} {
    set block [ord::get_db_block]
    set masters [lmap name $sizes {[ord::get_db] findMaster $name}]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set level [clock_buffer_level $inst]
            if {$level <= $max_level} {
                lappend buffers [list $level $inst]
            }
        }
    }
    estimate_parasitics -placement
    set changed 0
    foreach entry [lsort -integer -index 0 $buffers] {
        set inst [lindex $entry 1]
        set old [$inst getMaster]
        set output [get_pins [$inst getName]/Y]
        set limit [expr {max($max_slew, [get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        foreach master $masters {
            if {[$master getWidth] >= [$old getWidth] && [$master getName] ne [$old getName]} {
                continue
            }
            replace_cell [$inst getName] [$master getName]
            set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
            if {$slew <= $limit} {
                break
            }
            replace_cell [$inst getName] [$old getName]
        }
        if {[[$inst getMaster] getName] ne [$old getName]} {
            incr changed
        }
    }
    puts "clock: [llength $buffers] clock buffers, $changed of them made smaller"
}

# register clock pins at and below a clock net, through buffers and gates
proc clock_register_pins {net} {
    set pins {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# the port at the root of a clock cell, which names its clock
proc clock_port {inst} {
    while {1} {
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
    }
}

# the middle of the earliest and latest arrival at pins
proc middle_arrival {pins} {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# the smallest of names that brings the middle arrival at pins within
# tolerance of target, else the nearest, with the slew at output under
# max_slew; returns 1 if the cell changed
proc balance_cell {inst names pins target max_slew tolerance output} {
    set old [[$inst getMaster] getName]
    set best $old
    set best_error [expr {abs([middle_arrival $pins] - $target)}]
    set best_slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {$best_error > $tolerance || $best_slew > $max_slew} {
        set best_error 1e9
    }
    foreach name $names {
        replace_cell [$inst getName] $name
        set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        set error [expr {abs([middle_arrival $pins] - $target)}]
        if {$slew > $max_slew} {
            continue
        }
        if {$error <= $tolerance} {
            set best $name
            break
        }
        if {$error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    replace_cell [$inst getName] $best
    expr {$best ne $old}
}

proc sampled_pins {pins} {
    set step [expr {max(1, [llength $pins] / 48)}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend picked [lindex $pins $index]
    }
    return $picked
}

# sizing for slew alone left sibling branches up to 46 ps apart. After it,
# each clock buffer from the root down takes the smallest size that brings
# the middle of its registers' arrivals within tolerance of a quantile of
# the clock's registers
proc balance_clock_buffers {pattern sizes max_slew quantile tolerance {rounds 2}} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend buffers [list [clock_buffer_level $inst] $inst]
        }
    }
    estimate_parasitics -placement

    foreach clock [all_clocks] {
        set arrivals [lsort -real [lmap pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
            if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} continue
            get_property $pin arrival_max_rise
        }]]
        set target([get_name $clock]) [lindex $arrivals [expr {int([llength $arrivals] * $quantile)}]]
    }

    set samples [dict create]
    foreach entry $buffers {
        set inst [lindex $entry 1]
        set pins [clock_register_pins [[$inst findITerm Y] getNet]]
        set clock [clock_port $inst]
        if {[llength $pins] && [info exists target($clock)]} {
            dict set samples [$inst getName] [list $clock [sampled_pins $pins]]
        }
    }

    set changed 0
    for {set round 0} {$round < $rounds} {incr round} {
        foreach entry [lsort -integer -decreasing -index 0 $buffers] {
            set inst [lindex $entry 1]
            if {[dict exists $samples [$inst getName]]} {
                lassign [dict get $samples [$inst getName]] clock pins
                incr changed [balance_cell $inst $sizes $pins $target($clock) $max_slew $tolerance [get_pins [$inst getName]/Y]]
            }
        }
    }
    puts "clock: [llength $buffers] clock buffers balanced, $changed changes"
}
