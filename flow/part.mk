include flow/kit.mk
include flow/part/config.mk

PART_DIR     := $(BUILD)/part
PART_SDC     := constraints/dmp_part.sdc
PART_NETLIST ?= $(PART_DIR)/synth/dmp_part.v
PART_FLOW    := flow/part/open.tcl flow/part/report.tcl flow/kit.mk $(PART_SDC) $(PNR_TIMER_TCL)
PART_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
export PART_NETLIST PART_SDC

# each stage's settings go to a file, so that a changed value restarts that stage only
$(shell mkdir -p $(PART_DIR)/settings)
$(file >$(PART_DIR)/settings/floorplan,$(foreach v,$(PART_FLOORPLAN_SETTINGS),$(v)=$($(v))))
$(file >$(PART_DIR)/settings/place,$(foreach v,$(PART_PLACE_SETTINGS),$(v)=$($(v))))
$(file >$(PART_DIR)/settings/cts,$(foreach v,$(PART_CTS_SETTINGS),$(v)=$($(v))))
$(file >$(PART_DIR)/settings/route,$(foreach v,$(PART_ROUTE_SETTINGS),$(v)=$($(v))))
$(file >$(PART_DIR)/settings/eco,$(foreach v,$(PART_ECO_SETTINGS),$(v)=$($(v))))

$(eval $(call stamp,part-netlist,$(PART_NETLIST)))
$(STAMPS)/part-netlist.sha256: $(PART_NETLIST)

$(eval $(call stamp,part-floorplan,$(PART_FLOW) $(PART_DIR)/settings/floorplan \
	flow/part/floorplan.tcl flow/part/pins.tcl flow/part/scan_swap.tcl flow/part/pdn.tcl $(PART_PINS)))
$(eval $(call stamp,part-place,$(PART_FLOW) $(PART_DIR)/settings/place \
	flow/part/place.tcl flow/spares.tcl flow/part/scan_stitch.tcl))
$(eval $(call stamp,part-cts,$(PART_FLOW) $(PART_DIR)/settings/cts flow/part/cts.tcl flow/clock_sizes.tcl flow/scan_order.tcl))
$(eval $(call stamp,part-route,$(PART_FLOW) $(PART_DIR)/settings/route flow/part/route.tcl flow/extract.tcl))
$(eval $(call stamp,part-cts-db,$(PART_DIR)/3_cts.odb))
$(STAMPS)/part-cts-db.sha256: $(PART_DIR)/3_cts.odb
$(eval $(call stamp,part-floorplan-db,$(PART_DIR)/1_floorplan.odb))
$(STAMPS)/part-floorplan-db.sha256: $(PART_DIR)/1_floorplan.odb
$(eval $(call stamp,part-place-db,$(PART_DIR)/2_place.odb))
$(STAMPS)/part-place-db.sha256: $(PART_DIR)/2_place.odb

# a stage: its script, its input database, and "extract" where the stage is
# routed, whose parasitics then come from the open extractor; a stage that
# reads a routed database reads those parasitics too (STAGE_SPEF)
define part_stage
	@mkdir -p $(PART_DIR)/logs
	STAGE_OUT=$@ $(if $(2),STAGE_IN=$(2)) $(if $(2),STAGE_SPEF=$(basename $(2)).spef) \
		$(PNR_CMD) flow/part/$(1).tcl > $(PART_DIR)/logs/$(1).log 2>&1 \
		|| (tail -40 $(PART_DIR)/logs/$(1).log; exit 1)
	$(if $(3),$(call extract_stage,$(basename $@).def,$(PART_LEFS),$(PART_DIR)/logs/$(1).extract.log))
	@grep -h -A6 "^stage " $(PART_DIR)/reports/$(basename $(notdir $@)).summary 2>/dev/null || true
endef

$(PART_DIR)/1_floorplan.odb: $(STAMPS)/part-netlist.sha256 $(STAMPS)/part-floorplan.sha256
	$(call part_stage,floorplan)

$(PART_DIR)/2_place.odb: $(STAMPS)/part-floorplan-db.sha256 $(STAMPS)/part-place.sha256
	$(call part_stage,place,$(PART_DIR)/1_floorplan.odb)

$(PART_DIR)/3_cts.odb: $(STAMPS)/part-place-db.sha256 $(STAMPS)/part-cts.sha256
	$(call part_stage,cts,$(PART_DIR)/2_place.odb)

$(PART_DIR)/5_route.odb: $(STAMPS)/part-cts-db.sha256 $(STAMPS)/part-route.sha256
	$(call part_stage,route,$(PART_DIR)/3_cts.odb,extract)

# the routed partition as handed on, with its GDS merged from the kit's
# drawn cells by the open layout tool
PART_FINAL := $(PART_DIR)/final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call stamp,part-route-db,$(PART_DIR)/5_route.odb))
$(STAMPS)/part-route-db.sha256: $(PART_DIR)/5_route.odb
$(eval $(call stamp,part-eco,$(PART_FLOW) $(PART_DIR)/settings/eco flow/part/eco.tcl flow/clock_trim.tcl flow/extract.tcl))
$(eval $(call stamp,part-eco-db,$(PART_DIR)/6_eco.odb))
$(STAMPS)/part-eco-db.sha256: $(PART_DIR)/6_eco.odb
$(eval $(call stamp,part-final,$(PART_FLOW) flow/part/final.tcl flow/extract.tcl))

# repairs on the extracted wires of the routed partition
$(PART_DIR)/6_eco.odb: $(STAMPS)/part-route-db.sha256 $(STAMPS)/part-eco.sha256
	$(call part_stage,eco,$(PART_DIR)/5_route.odb,extract)

$(PART_FINAL)/dmp_part.odb: $(STAMPS)/part-eco-db.sha256 $(STAMPS)/part-final.sha256
	@mkdir -p $(PART_FINAL)
	$(call part_stage,final,$(PART_DIR)/6_eco.odb,extract)

$(PART_FINAL)/dmp_part.gds: $(PART_FINAL)/dmp_part.odb flow/part/gds.py
	GDS_DEF=$(PART_FINAL)/dmp_part.def GDS_OUT=$@ GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt CELL_GDS="$(CELL_GDS)" \
		$(KLAYOUT_PYTHON) flow/part/gds.py > $(PART_DIR)/logs/gds.log 2>&1 || (tail -20 $(PART_DIR)/logs/gds.log; exit 1)
	@tail -1 $(PART_DIR)/logs/gds.log

# shift mode holds scan_en high, and the timer then drops each clock gate's
# arc from CLK to GCLK, whose condition names the test enable, so every
# gated register would lose its clock; shift mode reads copies of the
# sequential libraries without that condition
SHIFT_LIB_DIR := $(BUILD)/kit/shift
SHIFT_GATE_CONDITION := when : "(ENA) + (!ENA * SE)";
shift_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(SHIFT_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(SHIFT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	grep -vF '$(SHIFT_GATE_CONDITION)' $< > $@.tmp
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )); \
	if [ $$removed -eq 0 ]; then echo "shift libs: FAIL no clock gate condition in $<"; rm -f $@.tmp; exit 1; fi; \
	echo "shift libs: $(notdir $@) without $$removed clock gate conditions"
	@mv $@.tmp $@

# abstract and timing views for the top, each corner in a session of its own
PART_VIEWS := $(PART_DIR)/views

$(PART_VIEWS)/dmp_part.sdc: $(PART_SDC)
	@mkdir -p $(PART_VIEWS)
	grep -v '^set_driving_cell' $< > $@

# static rules, so that a shift-mode view never falls to the functional rule
# when its ungated libraries are not built yet
VIEW_CORNERS := SS TT FF

$(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/dmp_part_$(corner).lib): $(PART_VIEWS)/dmp_part_%.lib: $(PART_FINAL)/dmp_part.odb $(PART_VIEWS)/dmp_part.sdc flow/part/views.tcl
	VIEW_MODE=func VIEW_NAME=dmp_part_$* VIEW_CORNER=$* VIEW_LIBS="$(call kit_libs,$*) $(MACRO_LIB)" VIEW_DB=$(PART_FINAL)/dmp_part.odb \
		VIEW_SDC=$(PART_VIEWS)/dmp_part.sdc VIEW_SPEF=$(PART_FINAL)/dmp_part.spef VIEW_DIR=$(PART_VIEWS) \
		$(PNR_CMD) flow/part/views.tcl > $(PART_DIR)/logs/views_$*.log 2>&1 || (tail -20 $(PART_DIR)/logs/views_$*.log; exit 1)

# shift-mode models, timed with the ungated sequential libraries like every
# other shift-mode run
$(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/dmp_part_shift_$(corner).lib): $(PART_VIEWS)/dmp_part_shift_%.lib: $(PART_FINAL)/dmp_part.odb $(PART_VIEWS)/dmp_part.sdc flow/part/views.tcl \
		$(filter $(SHIFT_LIB_DIR)/%,$(call shift_libs,$(call kit_libs,%)))
	VIEW_MODE=shift VIEW_NAME=dmp_part_shift_$* VIEW_CORNER=$* VIEW_LIBS="$(call shift_libs,$(call kit_libs,$*)) $(MACRO_LIB)" \
		VIEW_DB=$(PART_FINAL)/dmp_part.odb VIEW_SDC=$(PART_VIEWS)/dmp_part.sdc VIEW_SPEF=$(PART_FINAL)/dmp_part.spef VIEW_DIR=$(PART_VIEWS) \
		$(PNR_CMD) flow/part/views.tcl > $(PART_DIR)/logs/views_shift_$*.log 2>&1 || (tail -20 $(PART_DIR)/logs/views_shift_$*.log; exit 1)

$(PART_VIEWS)/dmp_part.lef: $(PART_VIEWS)/dmp_part_SS.lib

.PHONY: part-floorplan part-place part-cts part-route part-eco part-final part-views ci-part-place early-part
part-floorplan: $(PART_DIR)/1_floorplan.odb
part-place: $(PART_DIR)/2_place.odb
part-cts: $(PART_DIR)/3_cts.odb
part-route: $(PART_DIR)/5_route.odb
part-eco: $(PART_DIR)/6_eco.odb
part-final: $(PART_FINAL)/dmp_part.gds $(PART_FINAL)/dmp_part.png
part-views: $(PART_VIEWS)/dmp_part.lef $(foreach corner,SS TT FF,$(PART_VIEWS)/dmp_part_$(corner).lib $(PART_VIEWS)/dmp_part_shift_$(corner).lib)

# the placed partition: constraints, macros and supplies
ci-part-place: $(PART_DIR)/2_place.odb
	STAGE_IN=$(PART_DIR)/2_place.odb STAGE_OUT=$(PART_DIR)/check_place $(PNR_CMD) flow/part/check_place.tcl \
		> $(PART_DIR)/logs/check_place.log 2>&1 || (tail -40 $(PART_DIR)/logs/check_place.log; exit 1)
	$(PNR_LOG_CHECK) $(PART_DIR)/logs/place.log $(PART_DIR)/logs/check_place.log
	@tail -8 $(PART_DIR)/logs/check_place.log

# at both grades, on the layout built for 1.2 GHz
.PHONY: early-part_1200
early-part early-part_1200: early-%: $(PART_DIR)/2_place.odb signoff/dmp_%.toml
	signoff run signoff/dmp_$*.toml --early $(PART_DIR)/2_place.def --out $(BUILD)/signoff_early/dmp_$*

# pictures by the open layout viewer
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(PART_DIR)/%.png: $(PART_DIR)/%.odb
	PICTURE_DEF=$(PART_DIR)/$*.def PICTURE_OUT=$@ $(PICTURE_CMD) flow/part/picture.tcl > $(PART_DIR)/logs/picture_$(notdir $*).log 2>&1 \
		|| (tail -20 $(PART_DIR)/logs/picture_$(notdir $*).log; exit 1)

.PHONY: part-picture
part-picture: $(PART_DIR)/2_place.png
