# one corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# the constraints without their driving cells, which would otherwise be
# counted into every arc of the model
set ::env(DMP_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set view_dir $::env(VIEW_DIR)
write_timing_model -library_name dmp_part_$::env(VIEW_CORNER) $view_dir/dmp_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dmp_part.lef
}
