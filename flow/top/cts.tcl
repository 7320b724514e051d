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

# root at the pin and two repeaters on the way to the middle, on a row of
# their own below the branches: on the branches' row the routed west half
# ran beside the run and took the clock 20 ps after the east half, and 40
# rows below it 8 ps after
set run_rows $::env(TOP_TRUNK_RUN_ROWS)
set net [trunk_buffer clk_trunk_root 2.0 $clock_net $run_rows]
set net [trunk_buffer clk_trunk_run1 [expr {$middle / 3}] $net $run_rows]
set net [trunk_buffer clk_trunk_run2 [expr {2 * $middle / 3}] $net $run_rows]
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
# spine's clock gates and its ungated flops; the chain stands for the
# partition's own insertion delay, so the spine's flops and the partition's
# flops take the same edge
set delay_master [[ord::get_db] findMaster $::env(TOP_SPINE_DELAY_BUFFER)]
set spines {}
for {set p 0} {$p < 8} {incr p} {
    set x [lindex $centres $p]
    set net [lindex $taps $p]
    for {set stage 1} {$stage < $::env(TOP_SPINE_DELAY_STAGES)} {incr stage} {
        set net [trunk_buffer clk_spine${p}_delay$stage $x $net [expr {2 * $stage}] $delay_master]
    }
    lappend spines [trunk_buffer clk_spine$p $x $net [expr {2 * $stage}]]
}
set spine_rows [expr {2 * $::env(TOP_SPINE_DELAY_STAGES)}]

set moved [dict create]
set gates {}
foreach iterm $sinks {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[lsearch $trunk_cells $inst] >= 0} {
        continue
    }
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
    } else {
        $iterm connect [lindex $spines $column]
        dict incr moved "spine $column"
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst $column
        }
    }
}
dict for {place count} $moved {
    puts "clock: $place drives $count sinks"
}

# placed by their enables, the clock gates lay up to a column's width apart
# and their trees came out up to 65 ps apart; in two rows under the spine
# buffer every gated tree starts where that of the ungated flops does
set gate_counts [dict create]
foreach {inst column} $gates {
    dict incr gate_counts $column
    set k [expr {[dict get $gate_counts $column] - 1}]
    set x [expr {[lindex $centres $column] + (($k % 5) - 2) * 1.08}]
    $inst setLocation [expr {round($x * 1000)}] [expr {$trunk_y - ($spine_rows + 2 + 2 * ($k / 5)) * 270}]
    $inst setPlacementStatus PLACED
}

global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch $trunk_cells

# the spine nets get their trees below; the rest of the trunk stays as built
set_dont_touch [lmap net $trunk_nets {expr {$net in $spines ? [continue] : $net}}]
foreach inst $trunk_cells {
    lassign [$inst getLocation] x y
    puts [format "clock: %s at %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# trees behind the clock gates first, then one tree from each spine buffer
# over its gates and ungated flops, which balances through the gates' own
# trees; both without skew on purpose, which had set gated trees of the
# same size up to 50 ps apart
set gate_nets [lmap {inst column} $gates {[$inst findITerm GCLK] getNet}]
clock_tree_synthesis -clk_nets [lmap net $gate_nets {$net getName}] \
    -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
    -max_skew $::env(TOP_CTS_MAX_SKEW) -max_slew $::env(TOP_CTS_MAX_SLEW) {*}$::env(PNR_TREE_ARGS)

set tree_nets $spines
lappend tree_nets [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) \
    -max_skew $::env(TOP_CTS_MAX_SKEW) -max_slew $::env(TOP_CTS_MAX_SLEW) {*}$::env(PNR_TREE_ARGS)
set_propagated_clock [all_clocks]
source flow/clock_sizes.tcl
# only the leaves at the top: with the upper levels sized too, the gated
# trees fell behind the free ones and the flip-flop skew reached 72.6 ps at
# the slow corner, against 60
size_clock_buffers clkbuf* $::env(CLOCK_SIZES) $::env(CLOCK_SIZE_SLEW) 0
balance_clock_buffers clkbuf* $::env(CLOCK_SIZES) $::env(CLOCK_BALANCE_SLEW) $::env(CLOCK_BALANCE_QUANTILE) \
    $::env(CLOCK_BALANCE_TOLERANCE)

# balance each spine column against its partition at the fast corner, where
# hold is decided: the column's flip-flops should take the edge when the
# partition's do, at the partition pin's arrival plus the midpoint of the
# clock tree arcs in the partition's fast model. A fixed chain followed the
# partition tree of one layout and left the spine late when that tree
# became shorter, so stages come off the chain's head until the column lies
# within half a stage of its partition.
estimate_parasitics -placement
unset_timing_derate

set model [read [set channel [open $::env(TOP_PART_FAST_LIB)]]]
close $channel
set clock_pin [string range $model [string first {pin("clk")} $model] end]
set clock_pin [string range $clock_pin 0 [string first {pin(} $clock_pin 5]]
set model_tables {}
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\W*values\\(\"(\[^\"\]*)\"\\)" \
            $clock_pin -> template values]} {
        error "cts: no ${kind}_clock_tree_path arc on clk in $::env(TOP_PART_FAST_LIB)"
    }
    regexp "lu_table_template\\($template\\)\[^(\]*index_1\\(\"(\[^\"\]*)\"\\)" $model -> index
    lappend model_tables [list [split $index ,] [split $values ,]]
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# each clk flip-flop by the spine buffer above it
proc spine_arrivals {} {
    set sums [dict create]
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            if {[regexp {^clk_spine(\d)_clk$} [$net getName] -> column]} {
                dict lappend sums $column [get_property $pin arrival_min_rise]
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set input [lsearch -inline -all -not -exact [lmap iterm [[$driver getInst] getITerms] {
                expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : ""}}] ""]
            if {[llength $input] != 1} {
                break
            }
            set net [[lindex $input 0] getNet]
        }
    }
    return [dict map {column arrivals} $sums {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
}

set arrivals [spine_arrivals]
set chain_stages [expr {$::env(TOP_SPINE_DELAY_STAGES) - 1}]

# the partitions are identical and their clock pins within a picosecond of
# each other, so every column loses the same number of stages: a choice
# made column by column set whole columns a stage apart
set lateness {}
set stage_delays {}
for {set p 0} {$p < 8} {incr p} {
    set part_pin [get_pins u_part$p/clk]
    set slew [get_property $part_pin slew_min_rise]
    set insertion [expr {([table_value [lindex $model_tables 0] $slew] + [table_value [lindex $model_tables 1] $slew]) / 2}]
    set target [expr {[get_property $part_pin arrival_min_rise] + $insertion}]
    lappend stage_delays [expr {[get_property [get_pins clk_spine${p}_delay2/A] arrival_min_rise] \
        - [get_property [get_pins clk_spine${p}_delay1/A] arrival_min_rise]}]
    lappend lateness [expr {[dict get $arrivals $p] - $target}]
    puts [format "clock: column %d partition pin %.1f + model insertion %.1f = %.1f ps, spine flip-flops %.1f ps" \
        $p [get_property $part_pin arrival_min_rise] $insertion $target [dict get $arrivals $p]]
}
set late [expr {[tcl::mathop::+ {*}$lateness] / 8.0}]
set stage_delay [expr {[tcl::mathop::+ {*}$stage_delays] / 8.0}]
set remove [expr {max(0, min($chain_stages, round($late / $stage_delay)))}]
puts [format "clock: columns %.1f ps late on average, stages of %.1f ps, %d of %d chain stages taken off each" \
    $late $stage_delay $remove $chain_stages]
for {set p 0} {$p < 8} {incr p} {
    if {!$remove} {
        continue
    }
    set head [expr {$remove < $chain_stages ? "clk_spine${p}_delay[expr {$remove + 1}]" : "clk_spine$p"}]
    set chain {}
    for {set stage 1} {$stage <= $chain_stages} {incr stage} {
        lappend chain [$block findInst clk_spine${p}_delay$stage]
    }
    lappend chain [$block findInst clk_spine$p]
    set chain_nets [lmap inst $chain {[$inst findITerm A] getNet}]
    foreach object [concat $chain $chain_nets] {
        $object setDoNotTouch 0
    }
    set head_input [[$block findInst $head] findITerm A]
    set tap_net [lindex $chain_nets 0]
    foreach inst [lrange $chain 0 [expr {$remove - 1}]] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    $head_input connect $tap_net
    foreach object [concat [lrange $chain $remove end] $tap_net [lrange $chain_nets [expr {$remove + 1}] end]] {
        $object setDoNotTouch 1
    }
}

estimate_parasitics -placement
set arrivals [spine_arrivals]
for {set p 0} {$p < 8} {incr p} {
    puts [format "clock: column %d spine flip-flops %.1f ps after balancing, partition pin %.1f ps" \
        $p [dict get $arrivals $p] [get_property [get_pins u_part$p/clk] arrival_min_rise]]
}

set ::env(SCAN_COLUMN_WIDTH) $::env(TOP_SCAN_COLUMN_WIDTH)
source flow/scan_order.tcl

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
