# Parasitics of a routed layout by the open layout tool's extractor, with the
# platform's rules and via resistances, as sign-off extracts them. The
# router's own extraction read 14% more wire capacitance than sign-off's on
# the same layout, with every setting of its own tried (run record of the
# correlation), so every routed stage takes its parasitics from here.
#   EXT_DEF   routed layout
#   EXT_LEFS  technology, cell and macro or partition LEFs
#   EXT_LIB   any Liberty file, which sets the units
#   EXT_SPEF  parasitics out
read_liberty $::env(EXT_LIB)
foreach lef $::env(EXT_LEFS) {
    read_lef $lef
}
read_def $::env(EXT_DEF)

# layer and via resistances of the platform
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
        error "extract: via layer $layer has no resistance"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXT_SPEF).tmp
file rename -force $::env(EXT_SPEF).tmp $::env(EXT_SPEF)
puts "extract: [file tail $::env(EXT_SPEF)] written"
