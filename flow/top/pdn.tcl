add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 in the spine and channels, straps on M7 over the whole
# block, and M8 and M9 for power alone; M9 carries the block's pins
#
# the deck allows M8 and M9 at most 2 um wide, so these layers are covered
# by 2 um straps of both nets in turn, 1 um apart, two thirds of each layer
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_PDN_M7_WIDTH) -spacing 0.256 \
    -pitch $::env(TOP_PDN_M7_PITCH) -offset $::env(TOP_PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_PDN_M8_WIDTH) -spacing 1.0 \
    -pitch $::env(TOP_PDN_M8_PITCH) -offset $::env(TOP_PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_PDN_M9_WIDTH) -spacing 1.0 \
    -pitch $::env(TOP_PDN_M9_PITCH) -offset $::env(TOP_PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}

# the stacked vias from the rails to M7 stand 78 nm apart, which the deck's
# V6 spacing needs; M8 to M9 at 114 nm for the same reason
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}

# full arrays on every crossing of the 2 um straps would take over two
# million cuts; a part of each array, still under a quarter ohm, is enough
# with a crossing every 6 um
add_pdn_connect -grid core -layers {M7 M8} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 5 -max_columns 5

# partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dmp_part \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
