source flow/part/open.tcl

# the register files' clock gates leave the tree builder, which would give
# them a tree of their own well ahead of the flops, and stand beside the
# macro's clock pins, which they drive directly. Each becomes the kit's
# strongest gate, because the wrapper's x1 gate gives a macro clock pin
# (25 fF) about 180 ps of slew
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
set row_height 270
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_gates {}
foreach inst $macros {
    set box [$inst getBBox]
    set row 0
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/$pin has no clock gate"
        }

        # the stronger gate under the same name
        set name [$gate getName]
        set strong [odb::dbInst_create $block $gate_master ${name}_strong]
        foreach gate_pin {ENA SE GCLK} {
            [$strong findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
        }
        odb::dbInst_destroy $gate
        $strong rename $name

        set offset [expr {[$inst getOrient] eq "MY" ? 1500 : -1500 - [$gate_master getWidth]}]
        set x [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) + $offset}]
        set y [expr {[[$iterm getBBox] yMin] - $row * $row_height}]
        $strong setLocation $x $y
        $strong setPlacementStatus PLACED
        lappend macro_gates $inst $strong
        incr row
    }
}
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -repair_clock_nets

# a flop clock pin that no clock gate feeds
proc ungated {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        return [ungated [$inst findITerm A]]
    }
    return 0
}

set leaf_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [ungated [$inst findITerm CLK]]} {
        lappend leaf_flops $inst
    }
}

# the macro's clock pins lie on its pin edge near its top
proc nearest_leaf {inst flops} {
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set y [$pin yMin]
    set best_distance 1e18
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best [[$flop findITerm CLK] getNet]
            set best_distance $distance
        }
    }
    return [list $best $x $y]
}

# each macro's two gates stand under a buffer of their own, hung two levels
# above the flops' leaf buffers, so that the register files take the clock
# about a buffer's delay before the flip-flops: their pins ask 50 ps of
# hold, and the write paths that this takes setup from keep over 200 ps at
# 1.2 GHz. One level above the leaves, the register-file pins took 510 hold
# cells a partition. Hung on the leaf buffer's input net directly, the gates
# and their wires slowed that net to 136 ps of slew at the typical corner
proc driver_input {net} {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set input [[$driver getInst] findITerm A]
            if {$input ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set branches [dict create]
foreach {inst gate} $macro_gates {
    set name [$inst getName]
    if {![info exists macro_nets($name)]} {
        lassign [nearest_leaf $inst $leaf_flops] leaf x y
        set sibling [driver_input [driver_input [driver_input $leaf]]]
        set index [array size macro_nets]
        set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set offset [expr {[$inst getOrient] eq "MY" ? 1500 + [$gate_master getWidth] : -1500 - [$gate_master getWidth] - [$macro_buffer getWidth]}]
        $buffer setLocation [expr {$x + $offset}] $y
        $buffer setPlacementStatus PLACED
        set macro_nets($name) $net
        dict lappend branches [$sibling getName] $buffer
        set sibling_nets([$sibling getName]) $sibling
    }
    [$gate findITerm CLK] connect $macro_nets($name)
}

# the macro buffers that share a net hang on a branch buffer of their own,
# which stands beside that net's driver and takes its input. The macros
# mostly share their nearest leaf, and all eight macro buffers hung on one
# BUFx4 net of the tree slowed it to 96 ps of slew, and the 19 flops behind
# it by 43 ps, at the slow corner
set branch_index 0
dict for {name buffers} $branches {
    set sibling $sibling_nets($name)
    set anchor ""
    foreach driver [$sibling getITerms] {
        if {[$driver isOutputSignal]} {
            set anchor [$driver getInst]
        }
    }
    if {$anchor eq ""} {
        error "cts: $name has no driving buffer"
    }
    set branch [odb::dbInst_create $block $macro_buffer macro_clock_buffer_branch_$branch_index]
    set net [odb::dbNet_create $block macro_clock_branch_$branch_index]
    $net setSigType CLOCK
    [$branch findITerm A] connect [[$anchor findITerm A] getNet]
    [$branch findITerm Y] connect $net
    foreach buffer $buffers {
        [$buffer findITerm A] connect $net
    }
    lassign [$anchor getLocation] x y
    $branch setLocation $x [expr {$y + $row_height}]
    $branch setPlacementStatus PLACED
    puts "cts: macro_clock_buffer_branch_$branch_index drives [llength $buffers] macro buffers beside [$anchor getName]"
    incr branch_index
}
global_connect

# port budgets now count from the tree's mean arrival
set_propagated_clock [all_clocks]
source flow/clock_sizes.tcl
size_clock_buffers clkbuf* $::env(CLOCK_SIZES) $::env(CLOCK_SIZE_SLEW)
balance_clock_buffers clkbuf* $::env(CLOCK_SIZES) $::env(CLOCK_BALANCE_SLEW) $::env(CLOCK_BALANCE_QUANTILE) \
    $::env(CLOCK_BALANCE_TOLERANCE)

source flow/scan_order.tcl
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
source flow/part/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
