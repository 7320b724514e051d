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
