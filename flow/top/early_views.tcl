# one corner a session, so that each view has that corner's clock-to-output
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# a database from the clock tree on carries its insertion delay into the view
set tree_built [regexp {/([3-6]_[^/]*|final/[^/]*)$} $::env(VIEW_DB)]
set ::clock_tree_built $tree_built

# func timing with the test pins free, so the view keeps the scan arcs
set ::env(DMP_MODE) flow
read_sdc $::env(VIEW_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set placed 1
        break
    }
}
if {$placed} {
    estimate_parasitics -placement
}

write_timing_model -library_name dmp_part_$corner $::env(VIEW_DIR)/dmp_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dmp_part.lef
}
