set out $::env(TREE_OUT)

if {[file extension $::env(TREE_LAYOUT)] ne ".odb"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TREE_MACRO_LEFS)] {
        read_lef $lef
    }
}
foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
set layout $::env(TREE_LAYOUT)
if {![file isfile $layout]} {
    puts "clock tree: FAIL no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

# a stage before routing has its wires estimated, as the layout's own steps do
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set ::env(DMP_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc rise_arrival {pin_name} {
    set pin [get_pins $pin_name]
    return [get_property $pin arrival_max_rise]
}

# walk from a clock pin to its port: the cells passed, nearest first, and
# the port last
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set root [expr {$net ne "NULL" && [llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set in_iterm [$inst findITerm $input]
        if {$in_iterm eq "NULL"} {
            break
        }
        set net [$in_iterm getNet]
    }
    lappend cells $root
    return $cells
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every clock sink: flip-flops, clock gates and macro clock pins
set handle [open $out w]
puts $handle "sink\tclock_port\tkind\tarrival_ps\tgate\tgate_depth\tdepth\tleaf\tleaf_fanout\tx_um\ty_um\tgate_distance_um\tpath"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                lappend pins [list macro $iterm]
            }
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        set pins [list [list flop [$inst findITerm CLK]]]
    } elseif {[string match ICG* $name]} {
        set pins [list [list gate [$inst findITerm CLK]]]
    } else {
        continue
    }
    foreach entry $pins {
        lassign $entry kind iterm
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [rise_arrival $pin_name]
        set path [clock_path $iterm]
        set root [lindex $path end]
        set path [lrange $path 0 end-1]
        set gate none
        set gate_depth -1
        set distance -1
        set index 0
        foreach cell $path {
            if {[string match ICG* [[$cell getMaster] getName]]} {
                set gate [$cell getName]
                set gate_depth [expr {[llength $path] - $index - 1}]
                lassign [center $cell] gx gy
                lassign [center $inst] sx sy
                set distance [expr {(abs($gx - $sx) + abs($gy - $sy)) / double($dbu)}]
                break
            }
            incr index
        }
        set leaf [expr {[llength $path] ? [[lindex $path 0] getName] : "port"}]
        set fanout [llength [[$iterm getNet] getITerms]]
        lassign [center $inst] x y
        set names [lmap cell $path {[$cell getMaster] getName}]
        puts $handle [format "%s\t%s\t%s\t%.2f\t%s\t%d\t%d\t%s\t%d\t%.2f\t%.2f\t%.2f\t%s" $pin_name $root $kind \
            $arrival $gate $gate_depth [llength $path] $leaf [expr {$fanout - 1}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance [join $names ,]]
    }
}
close $handle
puts "clock tree: sinks in $out"
