# chains by location: chain p holds the core flops of lane group p and the
# other core flops nearest its partition's column; chain 8 holds the ring
# flops. A chain takes the flops of one clock gate after another, west to
# east by their middle, and each gate's flops in columns that alternate up
# and down, because a hop between two gated trees needs hold buffers where
# a hop within one does not

proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                return [clock_port $input]
            }
        }
    }
    return ""
}

proc snake {flops column_width} {
    set ordered {}
    set columns [dict create]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend columns [expr {int($x / ($column_width * 1000))}] [list $flop $y]
    }
    set descending 0
    foreach column [lsort -integer [dict keys $columns]] {
        set order [expr {$descending ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $order -index 1 [dict get $columns $column]] {
            lappend ordered [lindex $entry 0]
        }
        set descending [expr {!$descending}]
    }
    return $ordered
}

proc by_clock_gate {flops column_width} {
    set gates [dict create]
    foreach flop $flops {
        dict lappend gates [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set middles {}
    dict for {gate members} $gates {
        set sum 0
        foreach flop $members {
            incr sum [lindex [$flop getLocation] 0]
        }
        lappend middles [list $gate [expr {$sum / [llength $members]}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $middles] {
        lappend ordered {*}[snake [dict get $gates [lindex $entry 0]] $column_width]
    }
    return $ordered
}

proc output_net {flop} {
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
        $qn connect $net
    }
    return $net
}

# removes the cells that drove only a scan output's tie
proc sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc stitch {chain flops} {
    set block [ord::get_db_block]

    # the first stage of a synchronizer must not end a chain
    set last [lindex $flops end]
    if {[regexp {sync.*stage1} [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # the scan output is tied low in the netlist until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    sweep $tied

    puts "scan: chain $chain has [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    return $flops
}

# the column of each partition, from its placed origin
set column_centres {}
for {set p 0} {$p < 8} {incr p} {
    set box [[$block findInst u_part$p] getBBox]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
    dict set chains $chain {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port [$inst findITerm CLK]] {
        clk {
            if {[regexp {^g_group\\?\[(\d)\\?\]\.} [$inst getName] -> group]} {
                set chain $group
            } else {
                set x [lindex [$inst getLocation] 0]
                set distances [lmap centre $column_centres {expr {abs($centre - $x)}}]
                set chain [lsearch $distances [tcl::mathfunc::min {*}$distances]]
            }
        }
        ring_clk {
            set chain 8
        }
        default {
            error "scan: [$inst getName] has no clock port"
        }
    }
    dict lappend chains $chain $inst
}

set column_width $::env(TOP_SCAN_COLUMN_WIDTH)
set chain_file [open [file rootname $::env(STAGE_OUT)].chains w]
dict for {chain members} $chains {
    if {![llength $members]} {
        error "scan: chain $chain has no flops"
    }
    set flops [stitch $chain [by_clock_gate $members $column_width]]
    puts $chain_file "$chain [lmap flop $flops {$flop getName}]"
}
close $chain_file
