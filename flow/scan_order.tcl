# each chain keeps its flops but takes them in the order of the clock tree
# built since the stitch: branch by branch from the root, and each leaf's
# flops in alternating columns. A hop between two branches needs hold
# buffers for the skew and the derate of the paths below their common
# point, where a hop within a branch does not

proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set cells [linsert $cells 0 [$driver getName]]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

proc column_order {flops column_width} {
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

proc order_by_tree {flops column_width} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [clock_cells [$flop findITerm CLK]] $flop
    }
    set ordered {}
    foreach path [lsort -dictionary [dict keys $leaves]] {
        lappend ordered {*}[column_order [dict get $leaves $path] $column_width]
    }
    return $ordered
}

proc scan_output {flop} {
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
        $qn connect $net
    }
    return $net
}

proc sweep_buffers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    sweep_buffers $input
}

proc restitch {chain flops} {
    set block [ord::get_db_block]

    # the first stage of a synchronizer must not end a chain
    set last [lindex $flops end]
    if {[regexp {sync.*stage1} [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set old_nets {}
    foreach flop $flops {
        lappend old_nets [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [scan_output $flop]
    }

    # the chain ends on a port buffer, or on the port itself
    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$out_buffer ne "NULL"} {
        set input [$out_buffer findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        set port [$block findBTerm "scan_out\[$chain\]"]
        lappend old_nets [$port getNet]
        $port disconnect
        $port connect $previous
    }

    # buffers that repair put on the old hops and that now drive nothing
    foreach net $old_nets {
        sweep_buffers $net
    }

    # scan nets that the new order left without a load
    foreach flop $flops {
        set net [[$flop findITerm QN] getNet]
        if {[string match *_scan_q [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            [$flop findITerm QN] disconnect
            odb::dbNet_destroy $net
        }
    }
    puts "scan: chain $chain reordered, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    return $flops
}

set chains_in [open [file rootname $::env(STAGE_IN)].chains]
set chain_file [open [file rootname $::env(STAGE_OUT)].chains w]
while {[gets $chains_in line] >= 0} {
    set chain [lindex $line 0]
    set flops [lmap name [lrange $line 1 end] {$block findInst $name}]
    if {"NULL" in $flops} {
        error "scan: chain $chain names a flop that the layout lacks"
    }
    set flops [restitch $chain [order_by_tree $flops $::env(SCAN_COLUMN_WIDTH)]]
    puts $chain_file "$chain [lmap flop $flops {$flop getName}]"
}
close $chains_in
close $chain_file
