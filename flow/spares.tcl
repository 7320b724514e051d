# spare groups for metal-only changes, placed after global placement where
# the logic of each region has settled (specification, Spare cells).
# The caller gives spare_regions, a dict of region name to member instances,
# spare_anchors, the regions that get a group at their members' middle, and
# spare_ring, the region whose flop takes the ring clock and its chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group content: flop, inverter, buffer, gates, and the group's own ties,
# in three rows about the group's place
set spare_rows {
    {flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1}
    {xor XOR2x2 aoi AOI22x1}
    {inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1}
}
set spare_kind_suffix _ASAP7_75t_L

# bins over the core: standard cells per bin, and where a group may stand
set step [expr {round($::env(SPARE_BIN) * $dbu)}]
set reach [expr {int($::env(SPARE_RADIUS) * $dbu / $step)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / $step))}]
set lines [expr {int(ceil(double([$core dy]) / $step))}]

proc bin_of {x y} {
    global x0 y0 step columns lines
    set column [expr {min($columns - 1, max(0, ($x - $x0) / $step))}]
    set line [expr {min($lines - 1, max(0, ($y - $y0) / $step))}]
    return [expr {$line * $columns + $column}]
}

proc bin_centre {bin} {
    global x0 y0 step columns
    return [list [expr {$x0 + ($bin % $columns) * $step + $step / 2}] [expr {$y0 + ($bin / $columns) * $step + $step / 2}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bins [expr {$columns * $lines}]
set cells [lrepeat $bins 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set bin [bin_of {*}[inst_centre $inst]]
    lset cells $bin [expr {[lindex $cells $bin] + 1}]
}

# a group stands inside a row, clear of every macro or partition and its halo
set halo [expr {round(1.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
}
# every row bin counts as one cell more, so that cells which later stages
# add away from the placed logic (the register files' clock gates and their
# hold cells, say) are covered too
set open [lrepeat $bins 0]
set margin [expr {round(2.0 * $dbu)}]
for {set bin 0} {$bin < $bins} {incr bin} {
    lassign [bin_centre $bin] x y
    set row_bottom [expr {$y0 + (($y - $y0) / $row_height) * $row_height}]
    set inside 0
    if {[dict exists $row_spans $row_bottom]} {
        foreach span [dict get $row_spans $row_bottom] {
            lassign $span left right
            if {$x >= $left && $x <= $right} {
                lset cells $bin [expr {[lindex $cells $bin] + 1}]
            }
            if {$x >= $left + $margin && $x <= $right - $margin} {
                set inside 1
            }
        }
    }
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
            set inside 0
            break
        }
    }
    lset open $bin $inside
}

# the bins within the radius of a bin, along x plus y
proc neighbours {bin} {
    global columns lines reach
    set column [expr {$bin % $columns}]
    set line [expr {$bin / $columns}]
    set found {}
    for {set y [expr {max(0, $line - $reach)}]} {$y <= min($lines - 1, $line + $reach)} {incr y} {
        set span [expr {$reach - abs($y - $line)}]
        set base [expr {$y * $columns}]
        for {set x [expr {max(0, $column - $span)}]} {$x <= min($columns - 1, $column + $span)} {incr x} {
            lappend found [expr {$base + $x}]
        }
    }
    return $found
}

# score of a place: the cells that a group there would newly cover
set covered [lrepeat $bins 0]
set score [lrepeat $bins 0]
for {set bin 0} {$bin < $bins} {incr bin} {
    if {[lindex $cells $bin]} {
        foreach other [neighbours $bin] {
            lset score $other [expr {[lindex $score $other] + [lindex $cells $bin]}]
        }
    }
}

proc cover {bin} {
    global covered score cells
    foreach other [neighbours $bin] {
        if {[lindex $covered $other]} {
            continue
        }
        lset covered $other 1
        set count [lindex $cells $other]
        if {$count} {
            foreach place [neighbours $other] {
                lset score $place [expr {[lindex $score $place] - $count}]
            }
        }
    }
}

# the open bin nearest a point
proc nearest_open {x y} {
    global open bins
    set best -1
    set best_distance 0
    for {set bin 0} {$bin < $bins} {incr bin} {
        if {![lindex $open $bin]} {
            continue
        }
        lassign [bin_centre $bin] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $bin
            set best_distance $distance
        }
    }
    return $best
}

# region of each bin from its member cells
set region_cells [dict create]
dict for {region members} $spare_regions {
    set counts [lrepeat $bins 0]
    foreach inst $members {
        set bin [bin_of {*}[inst_centre $inst]]
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    dict set region_cells $region $counts
}

proc region_at {bin} {
    global region_cells spare_ring
    set best ""
    set best_count -1
    dict for {region counts} $region_cells {
        if {$region eq $spare_ring} {
            continue
        }
        set count 0
        foreach other [neighbours $bin] {
            incr count [lindex $counts $other]
        }
        if {$count > $best_count} {
            set best $region
            set best_count $count
        }
    }
    return $best
}

# a group at each anchor region's middle, then groups where the most
# uncovered cells lie until every cell is covered
set groups {}
foreach region $spare_anchors {
    set members [dict get $spare_regions $region]
    if {![llength $members]} {
        error "spares: region $region has no cells"
    }
    set xs [lsort -integer [lmap inst $members {lindex [inst_centre $inst] 0}]]
    set ys [lsort -integer [lmap inst $members {lindex [inst_centre $inst] 1}]]
    set middle [expr {[llength $xs] / 2}]
    set bin [nearest_open [lindex $xs $middle] [lindex $ys $middle]]
    if {$bin < 0} {
        error "spares: no open place for region $region"
    }
    lappend groups [list $bin $region]
    cover $bin
}
while 1 {
    set best -1
    set best_score 0
    for {set bin 0} {$bin < $bins} {incr bin} {
        if {[lindex $open $bin] && [lindex $score $bin] > $best_score} {
            set best $bin
            set best_score [lindex $score $bin]
        }
    }
    if {$best < 0} {
        break
    }
    lappend groups [list $best [region_at $best]]
    cover $best
}
set uncovered 0
for {set bin 0} {$bin < $bins} {incr bin} {
    if {[lindex $cells $bin] && ![lindex $covered $bin]} {
        incr uncovered [lindex $cells $bin]
    }
}
if {$uncovered} {
    error "spares: $uncovered cells and row bins lie out of reach of every open place"
}

# the row under a point and the two above it, or below at the core's top
proc rows_at {y} {
    global block
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
    set lines [lsort -unique -integer [lmap entry $rows {lindex $entry 0}]]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {$y < [lindex $lines $i]} {
            break
        }
    }
    set first [expr {min(max(0, $i - 1), [llength $lines] - 3)}]
    set found {}
    foreach line [lrange $lines $first [expr {$first + 2}]] {
        foreach entry $rows {
            lassign $entry bottom row
            set box [$row getBBox]
            if {$bottom == $line && [$box xMin] <= $::spare_x && [$box xMax] >= $::spare_x} {
                lappend found $row
                break
            }
        }
    }
    if {[llength $found] != 3} {
        error "spares: no three rows at $::spare_x $y"
    }
    return $found
}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# scan enable and clock of a region's flop, as its neighbours have them
proc scan_enable_net {} {
    global block
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            return [[$inst findITerm SE] getNet]
        }
    }
    error "spares: no scan flop to take the scan enable from"
}
set scan_enable [scan_enable_net]

set indices [dict create]
set spare_insts {}
foreach group $groups {
    lassign $group bin region
    dict incr indices $region
    set name spare_${region}_[expr {[dict get $indices $region] - 1}]
    lassign [bin_centre $bin] x y
    set ::spare_x $x
    set low [net_named ${name}_low]

    foreach row [rows_at $y] kinds $spare_rows {
        set site [[$row getSite] getWidth]
        set width 0
        foreach {kind cell} $kinds {
            incr width [[$db findMaster $cell$spare_kind_suffix] getWidth]
        }
        set left [expr {[[$row getBBox] xMin] + (($x - $width / 2 - [[$row getBBox] xMin]) / $site) * $site}]
        foreach {kind cell} $kinds {
            set master [$db findMaster $cell$spare_kind_suffix]
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $left [[$row getBBox] yMin]
            $inst setPlacementStatus PLACED
            incr left [$master getWidth]
            lappend spare_insts $inst

            switch $kind {
                tielo {
                    [$inst findITerm L] connect $low
                }
                tiehi {
                }
                flop {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    set clock [expr {$region eq $spare_ring ? "ring_clk" : "clk"}]
                    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                }
            }
        }
    }
    puts [format "spares: %s at %.2f %.2f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "spares: [llength $groups] groups, [llength $spare_insts] cells"

# no repair may buffer, size or remove a combinational spare or a tie net;
# the flops stay free for the tree builder and are fixed by placement
foreach inst $spare_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
