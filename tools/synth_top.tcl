set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# slow corner, standard cells first so that their units govern
read_liberty {*}$::env(SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)
set_dont_use $::env(DONT_USE)

# registers pair by name with the source for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# each lane group's spine keeps its own instance path, which the floorplan
# uses to hold it under its partition
set_keep_hierarchy dmp_spine_group

# the partitions are hardened apart and stay instances
read_rtl -blackbox dmp_part {*}$::env(TOP_RTL)
link_design dmp_top

set ::env(DMP_MODE) flow
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# the clock gate wrappers are instantiated, and stay even where held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort medium -stages $out/stages
write_netlist -flat -paths $out/dmp_top.v
write_register_record $out/registers.tsv

report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
