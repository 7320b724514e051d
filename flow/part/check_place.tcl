source flow/part/open.tcl
estimate_parasitics -placement

set faults 0

# every endpoint constrained
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    puts "check: unconstrained endpoints"
    incr faults
}

# macros inside the core, on the grid, apart, and in a bank's orientation
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: $name lies outside the core"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: $name is off the manufacturing grid"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "check: $name is turned to [$inst getOrient]"
        incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: $name is not fixed"
        incr faults
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "check: $name overlaps [$other getName]"
            incr faults
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    puts "check: placement is not legal: $message"
    incr faults
}

# every supply pin on its net, and each net one grid fed at its pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check: $net grid: $message"
        incr faults
    }
}

if {$faults} {
    error "check: $faults faults in the placed partition"
}
puts "check: placed partition passes"
