set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# slow corner, standard cells first so that their units govern
read_liberty {*}$::env(SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) $::env(MACRO_LEF)
set_dont_use $::env(DONT_USE)

# registers pair by name with the source for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_verilog -sv {*}$::env(PART_RTL)
link_design dmp_part

set ::env(DMP_MODE) flow
read_sdc -read_dir /opt/signoff $::env(PART_SDC)

# the clock gate wrappers are instantiated, and stay even where held open
set_dont_touch [get_cells -hierarchical *u_icg]

# registers that share an enable of four bits or more get a clock gate of
# their own, also behind the gates that the source places; the layout's scan
# step ties the gates' test enables to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

synthesize -effort medium -stages $out/stages
write_netlist $out/dmp_part.v
write_register_record $out/registers.tsv

report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
