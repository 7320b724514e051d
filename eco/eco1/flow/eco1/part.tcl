# ECO 1 on release 1.2's routed partition: the scale register and the
# configuration sender's copy of it reset to 0x6 in place of 0x8. Every
# changed register keeps its next-state cone, and a spare gate between the
# cone and the D pin forces the new reset value: bits that now reset to 1 take
# D | reset (a NAND2 of the inverted cone and reset_n), the bit that now
# resets to 0 takes D & reset_n (a NOR2 of the inverted cone and reset).
# Only spares are used, so the base layers stay as they are.
set ::env(CLOCK_TREE_BUILT) 1
source flow/part/open.tcl

set out [file rootname $::env(STAGE_OUT)]
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir
set dbu [$block getDbUnitsPerMicron]

read_spef $::env(STAGE_SPEF)
set stage 1_eco_before
source flow/part/report.tcl

# changed registers and the value each now takes in reset
set changes {
    {u_ring_node.scale[3]$_DFFE_PP_ 0}
    {u_ring_node.scale[2]$_DFFE_PP_ 1}
    {u_ring_node.scale[1]$_DFFE_PP_ 1}
    {u_ring_node.u_config_tx.data_hold[35]$_DFFE_PP_ 0}
    {u_ring_node.u_config_tx.data_hold[34]$_DFFE_PP_ 1}
    {u_ring_node.u_config_tx.data_hold[33]$_DFFE_PP_ 1}
}
set reset_register {ring_node_rst_n$_DFF_P_}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] has no pin $name"
    }
    return $iterm
}

# the reset tree: the registered ring reset's output (reset, active high) and
# the buffers and inverters that it drives, each net with its polarity
set reset_nets [dict create reset {} reset_n {}]
set queue [list [list [[pin_of [find_inst $reset_register] QN] getNet] reset]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    dict lappend reset_nets $polarity $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set kind [$master getName]
        if {[string match INV* $kind]} {
            set next [expr {$polarity eq "reset" ? "reset_n" : "reset"}]
        } elseif {[string match BUF* $kind] || [string match HB* $kind]} {
            set next $polarity
        } else {
            continue
        }
        set output [pin_of [$iterm getInst] Y]
        if {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
        }
    }
}

# free spares by kind: every input still on its group's tie-low net
set spares [dict create INVx1 {} NAND2x1 {} NOR2x1 {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    if {![dict exists $spares $kind]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $kind $inst
    }
}

# each register takes an inverter and its gate from one group, so that the
# inverted cone stays inside the group. Groups go to registers by the
# assignment whose farthest spare is nearest (a bipartite matching under a
# rising distance bound).
proc spare_group {inst} {
    return [join [lrange [split [$inst getName] _] 0 end-1] _]
}

proc group_spare {group kind} {
    global spares
    foreach inst [dict get $spares $kind] {
        if {[spare_group $inst] eq $group} {
            return $inst
        }
    }
    return ""
}

set group_distance [dict create]
foreach change $changes {
    lassign $change name value
    set gate_kind [expr {$value ? "NAND2x1" : "NOR2x1"}]
    set place [centre [[find_inst $name] getBBox]]
    foreach inverter [dict get $spares INVx1] {
        set group [spare_group $inverter]
        set gate [group_spare $group $gate_kind]
        if {$gate ne ""} {
            set length [expr {max([distance [centre [$inverter getBBox]] $place], [distance [centre [$gate getBBox]] $place])}]
            dict set group_distance $name $group $length
        }
    }
}

proc augment {name bound visited_name} {
    global group_distance owner
    upvar 1 $visited_name visited
    dict for {group length} [dict get $group_distance $name] {
        if {$length > $bound || [dict exists $visited $group]} {
            continue
        }
        dict set visited $group 1
        if {![dict exists $owner $group] || [augment [dict get $owner $group] $bound visited]} {
            dict set owner $group $name
            return 1
        }
    }
    return 0
}

set bounds [lsort -integer -unique [concat {*}[lmap name [dict keys $group_distance] {dict values [dict get $group_distance $name]}]]]
set assigned ""
foreach bound $bounds {
    set owner [dict create]
    set matched 0
    foreach change $changes {
        set visited [dict create]
        incr matched [augment [lindex $change 0] $bound visited]
    }
    if {$matched == [llength $changes]} {
        set assigned [dict create]
        dict for {group name} $owner {
            dict set assigned $name $group
        }
        puts "eco1: spare groups assigned within [um $bound] um of their registers"
        break
    }
}
if {$assigned eq ""} {
    error "eco1: no spare group for every changed register"
}

proc take_spare {kind name place} {
    global spares assigned
    if {![dict exists $assigned $name]} {
        error "eco1: no free spare group for $name"
    }
    set inst [group_spare [dict get $assigned $name] $kind]
    if {$inst eq ""} {
        error "eco1: no free spare $kind for $name"
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
    return [list $inst [distance [centre [$inst getBBox]] $place]]
}

proc nearest_net {nets place} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set length [distance [centre [[$iterm getInst] getBBox]] $place]
            if {$best eq "" || $length < $best_length} {
                set best $net
                set best_length $length
            }
        }
    }
    return $best
}

# the connections are made with the incremental router watching, so that it
# routes every net whose pins change
global_route -start_incremental

set touched [dict create]
set taken {}
set log [open $report_dir/eco1_changes.tsv w]
puts $log "register\treset_value\tspare\tkind\tspare_distance_um\tinput_nets\toutput_net"

foreach change $changes {
    lassign $change name value
    set register [find_inst $name]
    set data_pin [pin_of $register D]
    set cone [$data_pin getNet]
    set place [centre [$register getBBox]]
    set label [string map {u_ring_node. "" u_config_tx. "" [ _ ] "" $_DFFE_PP_ ""} $name]

    lassign [take_spare INVx1 $name $place] inverter inverter_distance
    if {$value} {
        lassign [take_spare NAND2x1 $name $place] gate gate_distance
        set reset [nearest_net [dict get $reset_nets reset_n] [centre [$gate getBBox]]]
    } else {
        lassign [take_spare NOR2x1 $name $place] gate gate_distance
        set reset [nearest_net [dict get $reset_nets reset] [centre [$gate getBBox]]]
    }

    foreach spare [list $inverter $gate] {
        $spare setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                set low [$iterm getNet]
                $low setDoNotTouch 0
                dict set touched [$low getName] $low
                $iterm disconnect
            }
        }
    }

    set inverted [odb::dbNet_create $block eco1_${label}_cone_n]
    set next_state [odb::dbNet_create $block eco1_${label}_next]
    [pin_of $inverter A] connect $cone
    [pin_of $inverter Y] connect $inverted
    [pin_of $gate A] connect $inverted
    [pin_of $gate B] connect $reset
    [pin_of $gate Y] connect $next_state
    $data_pin disconnect
    $data_pin connect $next_state
    foreach net [list $cone $reset $inverted $next_state] {
        dict set touched [$net getName] $net
    }

    foreach spare [list $inverter $gate] {
        $spare setDoNotTouch 1
        lappend taken $spare
    }
    puts $log [join [list $name $value [$inverter getName] INVx1 [um $inverter_distance] [$cone getName] [$inverted getName]] "\t"]
    puts $log [join [list $name $value [$gate getName] [[$gate getMaster] getName] [um $gate_distance] \
        "[$inverted getName] [$reset getName]" [$next_state getName]] "\t"]
}
close $log

# the tie nets keep their other spares and stay untouchable
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[string match spare_*_low $name]} {
        $net setDoNotTouch 1
    }
}

# every touched net is routed again from its new pins
set routed [open $report_dir/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $routed $name
}
close $routed
puts "eco1: [llength $taken] spares taken, [dict size $touched] nets to route"

global_route -end_incremental
detailed_route -output_drc $report_dir/eco1_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -verbose 1

write_db $::env(STAGE_OUT)
write_def $out.def
