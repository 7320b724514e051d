include flow/kit.mk
include flow/top/config.mk

TOP_DIR     := $(BUILD)/top
TOP_SDC     := constraints/dmp_top.sdc
TOP_RTL     ?= $(filter-out %fakeregfile_64x64.v,$(sort $(wildcard rtl/*.v rtl/*.sv)))
TOP_SYNTH   := $(TOP_DIR)/synth
TOP_NETLIST ?= $(TOP_SYNTH)/dmp_top.v
KLAYOUT_CMD ?= klayout -zz


# partition views: the partition flow's own, which make builds first; the
# early ones from a partition database only with TOP_EARLY=1
TOP_EARLY_VIEWS := $(TOP_DIR)/early_views
PART_VIEW_DIR   ?= $(BUILD)/part/views
TOP_EARLY       ?= 0
ifeq ($(TOP_EARLY),1)
TOP_PART_LEF      ?= $(TOP_EARLY_VIEWS)/dmp_part.lef
TOP_PART_SLOW_LIB ?= $(TOP_EARLY_VIEWS)/dmp_part_slow.lib
TOP_PART_FAST_LIB ?= $(TOP_EARLY_VIEWS)/dmp_part_fast.lib
else
TOP_PART_LEF      ?= $(PART_VIEW_DIR)/dmp_part.lef
TOP_PART_SLOW_LIB ?= $(PART_VIEW_DIR)/dmp_part_SS.lib
TOP_PART_FAST_LIB ?= $(PART_VIEW_DIR)/dmp_part_FF.lib
endif
TOP_PART_GDS      ?= $(BUILD)/part/final/dmp_part.gds

# every layout stage times with the partition views, which the database
# does not hold
TOP_FLOW    := flow/top/open.tcl flow/top/report.tcl flow/kit.mk $(TOP_SDC) $(PNR_TIMER_TCL) \
	$(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) $(TOP_PART_FAST_LIB)

TOP_PINS ?= $(TOP_DIR)/pins/dmp_top.pins
export TOP_SDC TOP_PINS TOP_RTL TOP_NETLIST TOP_PART_LEF TOP_PART_SLOW_LIB TOP_PART_FAST_LIB

# each stage's settings go to a file, so that a changed value restarts that stage only
$(shell mkdir -p $(TOP_DIR)/settings)
$(file >$(TOP_DIR)/settings/floorplan,$(foreach v,$(TOP_FLOORPLAN_SETTINGS),$(v)=$($(v))))
$(file >$(TOP_DIR)/settings/place,$(foreach v,$(TOP_PLACE_SETTINGS),$(v)=$($(v))))
$(file >$(TOP_DIR)/settings/cts,$(foreach v,$(TOP_CTS_SETTINGS),$(v)=$($(v))))
$(file >$(TOP_DIR)/settings/route,$(foreach v,$(TOP_ROUTE_SETTINGS),$(v)=$($(v))))
$(file >$(TOP_DIR)/settings/eco,$(foreach v,$(TOP_ECO_SETTINGS),$(v)=$($(v))))

# synthesis with the partitions as black boxes
$(eval $(call stamp,top-synth-inputs,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl flow/kit.mk))

$(TOP_SYNTH)/dmp_top.v: $(STAMPS)/top-synth-inputs.sha256
	@mkdir -p $(TOP_SYNTH)
	$(PYTHON) scripts/check_withdrawn.py $(TOP_RTL)
	SYNTH_OUT=$(TOP_SYNTH) $(SYNTH_CMD) tools/synth_top.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
		|| (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	@grep -q . $@
	$(PYTHON) scripts/check_withdrawn.py $@

# early partition views from the latest partition database, one session a
# corner, from its constraints without the driving cells
TOP_PART_DB ?= $(firstword $(wildcard $(BUILD)/part/final/dmp_part.odb) $(lastword $(sort $(wildcard $(BUILD)/part/[1-6]_*.odb))))

$(eval $(call stamp,top-part-sdc,$(PART_SDC)))

$(TOP_EARLY_VIEWS)/dmp_part.sdc: $(STAMPS)/top-part-sdc.sha256
	@mkdir -p $(TOP_EARLY_VIEWS)
	grep -v set_driving_cell $(PART_SDC) > $@

# the partition's database and views are taken as they stand: its own flow
# builds them, and only a change of their content restarts the top
$(eval $(call stamp,top-part-db,$(TOP_PART_DB)))

$(TOP_EARLY_VIEWS)/dmp_part_%.lib: $(STAMPS)/top-part-db.sha256 $(TOP_EARLY_VIEWS)/dmp_part.sdc flow/top/early_views.tcl
	VIEW_CORNER=$* VIEW_DB=$(TOP_PART_DB) VIEW_SDC=$(TOP_EARLY_VIEWS)/dmp_part.sdc VIEW_DIR=$(TOP_EARLY_VIEWS) \
		$(PNR_CMD) flow/top/early_views.tcl > $(TOP_EARLY_VIEWS)/$*.log 2>&1 \
		|| (tail -30 $(TOP_EARLY_VIEWS)/$*.log; exit 1)

$(TOP_EARLY_VIEWS)/dmp_part.lef: $(TOP_EARLY_VIEWS)/dmp_part_slow.lib

$(eval $(call stamp,top-pin-plan,views/dmp_top.pins scripts/pin_order.py))

# the pin plan of the committed order, with the west pins packed into the
# spine band: in the committed plan they rise to 93 um beside partition 0,
# where the 3.3 um strip to the die edge has too few vertical tracks for
# them; for early views of another size, the partition row follows that size
$(eval $(call stamp,top-part-lef,$(TOP_PART_LEF)))
$(STAMPS)/top-part-lef.sha256: $(TOP_PART_LEF)

$(TOP_DIR)/pins/dmp_top.pins: $(STAMPS)/top-part-lef.sha256 $(STAMPS)/top-pin-plan.sha256
	@mkdir -p $(dir $@)
	set -- $$(awk '/^ *SIZE/ {printf "%.3f %.3f", $$2, $$4; exit}' $(TOP_PART_LEF)); \
	if [ "$$1 $$2" = "$$(awk '$$2 == "partitions" {print $$5, $$6}' views/dmp_top.pins)" ]; then \
		pitch=$$(awk '$$2 == "partitions" {print $$4}' views/dmp_top.pins); \
		outline=$$(awk '$$2 == "outline" {print $$3, $$4}' views/dmp_top.pins); \
	else \
		pitch=$$(awk -v w=$$1 'BEGIN {printf "%.3f", int((w + 12) / 0.048 + 1e-6) * 0.048}'); \
		outline=$$(awk -v w=$$1 -v h=$$2 -v p=$$pitch 'BEGIN {printf "%.3f %.3f", 7 * p + w + 2 * 5.856, h + 25.92 + 9}'); \
	fi; \
	$(PYTHON) scripts/pin_order.py --outline $$outline --partition $$1 $$2 --pitch $$pitch \
		--west-step $(TOP_WEST_PIN_STEP) --west-start $(TOP_WEST_PIN_START) \
		--top $@ --part $(dir $@)dmp_part_unused.pins | grep dmp_top

.PHONY: top-early-views
top-early-views: $(TOP_EARLY_VIEWS)/dmp_part_slow.lib $(TOP_EARLY_VIEWS)/dmp_part_fast.lib

# layout stages
$(eval $(call stamp,top-netlist,$(TOP_NETLIST) $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) $(TOP_PART_FAST_LIB) $(TOP_PINS)))
$(STAMPS)/top-netlist.sha256: $(TOP_NETLIST) $(TOP_PINS) $(TOP_PART_LEF) $(TOP_PART_SLOW_LIB) $(TOP_PART_FAST_LIB)

$(eval $(call stamp,top-floorplan,$(TOP_FLOW) $(TOP_DIR)/settings/floorplan \
	flow/top/floorplan.tcl flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl))
$(eval $(call stamp,top-place,$(TOP_FLOW) $(TOP_DIR)/settings/place \
	flow/top/place.tcl flow/spares.tcl flow/top/scan_stitch.tcl))
$(eval $(call stamp,top-floorplan-db,$(TOP_DIR)/1_floorplan.odb))
$(STAMPS)/top-floorplan-db.sha256: $(TOP_DIR)/1_floorplan.odb

# a stage: its script, its input database, and the DEF whose parasitics the
# open extractor writes after it, for a routed stage; a stage that reads a
# routed database reads those parasitics too (STAGE_SPEF)
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_PART_LEF)
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	STAGE_OUT=$@ $(if $(2),STAGE_IN=$(2)) $(if $(2),STAGE_SPEF=$(basename $(2)).spef) \
		$(PNR_CMD) flow/top/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
		|| (tail -40 $(TOP_DIR)/logs/$(1).log; exit 1)
	$(if $(3),$(call extract_stage,$(3),$(TOP_LEFS),$(TOP_DIR)/logs/$(1).extract.log))
	@grep -h -A6 "^stage " $(TOP_DIR)/reports/$(basename $(notdir $@)).summary 2>/dev/null || true
endef

$(TOP_DIR)/1_floorplan.odb: $(STAMPS)/top-netlist.sha256 $(STAMPS)/top-floorplan.sha256
	$(call top_stage,floorplan)

$(TOP_DIR)/2_place.odb: $(STAMPS)/top-floorplan-db.sha256 $(STAMPS)/top-place.sha256
	$(call top_stage,place,$(TOP_DIR)/1_floorplan.odb)

$(eval $(call stamp,top-cts,$(TOP_FLOW) $(TOP_DIR)/settings/cts flow/top/cts.tcl flow/clock_sizes.tcl flow/scan_order.tcl))
$(eval $(call stamp,top-route,$(TOP_FLOW) $(TOP_DIR)/settings/route flow/top/route.tcl flow/extract.tcl))
$(eval $(call stamp,top-eco,$(TOP_FLOW) $(TOP_DIR)/settings/eco flow/top/eco.tcl flow/clock_trim.tcl flow/extract.tcl))
$(eval $(call stamp,top-final,$(TOP_FLOW) flow/top/final.tcl flow/extract.tcl))
$(eval $(call stamp,top-place-db,$(TOP_DIR)/2_place.odb))
$(STAMPS)/top-place-db.sha256: $(TOP_DIR)/2_place.odb
$(eval $(call stamp,top-cts-db,$(TOP_DIR)/3_cts.odb))
$(STAMPS)/top-cts-db.sha256: $(TOP_DIR)/3_cts.odb
$(eval $(call stamp,top-route-db,$(TOP_DIR)/4_route.odb))
$(STAMPS)/top-route-db.sha256: $(TOP_DIR)/4_route.odb
$(eval $(call stamp,top-eco-db,$(TOP_DIR)/5_eco.odb))
$(STAMPS)/top-eco-db.sha256: $(TOP_DIR)/5_eco.odb

$(TOP_DIR)/3_cts.odb: $(STAMPS)/top-place-db.sha256 $(STAMPS)/top-cts.sha256
	$(call top_stage,cts,$(TOP_DIR)/2_place.odb)

$(TOP_DIR)/4_route.odb: $(STAMPS)/top-cts-db.sha256 $(STAMPS)/top-route.sha256
	$(call top_stage,route,$(TOP_DIR)/3_cts.odb,$(TOP_DIR)/4_route.def)

# repairs on the extracted wires of the routed top
$(TOP_DIR)/5_eco.odb: $(STAMPS)/top-route-db.sha256 $(STAMPS)/top-eco.sha256
	$(call top_stage,eco,$(TOP_DIR)/4_route.odb,$(TOP_DIR)/5_eco.def)

$(TOP_DIR)/5_final.odb: $(STAMPS)/top-eco-db.sha256 $(STAMPS)/top-final.sha256
	$(call top_stage,final,$(TOP_DIR)/5_eco.odb,$(TOP_DIR)/final/dmp_top.def)

# the layout with the cells' and the partitions' own drawings
$(TOP_DIR)/final/dmp_top.gds: $(TOP_DIR)/5_final.odb flow/top/merge_gds.py $(TOP_PART_GDS)
	$(KLAYOUT_CMD) -rd def=$(TOP_DIR)/final/dmp_top.def -rd out=$@ \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(TOP_PART_LEF))" -rd gds="$(CELL_GDS) $(TOP_PART_GDS)" \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -r flow/top/merge_gds.py > $(TOP_DIR)/logs/gds.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/logs/gds.log; exit 1)

.PHONY: synth-top top-floorplan top-place top-cts top-route top-eco top-final top-gds early-top
top-cts: $(TOP_DIR)/3_cts.odb
top-route: $(TOP_DIR)/4_route.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/5_final.odb
top-gds: $(TOP_DIR)/final/dmp_top.gds
synth-top: $(TOP_SYNTH)/dmp_top.v
synth: synth-top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/2_place.odb

# the package's bumps, which the drop analysis takes as its feed points
.PHONY: top-bumps
top-bumps:
	BUMPS_OUT=signoff/dmp_top.bumps.toml tclsh flow/top/bumps.tcl

# constraints and taps of the placed top, or of its netlist before that
TOP_EARLY_INPUT ?= $(TOP_DIR)/2_place.def

# the sign-off configuration reads the partition's views at every corner
.PHONY: early-top_1200
early-top early-top_1200: early-%: $(TOP_EARLY_INPUT) part-views signoff/dmp_%.toml
	signoff run signoff/dmp_$*.toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/signoff_early/dmp_$*

$(TOP_DIR)/2_place.def: $(TOP_DIR)/2_place.odb

# flat timing: the top's netlist with each partition's netlist and its
# parasitics by instance path, in both modes at both corners, at each grade
# in a folder of its own
FLAT_DIR          := $(TOP_DIR)/flat
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/final/dmp_top.v
FLAT_TOP_SPEF     ?= $(TOP_DIR)/final/dmp_top.spef
FLAT_PART_NETLIST ?= $(BUILD)/part/final/dmp_part.v
FLAT_PART_SPEF    ?= $(BUILD)/part/final/dmp_part.spef
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF

flat_libs_func_slow  = $(SLOW_LIBS)
flat_libs_func_fast  = $(FAST_LIBS)
flat_libs_shift_slow = $(call shift_libs,$(SLOW_LIBS))
flat_libs_shift_fast = $(call shift_libs,$(FAST_LIBS))

# flat_run: grade, mode, corner
define flat_run
	DMP_CORE_PERIOD=$(GRADE_PERIOD_$(1)) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(flat_libs_$(2)_$(3))" \
		FLAT_OUT=$(FLAT_DIR)/$(1)/$(2).$(3) $(PNR_CMD) flow/top/flat_timing.tcl > $(FLAT_DIR)/$(1)/$(2).$(3).log 2>&1 || status=1; \
	sed -n 's/^flat/flat $(1)/p' $(FLAT_DIR)/$(1)/$(2).$(3).log | grep . \
		|| { echo "flat: $(1) $(2) $(3) did not run"; tail -5 $(FLAT_DIR)/$(1)/$(2).$(3).log; status=1; }; \

endef

FLAT_GRADES := $(addprefix flat-timing-,$(GRADES))

.PHONY: flat-timing $(FLAT_GRADES)
flat-timing: $(FLAT_GRADES)

$(FLAT_GRADES): flat-timing-%: $(TOP_DIR)/5_final.odb $(filter $(SHIFT_LIB_DIR)/%,$(flat_libs_shift_slow) $(flat_libs_shift_fast))
	@mkdir -p $(FLAT_DIR)/$*
	@echo "flat: grade $*, core period $(GRADE_PERIOD_$*) ps"
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$*,$(mode),$(corner))))exit $$status

# the flat check fails where a partition's parasitics are missing
.PHONY: flat-timing-selftest
flat-timing-selftest: $(TOP_DIR)/5_final.odb
	scripts/expect_fail.sh "flat: 1031 func slow did not run" $(MAKE) --no-print-directory flat-timing \
		FLAT_DIR=$(TOP_DIR)/flat_selftest FLAT_PART_SPEF=$(TOP_DIR)/flat_selftest/missing.spef
