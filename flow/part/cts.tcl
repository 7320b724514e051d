source flow/part/open.tcl

# the register files' clock pins leave the tree builder, which would give
# them a tree of their own well ahead of the flops; each macro then gets a
# buffer of its own at the depth of the flops' leaf buffers
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -max_skew $::env(CTS_MAX_SKEW) \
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

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
foreach {iterm root} $macro_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![info exists macro_nets($name)]} {
        lassign [nearest_leaf $inst $leaf_flops] leaf x y
        set parent $root
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                set parent [[[$driver getInst] findITerm A] getNet]
            }
        }
        set index [array size macro_nets]
        set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        set offset [expr {[$inst getOrient] eq "MY" ? 1500 : -1500 - [$macro_buffer getWidth]}]
        $buffer setLocation [expr {$x + $offset}] $y
        $buffer setPlacementStatus PLACED
        set macro_nets($name) $net
        puts "cts: $name clocked by macro_clock_buffer_$index from [$parent getName]"
    }
    $iterm connect $macro_nets($name)
}
global_connect

# port budgets now count from the tree's mean arrival
set_propagated_clock [all_clocks]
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
