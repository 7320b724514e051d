# one corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# the constraints without their driving cells, which would otherwise be
# counted into every arc of the model; a mode left in the caller's
# environment by a sign-off run would win over DMP_MODE
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(DMP_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# the timer set as sign-off times (the router's own settings)
source $::env(PNR_TIMER_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set view_dir $::env(VIEW_DIR)
set name $::env(VIEW_NAME)
write_timing_model -library_name $name $view_dir/$name.lib
if {$::env(VIEW_MODE) eq "func" && $::env(VIEW_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dmp_part.lef
}
