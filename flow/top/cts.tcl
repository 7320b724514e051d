source flow/top/open.tcl

# clock trunk: from the west pin along the spine to the middle, then halved
# three times to a tap under each partition's clock pin, so every tap sits
# behind the same buffers and the same lengths of wire
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set trunk_y [expr {round($::env(TOP_TRUNK_Y) * 1000)}]
set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name x input {rows_below 0} {master ""}} {
    global block trunk_master trunk_y trunk_cells trunk_nets
    if {$master eq ""} {
        set master $trunk_master
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {$trunk_y - $rows_below * 270}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}

set centres {}
for {set p 0} {$p < 8} {incr p} {
    set box [[$block findInst u_part$p] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}
set middle [expr {([lindex $centres 3] + [lindex $centres 4]) / 2}]

set clock_net [[$block findBTerm clk] getNet]
set clock_net_name [$clock_net getName]
set sinks [$clock_net getITerms]

# root at the pin and two repeaters on the way to the middle
set net [trunk_buffer clk_trunk_root 2.0 $clock_net]
set net [trunk_buffer clk_trunk_run1 [expr {$middle / 3}] $net]
set net [trunk_buffer clk_trunk_run2 [expr {2 * $middle / 3}] $net]
set level [list [list $net $middle]]

# halves, quarters, eighths: each branch point drives the two below it
set spans {{0 7}}
foreach depth {half quarter eighth} {
    set next_level {}
    set next_spans {}
    foreach branch $level span $spans {
        lassign $branch input x
        lassign $span first last
        set split [expr {($first + $last + 1) / 2}]
        foreach part [list [list $first [expr {$split - 1}]] [list $split $last]] {
            lassign $part low high
            set target [expr {([lindex $centres $low] + [lindex $centres $high]) / 2}]
            set output [trunk_buffer clk_trunk_${depth}_$low $x $input]
            lappend next_level [list $output $target]
            lappend next_spans $part
        }
    }
    set level $next_level
    set spans $next_spans
}

# taps: one under each partition's clock pin
set taps {}
foreach branch $level span $spans {
    lassign $branch input x
    lappend taps [trunk_buffer clk_tap[lindex $span 0] $x $input]
}

# each tap drives its partition's clock pin, and through a delay chain the
# spine's clock gates and one branch buffer for the ungated flops; the chain
# stands for the partition's own insertion delay, so the spine's flops and
# the partition's flops take the same edge, and the branch buffer puts the
# ungated flops one cell and one tree below the chain as the gated ones are
set delay_master [[ord::get_db] findMaster $::env(TOP_SPINE_DELAY_BUFFER)]
set branch_master [[ord::get_db] findMaster $::env(TOP_BRANCH_BUFFER)]
set spines {}
set branches {}
for {set p 0} {$p < 8} {incr p} {
    set x [lindex $centres $p]
    set net [lindex $taps $p]
    for {set stage 1} {$stage < $::env(TOP_SPINE_DELAY_STAGES)} {incr stage} {
        set net [trunk_buffer clk_spine${p}_delay$stage $x $net [expr {2 * $stage}] $delay_master]
    }

    # the last stage drives the group's clock gates across the whole column
    set net [trunk_buffer clk_spine$p $x $net [expr {2 * $stage}]]
    lappend spines $net

    # a clock gate takes longer than a buffer, so the branch gets a few
    # delay stages ahead of its own buffer to stay within the port skew
    for {set delay 1} {$delay <= $::env(TOP_BRANCH_DELAY_STAGES)} {incr delay} {
        set net [trunk_buffer clk_branch${p}_delay$delay $x $net [expr {2 * ($stage + $delay)}] $delay_master]
    }
    lappend branches [trunk_buffer clk_branch$p $x $net [expr {2 * ($stage + $delay)}] $branch_master]
}

set moved [dict create]
foreach iterm $sinks {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[lsearch $trunk_cells $inst] >= 0} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {[regexp {^u_part(\d)$} [$inst getName] -> p]} {
        set column $p
    } else {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set distances [lmap centre $centres {expr {abs($centre - $x)}}]
        set column [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    }
    $iterm disconnect
    if {[string match u_part* [$inst getName]]} {
        $iterm connect [lindex $taps $column]
        dict incr moved "tap $column"
    } elseif {[string match ICG* $master_name]} {
        $iterm connect [lindex $spines $column]
        dict incr moved "spine $column"
    } else {
        $iterm connect [lindex $branches $column]
        dict incr moved "branch $column"
    }
}
dict for {place count} $moved {
    puts "clock: $place drives $count sinks"
}

global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch $trunk_cells

# the branch nets get their trees below; the rest of the trunk stays as built
set_dont_touch [lmap net $trunk_nets {expr {$net in $branches ? [continue] : $net}}]
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    puts [format "clock: %s at %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# trees behind the clock gates and the branch buffers, and the ring clock's
set tree_nets $branches
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
lappend tree_nets [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
    -max_skew $::env(TOP_CTS_MAX_SKEW) -max_slew $::env(TOP_CTS_MAX_SLEW)
set_propagated_clock [all_clocks]

# the trees behind the clock gates were built apart from those of the taps,
# so their levels are evened out against each other
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(TOP_CTS_MAX_SKEW) -max_slew $::env(TOP_CTS_MAX_SLEW) -judge_by skew

# port budgets now count from the mean arrival of the tree that stands
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > [file dirname $::env(STAGE_OUT)]/reports/3_cts.skew.rpt
source flow/top/report.tcl

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
