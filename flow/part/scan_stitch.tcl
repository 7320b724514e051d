# chains by location: core flops in eight bands of equal count, south to
# north, and the ring flops in one chain of their own. Within a band a chain
# takes the flops of one clock gate after another, west to east by their
# middle, and each gate's flops in columns that alternate up and down,
# because a hop between two gated trees needs hold buffers where a hop
# within one does not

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

proc stitch {chain flops} {
    set block [ord::get_db_block]

    # the first stage of a synchronizer must not end a chain
    set last [lindex $flops end]
    if {[regexp {sync.*stage1} [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # the scan output is tied low in the netlist until now, so the port
    # buffers passed it by; it gets a buffer of its own at the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    set net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $port connect $net
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - [$master getWidth]}] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    sweep $tied

    puts "scan: chain $chain has [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    return $flops
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port [$inst findITerm CLK]] {
        clk {
            lappend core_flops $inst
        }
        ring_clk {
            lappend ring_flops $inst
        }
        default {
            error "scan: [$inst getName] has no clock port"
        }
    }
}

set column_width $::env(SCAN_COLUMN_WIDTH)
set core_chains 8
set by_height [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [$flop getLocation] 1]}]]
set band [expr {int(ceil([llength $by_height] / double($core_chains)))}]
set chain_file [open [file rootname $::env(STAGE_OUT)].chains w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lmap entry [lrange $by_height [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]] {lindex $entry 0}]
    set flops [stitch $chain [by_clock_gate $members $column_width]]
    puts $chain_file "$chain [lmap flop $flops {$flop getName}]"
}
set flops [stitch 8 [by_clock_gate $ring_flops $column_width]]
puts $chain_file "8 [lmap flop $flops {$flop getName}]"
close $chain_file
