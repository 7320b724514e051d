# floorplan
export TOP_WEST_PIN_STEP  ?= 0.1
export TOP_WEST_PIN_START ?= 1.0
export TOP_SPINE_HEIGHT  ?= 25.92
export TOP_CORE_MARGIN   ?= 1.08
export TOP_MACRO_HALO    ?= 1.0
export TOP_TAP_DISTANCE  ?= 25
export TOP_ALIGNER_WIDTH ?= 40.0
export TOP_FREE_BAND     ?= 4.32
# M7 pitch one fourteenth of the partition pitch, so that every partition has
# a VDD and a VSS strap over its middle
export TOP_PDN_M7_WIDTH  ?= 0.544
export TOP_PDN_M7_PITCH  ?= 5.41
export TOP_PDN_M7_OFFSET ?= 3.932
export TOP_PDN_M8_WIDTH  ?= 2.0
export TOP_PDN_M8_PITCH  ?= 6.0
export TOP_PDN_M8_OFFSET ?= 1.92
export TOP_PDN_M9_WIDTH  ?= 2.0
export TOP_PDN_M9_PITCH  ?= 6.0
export TOP_PDN_M9_OFFSET ?= 4.92

TOP_FLOORPLAN_SETTINGS := TOP_WEST_PIN_STEP TOP_WEST_PIN_START TOP_SPINE_HEIGHT TOP_CORE_MARGIN TOP_MACRO_HALO TOP_TAP_DISTANCE TOP_ALIGNER_WIDTH TOP_FREE_BAND \
	TOP_PDN_M7_WIDTH TOP_PDN_M7_PITCH TOP_PDN_M7_OFFSET TOP_PDN_M8_WIDTH TOP_PDN_M8_PITCH \
	TOP_PDN_M8_OFFSET TOP_PDN_M9_WIDTH TOP_PDN_M9_PITCH TOP_PDN_M9_OFFSET

# placement
export TOP_PLACE_DENSITY      ?= 0.45
export TOP_PLACE_SETUP_MARGIN ?= 20
export TOP_SCAN_COLUMN_WIDTH  ?= 4.0
export SPARE_BIN              ?= 1.0
export SPARE_RADIUS           ?= 17.0

TOP_PLACE_SETTINGS := TOP_PLACE_DENSITY TOP_PLACE_SETUP_MARGIN TOP_SCAN_COLUMN_WIDTH SPARE_BIN SPARE_RADIUS

# clock trunk and tree
export TOP_TRUNK_BUFFER     ?= BUFx12f_ASAP7_75t_L
export TOP_TRUNK_Y          ?= 21.6
export TOP_SPINE_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
# the longest spine chain: the clock stage takes stages off its head until
# each column meets its partition's insertion at the fast corner
export TOP_SPINE_DELAY_STAGES ?= 7
export TOP_CTS_ROOT_BUFFER  ?= BUFx12_ASAP7_75t_L
export TOP_CTS_BUFFERS      ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CTS_MAX_SKEW     ?= 20
export TOP_CTS_MAX_SLEW     ?= 45
export TOP_CTS_SETUP_MARGIN ?= 10
export TOP_HOLD_MARGIN      ?= 3
export TOP_HOLD_BUFFER_PERCENT ?= 60

TOP_CTS_SETTINGS := TOP_TRUNK_BUFFER TOP_TRUNK_Y TOP_SPINE_DELAY_BUFFER TOP_SPINE_DELAY_STAGES TOP_CTS_ROOT_BUFFER TOP_CTS_BUFFERS TOP_CTS_MAX_SKEW TOP_CTS_MAX_SLEW CLOCK_SIZES CLOCK_SIZE_SLEW \
	TOP_CTS_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT PNR_TREE_ARGS

# routing
export TOP_ROUTE_SETUP_MARGIN ?= 10
export TOP_DROUTE_END_ITER    ?= 64

# fill and decap cells: those with a netlist model, since the scan shift
# simulates the final netlist (DECAPx2b has none)
export TOP_FILL_CELLS ?= $(foreach vt,L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

TOP_ROUTE_SETTINGS := TOP_ROUTE_SETUP_MARGIN TOP_DROUTE_END_ITER TOP_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT PNR_HOLD_ARGS TOP_FILL_CELLS

# repairs on the extracted routed wires
# the ECO stage repairs setup up to 160 ps on the extracted wires, so that
# the top keeps within 10 ps of release 1.1's 157.1 ps after its reroute
export TOP_ECO_SETUP_MARGIN ?= 160
export TOP_ECO_HOLD_MARGIN  ?= 3

TOP_ECO_SETTINGS := TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT TOP_DROUTE_END_ITER PNR_HOLD_ARGS TOP_FILL_CELLS
