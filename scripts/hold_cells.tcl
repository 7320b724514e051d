set layout $::env(HOLD_LAYOUT)
set out $::env(HOLD_OUT)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

if {![file isfile $layout]} {
    puts "hold cells: FAIL no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(HOLD_LEFS)] {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]

# the repair names each hold buffer after its prefix and a serial number
proc is_hold {inst} {
    regexp "^${::prefix}\\d+\$" [$inst getName]
}

# a path starts and ends at ports, registers, clock gates and partitions,
# and passes every other cell
proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the ports and pins that start the paths through a net
proc starts_of {net} {
    set found {}
    set seen [dict create]
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_boundary $inst]} {
                lappend found "pin [pin_name $iterm]"
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend waiting [$input getNet]
                }
            }
        }
    }
    return $found
}

# the ports and pins that end the paths through a net
proc ends_of {net} {
    set found {}
    set seen [dict create]
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_boundary $inst]} {
                lappend found "pin [pin_name $iterm]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend waiting [$output getNet]
                }
            }
        }
    }
    return $found
}

proc net_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc port_class {name} {
    foreach {pattern class} {cr_* cr_ dec_* dec_ scan_* scan ring_* ring} {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return others
}

# class: a block port at either end first, then a scan hop between
# registers, then a partition pin; anything else counts as others
set counts [dict create cr_ 0 dec_ 0 scan 0 ring 0 regfile 0 others 0]

# a pin of a register file (a block that is no partition)
proc on_regfile {pin} {
    set inst [$::block findInst [lindex [split $pin /] 0]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock] && ![string match u_part* [$inst getName]]}
}
set kinds [dict create]
set masters [dict create]
set handle [open $out w]
puts $handle "cell\tmaster\tclass\tkind\tsource\tsinks"
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set starts [starts_of [net_of $inst in]]
    set ends [ends_of [net_of $inst out]]
    set in_ports [lmap start [lsearch -all -inline $starts {port *}] {lindex $start 1}]
    set out_ports [lmap end [lsearch -all -inline $ends {port *}] {lindex $end 1}]
    set pins [lmap end [lsearch -all -inline $ends {pin *}] {lindex $end 1}]
    if {[llength $in_ports]} {
        set class [port_class [lindex $in_ports 0]]
        set kind "from [regsub {\[\d+\]$} [lindex $in_ports 0] {}]"
    } elseif {[llength $out_ports]} {
        set class [port_class [lindex $out_ports 0]]
        set kind "to [regsub {\[\d+\]$} [lindex $out_ports 0] {}]"
    } elseif {[llength [lmap pin [concat $pins [lmap start $starts {lindex $start 1}]] {expr {[on_regfile $pin] ? 1 : [continue]}}]]} {
        set class regfile
        set kind "register-file pin"
    } elseif {[llength [lsearch -all -glob $pins */SI]]} {
        set class scan
        set kind "scan hop"
    } elseif {[llength [lsearch -all -glob $starts {pin u_part*}]] || [llength [lsearch -all -glob $pins u_part*]]} {
        set class others
        set kind "partition pin"
    } else {
        set class others
        set kind "register to register"
    }
    dict incr counts $class
    dict incr kinds "$class\t$kind"
    dict incr masters [[$inst getMaster] getName]
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$class\t$kind\t[join [lmap start $starts {lindex $start 1}] { }]\t[join [concat $pins $out_ports] { }]"
}
close $handle

set total [tcl::mathop::+ {*}[dict values $counts]]
set placed 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $name] && ![[$inst getMaster] isBlock]} {
        incr placed
    }
}
puts [format "hold cells: %d of %d placed cells (prefix %s)" $total $placed $prefix]
foreach class [dict keys $counts] {
    puts [format "hold cells %-6s %5d" $class [dict get $counts $class]]
}
foreach key [lsort [dict keys $kinds]] {
    lassign [split $key \t] class kind
    puts [format "  %-6s %-24s %5d" $class $kind [dict get $kinds $key]]
}
foreach master [lsort [dict keys $masters]] {
    puts [format "  master %-24s %5d" $master [dict get $masters $master]]
}

if {$total == 0} {
    puts "hold cells: FAIL no cell named $prefix<number> in $layout"
    exit 1
}
puts "hold cells: list in $out"
